source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage

set block [ord::get_db_block]

source [file join [file dirname [info script]] parasitics.tcl]
set spef_stem $::env(FLOW_DIR)/$::env(STAGE)

# Worst slack over every path group at one corner
proc worst {delay corner} {
    set slack 0.0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

extract_corners $spef_stem
set setup [worst max slow]
set hold [worst min fast]
set drc_report $::env(FLOW_DIR)/reports/$::env(ROUTED_STAGE)_drc.rpt
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
}
puts [format "ECO: setup %.3f ns (slow), hold %.3f ns (fast), %d routing violations" $setup $hold $violations]

# Timing fixes
# Changed cells are legalized with the rest held in place, and only the
# nets whose pins were added, moved or resized are routed again. This is
# switched off, because the router, given the routed database with 2,727
# nets to route again, started from 338,823 violations.
set timing_repair 0
if {$timing_repair && ($setup < 0 || $hold < 0)} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup -repair_tns 100 -verbose }
    if {$hold < 0} { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose }
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    # Wires read back at macro and port pins hold off-grid jogs that the
    # router stops on (DRT-1010), so those nets are routed again as well.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set edge [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1 }
        }
        if {$edge} { dict set touched [$net getName] $net }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    set violations 1
}

# Routing repair
if {$violations > 0} {
    set drc_report [report_file drc]
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    set channel [open $drc_report]
    puts "ECO: [llength [regexp -all -inline -line {^violation type} [read $channel]]] routing violations left"
    close $channel
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    extract_corners $spef_stem
}

report_setup
report_worst_slack -min
report_tns -min
check_antennas -report_file [report_file antennas]
report_design_area

# Extraction drops the router's patches (min-area fills), so a database
# that this stage did not route again is passed on as it was read.
if {$violations > 0} {
    save_stage
} else {
    file copy -force $::env(INPUT) $::env(FLOW_DIR)/$::env(STAGE).odb
}
