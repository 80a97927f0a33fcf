source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
load_stage

# Fill
# Plain fill only, placed before routing: the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

# Detailed route
# The first pass is kept on disk, so that a failure in the antenna rounds
# does not cost the whole route.
set ::env(FIRST_PASS_DB) $::env(FLOW_DIR)/$::env(STAGE)_first_pass.odb
route_with_antenna_rounds [report_file drc] -drc_report_iter_step 10
estimate_parasitics -placement
report_setup
report_design_area
save_stage
