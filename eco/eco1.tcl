# ECO 1: the fabric-domain register write_open from the spare cells, with
# the changed nets routed round every other wire held in place

set eco_dir [file dirname [file normalize [info script]]]
set repository [file dirname $eco_dir]
set input [file normalize $::env(ECO_INPUT)]
set out [file normalize $::env(ECO_OUT)]
file mkdir $out

# Flow settings
# make exports them when it runs the stage. Run alone, the stage asks make
# for any that are missing. It writes nothing under FLOW_DIR.
set channel [open $eco_dir/eco1_settings.mk]
regexp {ECO1_SETTINGS :=((?:[^\n]*\\\n)*[^\n]*)} [read $channel] -> setting_names
close $channel
set missing {}
foreach name [string map {\\ { }} $setting_names] {
    if {![info exists ::env($name)]} { lappend missing $name }
}
if {[llength $missing]} {
    set settings [exec make -s --no-print-directory -C $repository -f Makefile -f $eco_dir/eco1_settings.mk eco1-settings]
    foreach line [split $settings \n] {
        set name [string range $line 0 [expr {[string first = $line] - 1}]]
        if {![info exists ::env($name)]} { set ::env($name) [string range $line [expr {[string first = $line] + 1}] end] }
    }
}
set ::env(NUM_CORES) $::env(BACKEND_CORES)
set ::env(FLOW_DIR) $out
set ::env(INPUT) $input
source $repository/flow/common.tcl
source $repository/flow/parasitics.tcl
source $eco_dir/eco1_wires.tcl
set ::clock_tree_built 1

read_libraries
read_db $input
set block [ord::get_db_block]
set start_time [clock seconds]

# Lookups
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $name" }
    return $iterm
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Nearest load of a net to a point, in dbu
proc reach {net point} {
    set nearest 1e12
    foreach iterm [loads $net] {
        set nearest [expr {min($nearest, [distance [centre_of [[$iterm getInst] getBBox]] $point])}]
    }
    return $nearest
}

# Every net of a buffer tree: up through buffers from one of its nets to the
# root, then down through buffers
proc buffer_tree {net} {
    while {1} {
        set source [driver $net]
        if {$source eq "" || ![is_buffer [$source getInst]]} break
        set net [[pin [$source getInst] A] getNet]
    }
    set root $net
    set tree {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree $net
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[pin $inst X] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return [list $root $tree]
}

proc above_metal3 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    foreach item [wire_items $wire] {
        foreach box [item_boxes $item] {
            if {[[[ord::get_db_tech] findLayer [lindex $box 0]] getRoutingLevel] > 3} { return 1 }
        }
    }
    return 0
}

# Net of a tree with room for one more load, nearest the island, whose
# wire stays on Metal3 and below
proc tree_net {tree point} {
    set best ""
    set best_reach 1e12
    foreach net $tree {
        if {[llength [loads $net]] >= 8} continue
        if {[above_metal3 $net]} continue
        set distance [reach $net $point]
        if {$distance < $best_reach} {
            set best $net
            set best_reach $distance
        }
    }
    if {$best eq ""} { error "eco1: no tree net with fewer than 8 loads" }
    return $best
}

# Registers of the fix
set fifo_register [find_inst {u_remap_crossing.fifo_ready$_DFF_PN0_}]
set halted_register [find_inst {u_remap_crossing.read_halted$_DFFE_PN1P_}]
set fifo_ready [[pin $fifo_register Q] getNet]
set halted_seen [$block findNet u_remap_crossing.read_halted_seen]
if {$halted_seen eq "NULL"} { error "eco1: no net u_remap_crossing.read_halted_seen" }

# Island nearest the fifo_ready register
set register_point [centre_of [$fifo_register getBBox]]
set island_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] -> name]} continue
    set box [$inst getBBox]
    if {[dict exists $island_boxes $name]} {
        lassign [dict get $island_boxes $name] lx ly ux uy
        dict set island_boxes $name [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
            [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    } else {
        dict set island_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set island ""
set island_distance 1e12
dict for {name box} $island_boxes {
    lassign $box lx ly ux uy
    set point [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    if {[distance $point $register_point] < $island_distance} {
        set island $name
        set island_distance [distance $point $register_point]
        set island_point $point
    }
}
puts [format "ECO1: island %s, %.1f um from %s" $island [um $island_distance] [$fifo_register getName]]

set flop [find_inst ${island}_flop]
set inv_a [find_inst ${island}_inv_a]
set inv_b [find_inst ${island}_inv_b]
set nand2_a [find_inst ${island}_nand2_a]
set nand2_b [find_inst ${island}_nand2_b]

# Clock leaf
set leaf ""
set leaf_reach 1e12
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_fabric_regs [$net getName]]} continue
    if {[llength [loads $net]] >= 8} continue
    set distance [reach $net $island_point]
    if {$distance < $leaf_reach} {
        set leaf $net
        set leaf_reach $distance
    }
}
if {$leaf eq ""} { error "eco1: no clk_fabric leaf with fewer than 8 sinks" }
puts [format "ECO1: clock leaf %s, %d sinks, %.1f um" [$leaf getName] [llength [loads $leaf]] [um $leaf_reach]]

# Sample reset and scan enable trees
lassign [buffer_tree [[pin $halted_register RESET_B] getNet]] reset_root reset_tree
set root_driver [driver $reset_root]
if {$root_driver eq "" || ![regexp {^sg13g2_mux2} [[[$root_driver getInst] getMaster] getName]]} {
    error "eco1: the sample reset tree does not start at a mux2"
}
set reset_net [tree_net $reset_tree $island_point]
puts [format "ECO1: reset net %s, %d loads, %.1f um (tree of %d nets from %s)" [$reset_net getName] \
    [llength [loads $reset_net]] [um [reach $reset_net $island_point]] [llength $reset_tree] [$reset_root getName]]

lassign [buffer_tree [[pin $fifo_register SCE] getNet]] enable_root enable_tree
set enable_net [tree_net $enable_tree $island_point]
puts [format "ECO1: scan enable net %s, %d loads, %.1f um (tree of %d nets from %s)" [$enable_net getName] \
    [llength [loads $enable_net]] [um [reach $enable_net $island_point]] [llength $enable_tree] [$enable_root getName]]

# Loads of fifo_ready: the scan successor and the functional ones
set scan_loads {}
set functional_loads {}
foreach iterm [loads $fifo_ready] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend scan_loads $iterm } else { lappend functional_loads $iterm }
}
if {[llength $scan_loads] != 1} { error "eco1: fifo_ready has [llength $scan_loads] scan loads" }

# Changed nets, before the edit
set changed [list $fifo_ready $halted_seen $leaf [[pin $flop CLK] getNet] $reset_net $enable_net]
foreach {inst name} [list $flop RESET_B $flop SCE $flop SCD $flop D $inv_a A $nand2_a A $nand2_a B \
        $nand2_b A $nand2_b B $inv_b A] {
    set net [[pin $inst $name] getNet]
    if {[lsearch -exact $changed $net] < 0} { lappend changed $net }
}
foreach net $changed { set pins_before($net) [$net getITerms] }

# Logic change
# Spare gates and their tie nets are dont_touch, which odb enforces on
# connect. The tie nets get it back once their freed pins are off them.
set tie_nets [lrange $changed 6 end]
foreach object [list $inv_a $inv_b $nand2_a $nand2_b {*}$tie_nets] { $object setDoNotTouch 0 }
foreach {inst name} [list $flop RESET_B $flop SCE $flop SCD $flop D $inv_a A $nand2_a A $nand2_a B \
        $nand2_b A $nand2_b B $inv_b A] {
    [pin $inst $name] disconnect
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco1: net $name exists" }
    $net setSigType SIGNAL
    lappend ::changed $net
    return $net
}

set write_open [new_net u_remap_crossing.write_open]
set write_open_n [new_net eco1_write_open_n]
set halted_seen_n [new_net eco1_read_halted_seen_n]
set write_open_next [new_net eco1_write_open_next]
set fifo_open_n [new_net eco1_fifo_open_n]
set fifo_open [new_net fifo_open]

[pin $flop CLK] disconnect
[pin $flop CLK] connect $leaf
[pin $flop RESET_B] connect $reset_net
[pin $flop SCE] connect $enable_net
[pin $flop SCD] connect $fifo_ready
[pin $flop D] connect $write_open_next
[pin $flop Q] connect $write_open
[pin $flop Q_N] connect $write_open_n
foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $write_open
}
[pin $inv_a A] connect $halted_seen
[pin $inv_a Y] connect $halted_seen_n
[pin $nand2_a A] connect $write_open_n
[pin $nand2_a B] connect $halted_seen_n
[pin $nand2_a Y] connect $write_open_next
[pin $nand2_b A] connect $fifo_ready
[pin $nand2_b B] connect $write_open
[pin $nand2_b Y] connect $fifo_open_n
[pin $inv_b A] connect $fifo_open_n
[pin $inv_b Y] connect $fifo_open
foreach iterm $functional_loads {
    $iterm disconnect
    $iterm connect $fifo_open
}
foreach net $tie_nets { $net setDoNotTouch 1 }

set names {}
foreach net $changed { lappend names [$net getName] }
puts "ECO1: [llength $changed] changed nets: [join $names {, }]"
set channel [open $out/eco1_changed_nets.txt w]
puts $channel [join $names \n]
close $channel

# Wires of the changed nets
# A net that lost pins keeps its wire less the parts on Metal3 and below
# of the branches that served only those pins. A net that gained pins, or
# has fewer than two old pins left, is routed again whole; the trees' nets
# were chosen on Metal3 and below for that.
set routed {}
foreach net $changed {
    if {![info exists pins_before($net)]} {
        lappend routed $net
        continue
    }
    set pins [$net getITerms]
    set kept {}
    set freed {}
    set gained {}
    foreach iterm $pins_before($net) {
        if {[lsearch -exact $pins $iterm] >= 0} { lappend kept $iterm } else { lappend freed $iterm }
    }
    foreach iterm $pins {
        if {[lsearch -exact $pins_before($net) $iterm] < 0} { lappend gained $iterm }
    }
    set wire [$net getWire]
    if {[llength $kept] < 2} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[llength $pins] > 1} {
            lappend routed $net
            puts "ECO1: [$net getName] routed again whole, [llength $kept] old pin left"
        } else {
            puts "ECO1: [$net getName] left without wire"
        }
        continue
    }

    if {[llength $freed]} {
        set items [split_segments [wire_items $wire]]
        set freed_shapes [lmap iterm $freed { pin_shapes $iterm }]
        set pruned [prune_items $items [lmap iterm $kept { pin_shapes $iterm }] $freed_shapes Metal3]
        write_items $net $pruned
        set remaining {}
        foreach item [wire_items [$net getWire]] { lappend remaining {*}[item_boxes $item] }
        set expected {}
        foreach item $pruned { lappend expected {*}[item_boxes $item] }
        if {[lsort $remaining] ne [lsort $expected]} { error "eco1: [$net getName] was not written back as pruned" }
        foreach shapes $freed_shapes {
            if {[boxes_touch $remaining $shapes]} { error "eco1: [$net getName] keeps a shape on a freed pin" }
        }
        puts "ECO1: [$net getName] pruned, [llength $freed] pins freed, [expr {[llength $items] - [llength $pruned]}] of [llength $items] items removed"
    }

    if {[llength $gained]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend routed $net
        puts "ECO1: [$net getName] routed again whole, [llength $gained] new pins"
    }
}

# Held wires
# Every other net is made special for the routers, with its wire copied
# into special boxes and the wire itself detached, to be attached again
# unchanged after routing. The detailed router moves neighbouring wires,
# even FIXED ones. Their global-route guides are dropped, since the router
# stops on a guide above its top layer (DRT-0155).
proc wire_boxes {wire} {
    set tech [[ord::get_db] getTech]
    set boxes {}
    foreach item [wire_items $wire] {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via - x y
            lappend boxes [list $via $x $y]
            continue
        }
        foreach box [item_boxes $item] {
            lassign $box name x1 y1 x2 y2
            lappend boxes [list [$tech findLayer $name] $x1 $y1 $x2 $y2]
        }
    }
    return $boxes
}

# Pruned and extended nets are held like the rest. A tie net left with its
# driver alone is held without a wire, since the router stops on a pin that
# no guide reaches (DRT-0222).
set held {}
set detached {}
set held_boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[lsearch -exact $routed $net] >= 0} continue
    if {[llength [$net getSWires]]} { error "eco1: [$net getName] has special wires already" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box [wire_boxes $wire] {
            odb::dbSBox_create $swire {*}$box NONE
            incr held_boxes
        }
        $wire detach
        lappend detached $net $wire
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
}
puts "ECO1: [llength $held] nets held, [expr {[llength $detached] / 2}] of them with wires ($held_boxes special boxes)"

# Global-route grid of the input, which global_route sets again from the
# layers that it is given
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]

# Pin access
# The router's write-back crashed in dbITerm::setAccessPoint on the access
# points that the last full routing had left in the database, so they are
# cleared and found again.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}

# Routing
# Metal2 and Metal3 first, Metal4 only where those leave violations. Each
# try starts from the changed nets without wires.
set drc_report $out/eco1_drc.rpt
set bottom_layer $::env(MIN_ROUTING_LAYER)
foreach top_layer {Metal3 Metal4} {
    foreach net $routed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal $bottom_layer-$top_layer
    global_route -allow_congestion -verbose
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    set channel [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
    puts "ECO1: routed on $bottom_layer to $top_layer, $violations violations"
    if {$violations == 0} break
}

# Held wires back
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
foreach {net wire} $detached { $wire attach $net }
$gcell_grid resetGrid
$gcell_grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
$gcell_grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# Layers and vias of the new wires
set used {}
foreach net $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [wire_boxes $wire] {
        dict incr used [[lindex $box 0] getName]
    }
}
puts "ECO1: new shapes by layer or via: $used"
if {[dict exists $used TopMetal1] || [dict exists $used TopVia1]} { error "eco1: a changed net reached the grid layers" }

# Connectivity
# Wire shapes, via layers and pin shapes of a net are joined where they
# overlap on a layer; the pins must end up in one group.
proc open_pins {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach box [wire_boxes $wire] {
            if {[llength $box] == 3} {
                lassign $box via x y
                set group {}
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend group [list [$layer getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                        [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
                lappend shapes $group
            } else {
                lassign $box layer x1 y1 x2 y2
                lappend shapes [list [list [$layer getName] $x1 $y1 $x2 $y2]]
            }
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set group [pin_shapes $iterm]
        lappend shapes $group
        lappend pins [expr {[llength $shapes] - 1}]
    }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[group_of parent $i] == [group_of parent $j]} continue
            set joined 0
            foreach a [lindex $shapes $i] {
                foreach b [lindex $shapes $j] {
                    if {[overlap $a $b]} { set joined 1; break }
                }
                if {$joined} break
            }
            if {$joined} { set parent([group_of parent $i]) [group_of parent $j] }
        }
    }
    set roots {}
    foreach i $pins { dict set roots [group_of parent $i] 1 }
    return [expr {[dict size $roots] - 1}]
}


# Antennas and connectivity
set antenna_nets [check_antennas -report_file $out/eco1_antennas.rpt]
puts "ECO1: $antenna_nets antenna violations"
set open_nets {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[open_pins $net]} { lappend open_nets [$net getName] }
}
puts "ECO1: [llength $open_nets] changed nets with pins left open [join $open_nets]"

# Database and DEF
write_db $out/eco1.odb
write_def $out/eco1.def
puts [format "ECO1: routed and written in %d s" [expr {[clock seconds] - $start_time}]]
if {$violations || $antenna_nets || [llength $open_nets]} {
    error "eco1: $violations routing violations, $antenna_nets antenna violations, [llength $open_nets] open nets"
}

# Everything else as in the input DEF
set reference [file rootname $input].def
if {[info exists ::env(ECO_REFERENCE_DEF)]} { set reference $::env(ECO_REFERENCE_DEF) }
puts [exec python3 $eco_dir/eco1_compare.py $reference $out/eco1.def $out/eco1_changed_nets.txt]

# Parasitics and timing
# Extraction comes last. It rewrites every wire as one ordered path, and
# the detailed router reads a path that ends on an explicit extension at an
# off-grid pin as a diagonal segment (DRT-1010). Each mode is timed in a
# session of its own, since OpenSTA keeps one set of constraints.
extract_corners $out/eco1
foreach mode {func shift capture} {
    exec env ECO_DATABASE=$out/eco1.odb ECO_SPEF=$out/eco1 ECO_MODE=$mode ECO_ISLAND=$island \
        ECO_FIFO_REGISTER=[$fifo_register getName] ECO_SCAN_LOAD=[[[lindex $scan_loads 0] getInst] getName] \
        openroad -no_init -exit -threads $::env(NUM_CORES) $eco_dir/eco1_timing.tcl >@ stdout 2>@ stderr
}
puts [format "ECO1: done in %d s" [expr {[clock seconds] - $start_time}]]
