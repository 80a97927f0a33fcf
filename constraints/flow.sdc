# The flow's constraints: functional timing with scan_en and test_mode free,
# so that placement, the tree and hold repair also see the shift paths.

set ::scan_controls_free 1
source [file join [file dirname [info script]] func.sdc]

# Test controls
set test_controls [get_ports {scan_en test_mode}]
# Static in operation and set up long before a shift or capture, so only bounded
set_max_delay 7.35 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls

# Reset removal
# In capture, test_mode takes each reset port to the reset pin of every
# flip-flop in its domain, and removal there is a real check from the port's
# 0 ns minimum. The functional file cuts hold from the reset ports, so the
# cut is undone here and hold repair covers these paths too.
# The maximum stays at 0 ns as well, so that the functional bound keeps
# its paths: with a minimum alone they were no longer timed.
unset_path_exceptions -hold -from [get_ports {rst_sample_n rst_fabric_n}]
set_input_delay {*}$sample_clock 0.0 [get_ports rst_sample_n]
set_input_delay {*}$fabric_clock 0.0 [get_ports rst_fabric_n]

# Hold at the SRAMs
# The macros ask 0.32 ns of hold on their inputs at the fast corner. On the
# first routed block their write data missed it by up to 0.072 ns, which
# the placement estimates had met with the flow's 0.05 ns margin: the routed
# clock reached the macros later than estimated. The flow therefore repairs
# hold at the macros' clock pins with 0.10 ns more uncertainty than sign-off
# uses. Setup is unchanged.
set_clock_uncertainty -hold 0.15 [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
