source [file join [file dirname [info script]] common.tcl]

# Netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(INPUT)
link_design $::env(DESIGN_NAME)
read_constraints
apply_settings

set block [ord::get_db_block]
set db [ord::get_db]

# One tie cell per load, then ABC's buffers out
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Core size and utilization
# The core is fixed, so that the chip's floorplan stays put from one spin to
# the next. Every flip-flop is counted at its scan twin's area, because
# 02_scan_replace swaps them before placement.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
        incr flops
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: %d cells (%d flip-flops at scan size) %.0f um2, macros %.0f um2" \
    $cells $flops $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um (%.0f um2, %.1f%% filled), die %.2f x %.2f um (%.3f:1)" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, on every
# signal layer; the platform's own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set macros [find_macros]
set master [$db findMaster $::env(SRAM_NAME)]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]

# History 0 and 1 sit flush with the north edge with their pins facing
# south, history 2 and 3 face them across the interface channel, and the
# queues sit flush with the south edge with their pins facing north.
set west_x $core_lx
set east_x [expr {$core_ux - $macro_width}]
set north_y [expr {$core_uy - $macro_height}]
set channel_y [expr {$north_y - $::env(HISTORY_CHANNEL) - $macro_height}]
set south_y $core_ly

set sites {
    history0   west north R0
    history1   east north R0
    history2   west channel MX
    history3   east channel MX
    queue_even west south MX
    queue_odd  east south MX
}
foreach {role column row orientation} $sites {
    set inst [dict get $macros $role]
    set x [set ${column}_x]
    set y [set ${row}_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-10s %-40s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orientation]
}

# Rows under the macros and their halo are cut, so that the rows left
# beside them hold whole cells and the pins stay reachable. A placement
# blockage over each halo keeps global placement out of it as well.
set halo [dbu $::env(MACRO_HALO)]
foreach role [dict keys $macros] {
    set box [[dict get $macros $role] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
# Each list is spread evenly along its stretch of edge, in order; an empty
# entry keeps its slot free, so that bus_in[k] and bus_out[k] line up.
# concat drops an empty argument, so the free slots go in through list.
proc place_edge {side layer from to pins} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set pitch [expr {$side in {north south} ? 0.48 : 0.42}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {round($along / $pitch) * $pitch}]
        incr index
        if {$pin eq ""} continue
        switch $side {
            north { set location [list $along [um [$die yMax]]] }
            south { set location [list $along [um [$die yMin]]] }
            west  { set location [list [um [$die xMin]] $along] }
            east  { set location [list [um [$die xMax]] $along] }
        }
        set size [expr {$side in {north south} ? {0.2 0.8} : {0.8 0.2}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    }
}

proc bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set gap_lx [expr {$west_x + $macro_width + $::env(MACRO_HALO)}]
set gap_ux [expr {$east_x - $::env(MACRO_HALO)}]
set band_ly [expr {$south_y + $macro_height + $::env(MACRO_HALO)}]
set band_uy [expr {$channel_y - $::env(MACRO_HALO)}]

place_edge north Metal2 $gap_lx $gap_ux [concat \
    [bits scan_in 0 7] scan_en test_mode rst_sample_n in_valid in_frame \
    [bits in_i 0 11] clk_sample [bits in_q 0 11] [bits scan_out 0 7]]
place_edge south Metal2 $gap_lx $gap_ux [concat \
    out_valid out_frame [bits out_slot 0 4] [bits out_i 0 15] [bits out_q 0 15] evt_frame_slip]
place_edge west Metal3 $band_ly $band_uy [concat \
    [bits bus_in 0 67] clk_fabric rst_fabric_n [bits beam_id 0 2] [bits bus_in 68 135]]
place_edge east Metal3 $band_ly $band_uy [concat \
    [bits bus_out 0 67] [list {} evt_config_drop {} {} {}] [bits bus_out 68 135]]

foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        error "port [$term getName] has no place on the edge"
    }
}

report_design_area
save_stage
