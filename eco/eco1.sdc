# ECO 1: sample reset into the remap FIFO's write side
# Read after the mode's own file.

# write_open is cleared by the synchronized sample reset and clocked by
# clk_fabric, so its reset pin sees a path from clk_sample. The release is
# masked (write_open is set only while fifo_ready is low), so it gets the
# crossings' bound of one sample period and no removal check.
set write_open_q [get_pins -of_objects [get_nets u_remap_crossing.write_open] -filter "direction == output"]
set write_open_reset [get_pins "[get_full_name [get_cells -of_objects $write_open_q]]/RESET_B"]
set_max_delay 7.35 -ignore_clock_latency -to $write_open_reset
set_false_path -hold -to $write_open_reset
