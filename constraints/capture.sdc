# Scan capture mode, both clocks at 25 MHz

# Clocks
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_sample clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_sample clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_sample clk_fabric}]
}

# Test controls
# Capture takes the functional D inputs with each clock gate on its own enable
# and the macros running. test_mode still bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_sample: sample input, slot output, frame slip event and chains 0 to 5
set sample_clock [at_mean_arrival clk_sample]
set sample_inputs [get_ports {in_valid in_frame in_i[*] in_q[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set sample_outputs [get_ports {out_valid out_frame out_slot[*] out_i[*] out_q[*] evt_frame_slip scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$sample_clock -max 10.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max 10.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# clk_sample: reset
# test_mode passes rst_sample_n straight to the reset pin of every sample
# flip-flop, and the tester drives it like any other input. It gets the port
# budget in place of the functional bound, so recovery and removal are timed.
set_input_delay {*}$sample_clock -max 10.0 [get_ports rst_sample_n]
set_input_delay {*}$sample_clock -min 0.0 [get_ports rst_sample_n]

# clk_fabric: bus, beam strap, configuration drop event and chains 6 and 7
set fabric_clock [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {bus_in[*] beam_id[*] scan_in[6] scan_in[7]}]
set fabric_outputs [get_ports {bus_out[*] evt_config_drop scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# clk_fabric: reset
set_input_delay {*}$fabric_clock -max 10.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports rst_fabric_n]

# Remap FIFO pointers and flush handshake
set synchronizer_inputs [get_pins u_remap_crossing*stage_first*/D]
# Patterns never launch and capture across the domains in one capture cycle,
# so these keep the functional bound of one sample period and no hold check.
set_max_delay 7.35 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Remap FIFO words
set fifo_words [get_cells u_remap_crossing*g_entry*word*]
set fifo_output [get_cells u_remap_crossing*remap_payload*]
# Launched by clk_fabric and captured by clk_sample, never in one capture cycle
set_max_delay 7.35 -ignore_clock_latency -from $fifo_words -to $fifo_output
set_false_path -hold -from $fifo_words -to $fifo_output
