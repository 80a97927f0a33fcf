source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
load_stage

set block [ord::get_db_block]

source [file join [file dirname [info script]] parasitics.tcl]
set spef_stem $::env(FLOW_DIR)/$::env(STAGE)

# Worst slack over every path group at one corner
proc worst {delay corner} {
    set slack 1e3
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

# Timing and electrical fixes
# Repair works on the extracted parasitics, with margins: setup and hold for
# the change of the routes, setup also because the flow, with both corners
# loaded, takes its port budgets from a register about 0.1 ns earlier than
# sign-off does at the slow corner; capacitance and slew because sign-off's
# own extraction read up to 8% more on SRAM read pins, and a pin repaired
# only to its limit was left at 99.8% of it. Hold repair gets no setup
# margin: the flow SDC leaves scan_en free, so scan inputs (SCD) read as
# setup paths at full speed, and with the margin a hold repair stopped
# 0.08 ns short on them. Changed cells are legalized with the rest held in
# place.
#
# Rerouting only the changed nets failed on this block: wires that the
# router had left at off-grid macro and port pins stopped it (DRT-1010), and
# with those nets' wires destroyed too it started from 338,823 violations.
# So every signal wire is destroyed and the whole block is routed again from
# the global routes, which the incremental global route has brought up to
# date for the changed nets. Nothing is routed again if repair changed no
# cell.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# SRAM pins
# Sign-off found the last electrical misses at macro pins: a read pin whose
# only load, a wire buffer, sat 260 um away (72 fF against 64), and a write
# pin driven by a hold delay cell 340 um away (0.61 ns slew against 0.595).
# Repair cannot size a macro, and the hold repair places its cells on the
# path, not at the pin. So a buffer that is the only load of a macro output,
# and a hold delay cell or buffer that drives a macro input, are moved beside
# the pin (the driver to the middle of its loads) when they lie farther than
# MACRO_PIN_REACH from it. The wire moves to the other side of the cell,
# where a buffer, or the cell that drove the moved one, drives it.
#
# On the read side the rule runs before repair, on the buffers that earlier
# stages left. In 4477ac4 it ran after repair, and moved a buf_1 that
# repair_design had put on a read net beside the pin: the buf_1 then drove
# 250 um alone, and that read path lost 0.16 ns that nothing repaired. On
# the write side it runs after the hold repair, for the delay cells that
# the hold repair adds. Repair reads the moved cells' nets with their old
# extracted wires either way; the complete reroute below gives them new
# ones.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A cell with the hold delay cells that feed only it, nearest first, or
# nothing where a delay cell that feeds it also feeds other cells
proc delay_chain {cell} {
    set chain [list $cell]
    while {1} {
        set feeder ""
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach other [[$input getNet] getITerms] {
                if {[$other isOutputSignal]} { set feeder $other }
            }
        }
        if {$feeder eq "" || ![regexp {^sg13g2_dlygate} [[[$feeder getInst] getMaster] getName]]} {
            return $chain
        }
        if {[llength [[$feeder getNet] getITerms]] != 2} { return {} }
        set cell [$feeder getInst]
        lappend chain $cell
    }
}

proc move_beside_pins {side} {
    set reach [dbu $::env(MACRO_PIN_REACH)]
    set moved 0
    foreach {role macro} [find_macros] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set others {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} { lappend others $other }
            }
            if {[$iterm isOutputSignal]} {
                if {$side ne "read" || [llength $others] != 1} continue
                set cell [[lindex $others 0] getInst]
                set kind {^sg13g2_buf}
                set target [centre [list $iterm]]
            } else {
                if {$side ne "write"} continue
                set driver ""
                set loads {}
                foreach other $others {
                    if {[$other isOutputSignal]} { set driver $other } else { lappend loads $other }
                }
                if {$driver eq ""} continue
                set cell [$driver getInst]
                set kind {^sg13g2_(dlygate|buf_)}
                set target [centre [concat [list $iterm] $loads]]
            }
            if {![regexp $kind [[$cell getMaster] getName]]} continue
            set box [$cell getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $target 0]) +
                                abs(([$box yMin] + [$box yMax]) / 2 - [lindex $target 1])}]
            if {$distance <= $reach} continue

            # Hold delay cells that feed only this cell move with it, so that
            # the wire is handed to the first ordinary driver. Where a delay
            # cell also feeds others, nothing moves: in 9be778f a buf_8 moved
            # to a history stack left 325 fF on the dlygate4sd3_1 that fed it
            # and its twin, against a limit of 300 fF.
            set cells [list $cell]
            if {$side eq "write"} { set cells [delay_chain $cell] }
            foreach cell $cells {
                $cell setLocation [expr {[lindex $target 0] - [[$cell getMaster] getWidth] / 2}] \
                    [expr {[lindex $target 1] - [[$cell getMaster] getHeight] / 2}]
                incr moved
            }
        }
    }
    return $moved
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental
set moved_to_pins [move_beside_pins read]
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_PORT_MARGIN)}] \
    -repair_tns 100 -verbose

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Hold left under the margin
# The hold repair puts its delay cell on the driver's net and charges it
# with the whole wire. From a scan input port to the head of a chain that
# sits beside an SRAM, a buf_1 drives about 600 um, so the cell's estimated
# setup cost exceeded the path's 0.86 ns of setup slack and nothing was
# inserted (RSZ-0064), neither dlygate4sd3_1 nor, with that cell barred,
# a smaller one. Each register input left under the margin gets a
# dlygate4sd1_1 beside the register instead, where it drives only the
# stub to the pin and costs about 0.3 ns at the slow corner, if the path
# has 0.5 ns of setup slack. Names are read first: inserting while walking
# the path list crashed OpenROAD.
set leftovers {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend leftovers [get_full_name [get_property $path endpoint]]
}
set hold_cells 0
foreach name $leftovers {
    if {![regexp {/(D|SCD)$} $name]} continue
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    if {$setup < 0.5} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr hold_cells
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name hold_load_$hold_cells -net_name hold_load_net_$hold_cells
    puts [format "ECO: delay cell at %s, hold %.3f ns (fast), setup %.3f ns (slow)" $name \
        [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack] \
        [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]]
}
incr moved_to_pins [move_beside_pins write]
puts "ECO: $moved_to_pins cells moved beside macro pins"

# Slew and capacitance after hold repair
# A hold delay cell can land on a net that also runs far from the macro pin.
# In 34fe7b3 a dlygate4sd3_1 drove an SRAM write data pin and a buffer 650 um
# away (333 fF, 2.8 ns of slew at the slow corner), which nothing repaired,
# since the new nets had no wire and the repair above came first. So the
# changed block is estimated from placement and repaired once more.
estimate_parasitics -placement
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
puts [format "ECO: after repair, placement estimates: setup %.3f ns (slow), hold %.3f ns (fast)" \
    [worst max slow] [worst min fast]]

# Only new and resized cells move while legalizing
set locked {}
set now [cell_states $block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $now $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental

set changed 0
dict for {name state} [cell_states $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr changed }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr changed }
}
puts "ECO: $changed cells added, removed, resized or moved"

if {$changed > 0} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: wires of $destroyed nets destroyed, routing again from the global routes"
    set violations 1
}
filler_placement $::env(FILL_CELLS)
connect_supplies

# Routing repair
# The database is saved before extraction, which drops the router's patches
# (min-area fills). A database that this stage did not route again is passed
# on as it was read.
if {$violations > 0} {
    set violations [route_with_antenna_rounds [report_file drc]]
    puts "ECO: $violations routing violations left"
    save_stage
    extract_corners $spef_stem
} else {
    file copy -force $::env(INPUT) $::env(FLOW_DIR)/$::env(STAGE).odb
}

report_setup
report_worst_slack -min
report_tns -min
report_design_area
