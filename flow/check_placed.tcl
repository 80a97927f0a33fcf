source [file join [file dirname [info script]] common.tcl]
load_stage

# Checks on the globally placed design, for CI. Each finding is printed and
# the script fails at the end if there was any.
set faults {}
set block [ord::get_db_block]

# Timing set-up: unconstrained endpoints, unclocked registers, loops and
# generated clocks that miss their master. Scan inputs and enables that
# nothing drives yet wait for the chains to be stitched. The timer also
# lists endpoints reached only from inputs without a port delay, which a
# set_max_delay bounds; those count as constrained when a path is timed.
proc unstitched {name} {
    if {![regexp {/(SCD|SCE)$} $name]} { return 0 }
    set pin [sta::find_pin $name]
    return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}
set waiting 0
foreach {kind flags} {
    "register clock pins have no clock" {0 0 0 1 0 0 0}
    "endpoints are unconstrained" {0 0 0 0 1 0 0}
    "loops are cut by the timer" {0 0 0 0 0 1 0}
    "generated clocks miss their master" {0 0 0 0 0 0 1}
    "registers have several clocks" {0 0 1 0 0 0 0}
} {
    set names {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach pin [lrange $finding 1 end] {
            set name [expr {[regexp {^_[0-9a-f]+_p_} $pin] ? [get_full_name $pin] : $pin}]
            if {[unstitched $name]} { incr waiting; continue }
            if {$flags eq {0 0 0 0 1 0 0} && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} continue
            lappend names $name
        }
    }
    if {[llength $names]} {
        lappend faults "[llength $names] $kind: [lrange $names 0 4]"
    }
}
if {$waiting} {
    puts "$waiting scan pins wait for stitching"
}

# An input or output without a port delay must be bounded by set_max_delay.
# Outputs held by a tie cell (scan_out before stitching) have no path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    if {[get_property $port direction] eq "input"} {
        set timed [find_timing_paths -from $port -path_delay max]
    } else {
        set timed [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $timed]} { lappend faults "port $name has no timed path" }
}

# Macros: placed, fixed, inside the core, on the manufacturing grid and
# clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin of every instance on its net, each net joined
# to its grid, and every SRAM supply bar reached by a Via4 from the straps.
# The cells are not on their rows yet, so the grid check covers the macros.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    utl::teeStringEnd
    if {$failed} { lappend faults "power grid $net: $message" }
}

proc via4_boxes {net} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}
set vias(VDD) [via4_boxes VDD]
set vias(VSS) [via4_boxes VSS]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set bars 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                incr bars
                set xs [list [$geometry xMin] [$geometry xMax]]
                set ys [list [$geometry yMin] [$geometry yMax]]
                if {$orient in {R180 MY}} { set xs [lmap x $xs { expr {$width - $x} }] }
                if {$orient in {R180 MX}} { set ys [lmap y $ys { expr {$height - $y} }] }
                set xs [lsort -integer [lmap x $xs { expr {$x + [$box xMin]} }]]
                set ys [lsort -integer [lmap y $ys { expr {$y + [$box yMin]} }]]
                foreach via $vias($net) {
                    lassign $via lx ly ux uy
                    if {$lx >= [lindex $xs 0] && $ux <= [lindex $xs 1] && $ly >= [lindex $ys 0] && $uy <= [lindex $ys 1]} {
                        incr reached
                        break
                    }
                }
            }
        }
        if {$reached < $bars} {
            lappend faults "[$inst getName]/[$mterm getName]: [expr {$bars - $reached}] of $bars Metal4 bars have no strap"
        }
    }
}

foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the placed design"
}
puts "Placed design: constraints, macros and supplies are clean"
