source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Island contents
# Enough for the usual metal-only fixes: inversions, a missing term, a
# select, a parity bit, a stronger driver, a hold delay and one register.
set island_cells {
    inv_a   sg13g2_inv_2
    inv_b   sg13g2_inv_2
    nand2_a sg13g2_nand2_2
    nand2_b sg13g2_nand2_2
    nor2_a  sg13g2_nor2_2
    nor2_b  sg13g2_nor2_2
    aoi21   sg13g2_a21oi_2
    oai21   sg13g2_o21ai_1
    mux2    sg13g2_mux2_2
    xor2    sg13g2_xor2_1
    buf4    sg13g2_buf_4
    delay   sg13g2_dlygate4sd3_1
    flop    sg13g2_sdfrbp_1
}

# Grid nodes
# A square-ish grid over the core, stretched to fit it whole, so that every
# point of the rows lies within SPARE_REACH of a node.
set core [$block getCoreArea]
set pitch [dbu $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]

# Macro keep-outs, as the floorplan left them: one placement blockage over
# each macro and its halo
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
    lassign $box lx ly ux uy
    return [expr {$x > $lx && $x < $ux && $y > $ly && $y < $uy}]
}

# A node that falls on a macro moves to the nearest side of its keep-out,
# far enough for a whole island. The nodes of a macro stack then meet in
# the channel between its macros, where each pair becomes one node at its
# midpoint.
set island_width [dbu 40]
set island_height [dbu 7.56]
set nodes {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
        foreach box $keepouts {
            if {![inside $x $y $box]} continue
            lassign $box lx ly ux uy
            set west [expr {$lx - $island_width / 2}]
            set east [expr {$ux + $island_width / 2}]
            set south [expr {$ly - $island_height}]
            set exits [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
                [list [expr {$y - $south}] $x $south] [list [expr {$uy - $y}] $x $uy]]
            set best ""
            foreach exit [lsort -integer -index 0 $exits] {
                lassign $exit distance ex ey
                if {$ex > [$core xMin] && $ex < [$core xMax] && $ey > [$core yMin] && $ey < [$core yMax]} {
                    set best $exit
                    break
                }
            }
            lassign $best distance x y
            break
        }
        set blocked [expr {$x eq ""}]
        foreach box $keepouts {
            if {!$blocked && [inside $x $y $box]} { set blocked 1 }
        }
        set index 0
        foreach node $nodes {
            lassign $node nx ny
            if {!$blocked && abs($nx - $x) + abs($ny - $y) < $pitch / 2} {
                lset nodes $index 0 [expr {($nx + $x) / 2}]
                lset nodes $index 1 [expr {($ny + $y) / 2}]
                set blocked 1
            }
            incr index
        }
        if {!$blocked} { lappend nodes [list $x $y $column $row] }
    }
}

# Island placement
# Each island fills two neighbouring rows, from the row nearest its node,
# centred on the node's x and snapped to the site grid. Cells abut, take
# the row's orientation and are fixed (FIRM), so that placement works
# round them.
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc row_at {segments x0 x1 y} {
    foreach segment $segments {
        lassign $segment lx ly ux uy orient
        if {$ly == $y && $lx <= $x0 && $ux >= $x1} { return $segment }
    }
    return ""
}

# Island layout, the same for every island: cells in order along the
# lower row until it holds half the width, the rest along the upper row
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set layout {}
foreach {kind master_name} $island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    lappend layout $kind $master
}
for {set index 0} {$index < 4} {incr index} {
    lappend layout tie_low$index $tie_low
}
lappend layout tie_high $tie_high

set total 0
foreach {kind master} $layout {
    incr total [$master getWidth]
}
set offsets {}
set row_index 0
set cursor 0
set span 0
foreach {kind master} $layout {
    if {$row_index == 0 && $cursor + [$master getWidth] > $total / 2} {
        set row_index 1
        set cursor 0
    }
    dict set offsets $kind [list $row_index $cursor]
    incr cursor [$master getWidth]
    set span [expr {max($span, $cursor)}]
}
set span [expr {($span + $site_width - 1) / $site_width * $site_width}]

set clock_net [[$block findBTerm clk_sample] getNet]
set islands 0
set centres {}
set report [open [report_file spares] w]
puts $report [format "%-14s %10s %10s %6s" island x_um y_um cells]
foreach node $nodes {
    lassign $node x y column row
    set name [format "spare_c%02d_r%02d" $column $row]

    # The two rows nearest the node that both hold the island's span
    set x0 [expr {[$core xMin] + (($x - $span / 2 - [$core xMin]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $span}]
    set candidates {}
    foreach segment $row_segments {
        lassign $segment lx ly ux uy
        if {$lx > $x0 || $ux < $x1} continue
        set upper [row_at $row_segments $x0 $x1 $uy]
        if {$upper eq ""} continue
        lappend candidates [list [expr {abs($uy - $y)}] $segment $upper]
    }
    if {![llength $candidates]} { error "$name: no pair of rows holds an island near [um $x] [um $y]" }
    lassign [lindex [lsort -integer -index 0 $candidates] 0] distance lower upper

    # Cells, and the tie cells that hold their inputs
    set rows_used [list $lower $upper]
    set cells {}
    foreach {kind master} $layout {
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        lassign [dict get $offsets $kind] row_index offset
        lassign [lindex $rows_used $row_index] lx ly ux uy orient
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset}] $ly
        $inst setPlacementStatus FIRM
        lappend cells $inst
    }
    set lows {}
    for {set index 0} {$index < 4} {incr index} {
        set net [odb::dbNet_create $block ${name}_low$index]
        [[$block findInst ${name}_tie_low$index] findITerm L_LO] connect $net
        lappend lows $net
    }
    set high [odb::dbNet_create $block ${name}_high]
    [[$block findInst ${name}_tie_high] findITerm L_HI] connect $high

    # Inputs low, eight to a tie cell (the kit's fanout limit). The flop
    # is clocked by clk_sample and held out of reset, so that it is an
    # ordinary tree sink and a fix needs only its D and Q. Its scan pins
    # are tied low and it joins no chain.
    set pin_count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "RESET_B"} {
                $iterm connect $high
            } else {
                $iterm connect [lindex $lows [expr {$pin_count / 8}]]
                incr pin_count
            }
        }
    }
    if {$pin_count > 32} { error "$name: $pin_count tied inputs, more than four tie cells serve" }

    set centre [list [expr {$x0 + $span / 2}] [lindex $lower 3]]
    lappend centres $centre
    puts $report [format "%-14s %10.2f %10.2f %6d" $name [um [lindex $centre 0]] [um [lindex $centre 1]] [llength $cells]]
    incr islands
}
close $report

# Reach
# Every row, sampled every 10 um, lies within SPARE_REACH of an island.
set reach [dbu $::env(SPARE_REACH)]
set sample [dbu 10]
set worst 0
set worst_point {}
foreach segment $row_segments {
    lassign $segment lx ly ux uy
    set y [expr {($ly + $uy) / 2}]
    for {set x $lx} {$x <= $ux} {incr x $sample} {
        set nearest 1e12
        foreach centre $centres {
            lassign $centre nx ny
            set nearest [expr {min($nearest, hypot($x - $nx, $y - $ny))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list [um $x] [um $y]]
        }
    }
}

set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Spares: %d islands on a %d x %d grid, %.0f um2, farthest row point %.1f um from an island, at %s" \
    $islands $columns $rows $spare_area [um $worst] $worst_point]
if {$worst > $reach} {
    error [format "spares: a row point lies %.1f um from the nearest island, more than %s um" [um $worst] $::env(SPARE_REACH)]
}

# Supplies, then protection
# global_connect skips dont_touch cells, so the spares are joined to the
# supply nets before they are marked. dont_touch keeps repair and buffer
# removal off them. The flip-flops stay free, because the tree builder
# stops on a dont_touch sink (ODB-0370).
connect_supplies
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# The other cells are not placed yet, so check_placement waits for
# detailed placement, which checks the spares with the rest.
report_design_area
save_stage
