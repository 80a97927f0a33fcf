source [file join [file dirname [info script]] common.tcl]
load_stage

# Trees for clk_sample and clk_fabric
# The kit's fanout limit of 8 holds on clock nets as well, so leaves are
# clustered in eights and the trunk is buffered every CTS_BUF_DISTANCE.
# Non-default rules stay off, because repair_timing on a tree built with
# them can stop with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none
detailed_placement
connect_supplies

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set clock_report [report_file clocks]
report_clock_skew -setup -scenes slow > $clock_report
report_clock_skew -hold -scenes fast >> $clock_report
report_clock_latency -scenes slow >> $clock_report
report_setup

# Timing repair
# Setup is repaired with a margin, because global-route parasitics read
# slower than these placement estimates and repair there is slow. The hold
# margin covers the step from estimates to extracted parasitics.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
connect_supplies

# Timing after repair
estimate_parasitics -placement
report_setup
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]

# SRAM read paths
# Read data comes 5.3 ns after the macro clock at the slow corner and goes
# straight to a capture register beside the pin, so these paths show how
# the macro clock lines up with those registers.
set paths [report_file sram_read]
set output [open $paths w]
close $output
foreach {role inst} [find_macros] {
    set name [$inst getName]
    report_checks -corner slow -path_delay max -through [get_pins $name/*DOUT*] \
        -format full_clock_expanded >> $paths
}
report_design_area
save_stage
