# Detailed routing with the antenna rounds after it, shared by the routing
# and ECO stages. Returns the number of router violations left.
#
# Each round frees room for the diodes, routes the changed nets again and
# puts the fill back.
proc route_with_antenna_rounds {drc_report args} {
    detailed_route -output_drc $drc_report -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) {*}$args
    if {[info exists ::env(FIRST_PASS_DB)]} {
        write_db $::env(FIRST_PASS_DB)
    }
    set round 0
    while {[check_antennas] && $round < 3} {
        incr round
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_placement
        filler_placement $::env(FILL_CELLS)
        connect_supplies
        detailed_route -output_drc $drc_report -verbose 1 \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    check_antennas -report_file [report_file antennas]

    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
        close $channel
    }
    puts "Detailed route: $violations violations, $round antenna rounds"
    return $violations
}
