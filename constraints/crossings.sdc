# Resets and clock-domain crossings, shared by both modes. The clocks are
# asynchronous, so each crossing is bounded to one sample period with the
# clock latency ignored, and has no hold check.

# Reset ports
set reset_ports [get_ports {rst_sample_n rst_fabric_n}]
# Asserted asynchronously and released through each domain's own synchronizer
set_max_delay 7.35 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
