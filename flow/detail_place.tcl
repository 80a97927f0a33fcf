source [file join [file dirname [info script]] common.tcl]
load_stage

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set paths [report_file timing]
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $paths
report_setup
report_design_area
save_stage
