# Functional mode
# The flow reads this file through flow.sdc with the test controls left free.

# Clocks
create_clock -name clk_sample -period 7.35 [get_ports clk_sample]
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.22 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_sample clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_sample clk_fabric}]
}

# Test controls
if {![info exists ::scan_controls_free]} {
    # Scan shift, the reset bypass and the open clock gates are test-only
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_sample: sample input, north edge
set sample_clock [at_mean_arrival clk_sample]
set sample_inputs [get_ports {in_valid in_frame in_i[*] in_q[*]}]
set_input_delay {*}$sample_clock -max 2.9 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# clk_sample: slot output, south edge
set slot_outputs [get_ports {out_valid out_frame out_slot[*] out_i[*] out_q[*]}]
set_output_delay {*}$sample_clock -max 3.3 $slot_outputs
set_output_delay {*}$sample_clock -min 0.0 $slot_outputs

# clk_sample: frame slip event
set_output_delay {*}$sample_clock -max 3.3 [get_ports evt_frame_slip]
set_output_delay {*}$sample_clock -min 0.0 [get_ports evt_frame_slip]

# clk_sample: scan chains 0 to 5
set_input_delay {*}$sample_clock -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$sample_clock -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# clk_fabric: bus in and beam strap, west edge
set fabric_clock [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {bus_in[*] beam_id[*]}]
set_input_delay {*}$fabric_clock -max 5.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs

# clk_fabric: bus out, east edge
set_output_delay {*}$fabric_clock -max 5.0 [get_ports {bus_out[*]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {bus_out[*]}]

# clk_fabric: configuration drop event
set_output_delay {*}$fabric_clock -max 3.3 [get_ports evt_config_drop]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports evt_config_drop]

# clk_fabric: scan chains 6 and 7
set_input_delay {*}$fabric_clock -max 5.0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$fabric_clock -max 3.3 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[6] scan_out[7]}]

# Resets and crossings
source [file join [file dirname [info script]] crossings.sdc]
