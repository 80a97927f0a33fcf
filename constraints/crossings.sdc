# Resets and clock-domain crossings, shared by both modes. The clocks are
# asynchronous, so each crossing is bounded to one sample period with the
# clock latency ignored, and has no hold check.

# Reset ports
set reset_ports [get_ports {rst_sample_n rst_fabric_n}]
# Asserted asynchronously and released through each domain's own synchronizer
set_max_delay 7.35 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Remap FIFO pointers and flush handshake
set synchronizer_inputs [get_pins u_remap_crossing*stage_first*/D]
# Gray pointers and handshake levels enter the other domain only through a two-stage bit_sync
set_max_delay 7.35 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Remap FIFO words
set fifo_words [get_cells u_remap_crossing*g_entry*word*]
set fifo_output [get_cells u_remap_crossing*remap_payload*]
# Read only after the synchronized write pointer shows the word, two sample edges after it was written
set_max_delay 7.35 -ignore_clock_latency -from $fifo_words -to $fifo_output
set_false_path -hold -from $fifo_words -to $fifo_output
