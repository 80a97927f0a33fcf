# Floorplan and scan targets on a placed database ($DATABASE)

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] chain_walk.tcl]
read_db $::env(DATABASE)

set faults {}
proc fault {message} {
    lappend ::faults $message
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dbu $::env(MACRO_HALO)]
set tolerance [dbu 0.01]

# Settings
if {$::env(CORE_UTILIZATION) != 53} { fault "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 53" }
if {$::env(CORE_ASPECT_RATIO) != 1.5} { fault "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 1.5" }
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} { fault "signals may route on $::env(MAX_ROUTING_LAYER)" }
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} { fault "signals start on $::env(MIN_ROUTING_LAYER)" }

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 1.5) > 0.01} { fault [format "die is %.3f:1, not 1.5:1 east-west" $ratio] }

# Utilization
# Cells that the resizer or the tree builder added, and the spare cells,
# are left out of the starting figure; their share shows in the others.
set added {^(split|rebuffer|wire|max_length|max_cap|load_slew|input|output|place|hold|fanout|clkbuf|clkload|delay)[0-9_]}
set start_area 0.0
set spare_area 0.0
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set total_area [expr {$total_area + $area}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![regexp $added [$inst getName]]} {
        set start_area [expr {$start_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100 * $start_area / $core_area}]
set with_spares [expr {100 * ($start_area + $spare_area) / $core_area}]
set total [expr {100 * $total_area / $core_area}]
puts [format "Utilization %.1f%% from the netlist, %.1f%% with the spares, %.1f%% with added cells" $start $with_spares $total]
if {abs($start - $::env(CORE_UTILIZATION)) > 1.5} {
    fault [format "starting utilization %.1f%% is not near %s%%" $start $::env(CORE_UTILIZATION)]
}

# Macros
# History 0 and 1 flush with the north edge, pins south (R0); history 2 and
# 3 below them across the channel, pins north (MX); the queues flush with
# the south edge, pins north (MX).
set macros [find_macros]
set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set width [$master getWidth]
set height [$master getHeight]
set west [$core xMin]
set east [expr {[$core xMax] - $width}]
set north [expr {[$core yMax] - $height}]
set channel [expr {$north - [dbu $::env(HISTORY_CHANNEL)] - $height}]
set south [$core yMin]
foreach {role x y orientation} [list \
    history0 $west $north R0 history1 $east $north R0 \
    history2 $west $channel MX history3 $east $channel MX \
    queue_even $west $south MX queue_odd $east $south MX] {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fault "$role ([$inst getName]) is [$inst getOrient], not $orientation"
    }
    if {abs([$box xMin] - $x) > $tolerance || abs([$box yMin] - $y) > $tolerance} {
        fault [format "%s is at %.2f %.2f, not %.2f %.2f" $role [um [$box xMin]] [um [$box yMin]] [um $x] [um $y]]
    }
    puts [format "Macro %-10s %-4s %9.2f %9.2f" $role [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs
# No row and no cell within the halo of a macro
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
proc overlaps {box keepout} {
    lassign $keepout name lx ly ux uy
    return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [$row getBBox] $keepout]} { fault "row [$row getName] enters the halo of [lindex $keepout 0]" }
    }
}
# Cells are judged once they sit on rows; after global placement only the
# rows and the blockages keep them out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set intruders 0
set off_rows 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {($y - [$core yMin]) % $row_height} { incr off_rows }
    foreach keepout $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} { incr intruders }
    }
}
if {$off_rows} {
    puts "Cells: $off_rows not on rows yet, halos checked on rows and blockages only"
} elseif {$intruders} {
    fault "$intruders cells lie within a macro halo"
}
set blocked 0
foreach blockage [$block getBlockages] {
    foreach keepout $keepouts {
        set box [$blockage getBBox]
        lassign $keepout name lx ly ux uy
        if {[$box xMin] <= [expr {max($lx, [$core xMin]) + 1}] && [$box xMax] >= [expr {min($ux, [$core xMax]) - 1}] &&
            [$box yMin] <= [expr {max($ly, [$core yMin]) + 1}] && [$box yMax] >= [expr {min($uy, [$core yMax]) - 1}]} {
            incr blocked
        }
    }
}
if {$blocked < [llength $keepouts]} {
    fault "[expr {[llength $keepouts] - $blocked}] macro halos have no placement blockage"
}

# Pins
# Sample side on the north edge, slot side on the south edge, both between
# the macro columns; the bus and its neighbours on the west and east edges,
# in the band between the history block and the queue row.
set gap [list [expr {$west + $width}] $east]
set band [list [expr {$south + $height}] $channel]
set sides {
    {^(in_|clk_sample|rst_sample_n|scan_en|test_mode|scan_in|scan_out)} north
    {^(out_|evt_frame_slip)} south
    {^(bus_in|beam_id|clk_fabric|rst_fabric_n)} west
    {^(bus_out|evt_config_drop)} east
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { fault "supply pin $name is on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[regexp $pattern $name]} { set side $edge; break }
    }
    if {$side eq ""} { fault "port $name has no assigned side"; continue }
    set pins [$term getBPins]
    if {![llength $pins]} { fault "port $name is not placed"; continue }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { fault "port $name is on $layer" }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $side {
                north { set ok [expr {[$box yMax] == [$die yMax]}]; set along $x; set range $gap }
                south { set ok [expr {[$box yMin] == [$die yMin]}]; set along $x; set range $gap }
                west  { set ok [expr {[$box xMin] == [$die xMin]}]; set along $y; set range $band }
                east  { set ok [expr {[$box xMax] == [$die xMax]}]; set along $y; set range $band }
            }
            if {!$ok} { fault "port $name is not on the $side edge" }
            if {$along < [lindex $range 0] || $along > [lindex $range 1]} {
                fault [format "port %s at %.2f um lies outside its stretch of the %s edge" $name [um $along] $side]
            }
        }
    }
}

# Bus straight through
# bus_in[k] and bus_out[k] at the same height, so that copies side by side
# join each bit with a straight wire
proc pin_y {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} { return "" }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set misaligned 0
for {set bit 0} {$bit < 136} {incr bit} {
    set west_y [pin_y $block "bus_in\[$bit\]"]
    set east_y [pin_y $block "bus_out\[$bit\]"]
    if {$west_y eq "" || $east_y eq "" || $west_y != $east_y} { incr misaligned }
}
if {$misaligned} { fault "$misaligned of 136 bus_out bits are not at the height of their bus_in bit" }

# Routing layers
# Signal wires up to Metal5; supply wires may use TopMetal1 but not TopMetal2
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step ni $segments} continue
            set layer [[$decoder getLayer] getName]
            if {$layer in {TopMetal1 TopMetal2}} { fault "net [$net getName] is wired on $layer"; break }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                fault "supply net [$net getName] uses TopMetal2"
                break
            }
        }
    }
}

# Scan
# Every flip-flop is a scan flip-flop. Once stitched, chains 0 to 5 run on
# clk_sample and 6 and 7 on clk_fabric, each from scan_in[k] to scan_out[k].
# The spare flip-flops are scan flip-flops on no chain, so they are left out.
set plain 0
set scan {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* $name]} {
        dict set scan [$inst getName] $inst
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
if {$plain} { fault "$plain flip-flops have no scan input" }

proc clock_port {iterm} {
    # Walk back from a clock pin through buffers, inverters and clock gates
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL"} { set next [$pin getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

set stitched 0
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} { fault "scan port of chain $chain is missing"; continue }
    set net [$in getNet]
    set length 0
    set clocks {}
    set last ""
    set ports {}
    while {$net ne "NULL" && $length <= 100000} {
        lassign [chain_loads $net] pins ports
        set net "NULL"
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan [[$iterm getInst] getName]]} {
                set inst [$iterm getInst]
                set net [[$inst findITerm Q] getNet]
                lappend clocks [clock_port [$inst findITerm CLK]]
                lappend chained [$inst getName]
                set last $inst
                incr length
                break
            }
        }
    }
    if {$length == 0} continue
    incr stitched
    set expected [expr {$chain < 6 ? "clk_sample" : "clk_fabric"}]
    set domains [lsort -unique $clocks]
    if {$domains ne [list $expected]} { fault "chain $chain runs on [join $domains {, }], not $expected" }
    if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} { fault "chain $chain does not end on scan_out\[$chain\]" }
    if {[synchronizer_first $last]} { fault "chain $chain ends on a synchronizer's first stage ([$last getName])" }
    puts "Scan chain $chain: $length flip-flops on [join $domains ,]"
}
if {$stitched == 0} {
    puts "Scan chains: not stitched yet, [dict size $scan] scan flip-flops"
} elseif {[llength $chained] != [dict size $scan]} {
    fault "[expr {[dict size $scan] - [llength [lsort -unique $chained]]}] scan flip-flops are in no chain"
}

# Spare cells
# The specification plans 64 islands for a 200 um pitch. Of the 70 grid
# points, six pairs meet in the channel between the history macros and
# become one island each. The reach rule below holds the spread at any pitch.
set planned_islands 64
if {$::env(SPARE_PITCH) != 200} { fault "SPARE_PITCH is $::env(SPARE_PITCH), and the planned $planned_islands islands assume 200" }
set island_cells {
    inv_a    sg13g2_inv_2
    inv_b    sg13g2_inv_2
    nand2_a  sg13g2_nand2_2
    nand2_b  sg13g2_nand2_2
    nor2_a   sg13g2_nor2_2
    nor2_b   sg13g2_nor2_2
    aoi21    sg13g2_a21oi_2
    oai21    sg13g2_o21ai_1
    mux2     sg13g2_mux2_2
    xor2     sg13g2_xor2_1
    buf4     sg13g2_buf_4
    delay    sg13g2_dlygate4sd3_1
    flop     sg13g2_sdfrbp_1
    tie_low0 sg13g2_tielo
    tie_low1 sg13g2_tielo
    tie_low2 sg13g2_tielo
    tie_low3 sg13g2_tielo
    tie_high sg13g2_tiehi
}

set islands {}
set spare_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_cells
    if {![regexp {^(spare_c[0-9]+_r[0-9]+)_([a-z0-9_]+)$} $name -> island kind]} {
        fault "spare cell $name belongs to no island"
        continue
    }
    dict set islands $island $kind $inst
}

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Problems are gathered by kind, so that one fault names each kind once
set departures {}
proc departure {what name} {
    dict lappend ::departures $what $name
}

proc driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [[$pin getInst] getName] }
    }
    return ""
}

set centres {}
dict for {island cells} $islands {
    foreach {kind master} $island_cells {
        if {![dict exists $cells $kind]} {
            departure "cells missing from their island" ${island}_$kind
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
            departure "cells of another type than planned" ${island}_$kind
        }
    }
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    dict for {kind inst} $cells {
        set name [$inst getName]
        if {![dict exists $island_cells $kind]} { departure "cells outside the island plan" $name }
        if {[$inst getPlacementStatus] ne "FIRM"} { departure "cells not FIRM" $name }

        set box [$inst getBBox]
        set on_row 0
        if {[dict exists $row_spans [$box yMin]]} {
            foreach span [dict get $row_spans [$box yMin]] {
                lassign $span row_x0 row_x1
                if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 && ([$box xMin] - $row_x0) % $site_width == 0} { set on_row 1 }
            }
        }
        if {!$on_row} { departure "cells off the rows or the site grid" $name }
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]

        # The tree builder stops on a dont_touch sink (ODB-0370), so the
        # flop must stay free.
        if {$kind eq "flop"} {
            if {[$inst isDoNotTouch]} { departure "flops marked dont_touch" $name }
        } elseif {![$inst isDoNotTouch]} {
            departure "cells without dont_touch" $name
        }

        # global_connect skips dont_touch cells (ODB-0383), so supplies
        # connected after dont_touch was set leave the spares unpowered.
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                    departure "supply pins not on VDD or VSS" $name/$pin
                }
            } elseif {[$iterm isOutputSignal]} {
                if {![string match tie_* $kind] && [$iterm getNet] ne "NULL"} { departure "outputs connected" $name/$pin }
            } elseif {[$iterm isInputSignal]} {
                set source [driver $iterm]
                if {$kind eq "flop" && $pin eq "CLK"} {
                    if {[clock_port $iterm] ne "clk_sample"} { departure "flop clocks not from clk_sample" $name/$pin }
                } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
                    if {$source ne "${island}_tie_high"} { departure "flop resets not on the tie-high of their island" $name/$pin }
                } elseif {$kind eq "flop"} {
                    if {![string match ${island}_tie_low* $source]} { departure "flop data or scan pins not on a tie-low of their island" $name/$pin }
                } elseif {![string match ${island}_tie_* $source]} {
                    departure "inputs not on a tie cell of their island" $name/$pin
                }
            }
        }
    }
    lappend centres [list $island [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}
dict for {what names} $departures {
    fault "spare $what: [llength $names], first [lindex $names 0]"
}

set island_count [dict size $islands]
puts [format "Spare cells: %d islands (%d planned), %d cells, %.0f um2, %.1f%% of the standard-cell area" \
    $island_count $planned_islands $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}]]
if {$island_count < $planned_islands} { fault "$island_count spare islands, fewer than the planned $planned_islands" }

# Reach
# Measured once the registers are placed. Global placement's positions are
# not yet legal, but they lie within a few um of the final ones.
set reach [dbu $::env(SPARE_REACH)]
set unplaced 0
dict for {name inst} $scan {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    puts "Spare reach: $unplaced registers not placed yet, not measured"
} elseif {![llength $centres]} {
    fault "no spare island, so none of the [dict size $scan] registers has one within $::env(SPARE_REACH) um"
} else {
    set worst 0
    set worst_register ""
    set beyond 0
    dict for {name inst} $scan {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e12
        foreach centre $centres {
            lassign $centre island cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $reach} { incr beyond }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register $name
        }
    }
    puts [format "Spare reach: farthest register %.1f um from an island (%s), %d beyond %s um" \
        [um $worst] $worst_register $beyond $::env(SPARE_REACH)]
    if {$beyond} { fault "$beyond registers lie farther than $::env(SPARE_REACH) um from a spare island, the farthest $worst_register" }
}

foreach message $faults {
    puts "FAULT: $message"
}
if {[llength $faults]} {
    error "[llength $faults] departures from the floorplan and scan targets"
}
puts "Floorplan and scan targets: met"
