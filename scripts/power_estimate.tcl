# Power of a database ($DATABASE) at the typical corner on simulated activity ($ACTIVITY)
set root [file join [file dirname [info script]] ..]
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(DATABASE)

# Netlist for the simulation, in a session of its own
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells [lmap cell [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] { get_name $cell }] $::env(NETLIST)
    exit
}

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(ACTIVITY)].spef
    write_spef $spef
    read_spef $spef
    puts "Parasitics extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics placement estimate"
}

# Port drivers and loads, as the functional constraints give them
set sdc [open $root/constraints/func.sdc]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_(load|driving_cell) } $line]} { eval $line }
}
close $sdc

# Classes
# The clocks are defined only to find the cells of the clock network, and
# are removed again before the power is computed. OpenSTA gives every pin
# of a clock network its clock's activity, whatever was annotated, so the
# gated branches would count as free-running.
create_clock -name sample -period 7.35 [get_ports clk_sample]
create_clock -name fabric -period 10.0 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set class [dict create]
foreach inst [all_registers -cells] {
    dict set class [get_full_name $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set class [get_full_name [$pin instance]] clock
    }
}
delete_clock [all_clocks]

# Activity
read_saif -scope power_trace/bench/dut $::env(ACTIVITY)
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0}]
puts [format "Activity %d of %d pins annotated (%.1f%%)" $annotated $pins $share]
if {$share < 90} {
    error "only [format %.1f $share]% of the pins have simulated activity"
}

# Power by class
set totals [dict create]
foreach name {clock sequential combinational macro} {
    dict set totals $name {0 0.0}
}
set leakage 0.0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set kind combinational
    if {[dict exists $class $name]} { set kind [dict get $class $name] }
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} { set kind macro }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
    lassign [dict get $totals $kind] count watts
    dict set totals $kind [list [incr count] [expr {$watts + $total}]]
    set leakage [expr {$leakage + $leak}]
}
set sum 0.0
foreach {kind entry} $totals {
    lassign $entry count watts
    puts [format "Power %-14s %7.2f mW  %6d cells" $kind [expr {$watts * 1e3}] $count]
    set sum [expr {$sum + $watts}]
}
puts [format "Power %-14s %7.2f mW  (within the classes)" leakage [expr {$leakage * 1e3}]]
puts [format "Power %-14s %7.2f mW" total [expr {$sum * 1e3}]]
