source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage

# Fill
# Plain fill only, placed before routing: the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

# Detailed route
set drc_report [report_file drc]
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
write_db $::env(FLOW_DIR)/$::env(STAGE)_first_pass.odb

# Antennas left after routing
# Each round frees room for the diodes, routes the changed nets again and
# puts the fill back. The first pass is kept on disk, so that a failure in
# these rounds does not cost the whole route.
set round 0
while {[check_antennas] && $round < 3} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
check_antennas -report_file [report_file antennas]

# Results
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
}
puts "Detailed route: $violations violations, $round antenna rounds"
estimate_parasitics -placement
report_setup
report_design_area
save_stage
