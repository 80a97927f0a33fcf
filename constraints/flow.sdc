# The flow's constraints: functional timing with scan_en and test_mode free,
# so that placement, the tree and hold repair also see the shift paths.

set ::scan_controls_free 1
source [file join [file dirname [info script]] func.sdc]

# Test controls
set test_controls [get_ports {scan_en test_mode}]
# Static in operation and set up long before a shift or capture, so only bounded
set_max_delay 7.35 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls
