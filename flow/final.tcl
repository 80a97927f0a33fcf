source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
load_stage

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
connect_supplies

# Database and DEF for the GDS
save_stage
write_def $::env(FLOW_DIR)/$::env(STAGE).def

# Netlist, without fill and other cells that have no function
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/channelizer.v

# Parasitics, one file per corner
extract_corners $handoff/channelizer

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff/channelizer.lef

# Spare cells for a metal-only fix, with their places in the block's
# coordinates (um, lower left of the cell)
set spares [open $handoff/channelizer_spares.txt w]
puts $spares [format "%-28s %-22s %10s %10s %6s" instance cell x y orient]
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend names [$inst getName] }
}
foreach name [lsort $names] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $spares [format "%-28s %-22s %10.2f %10.2f %6s" [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y] [$inst getOrient]]
}
close $spares

# Final figures
report_setup
report_worst_slack -min
report_tns -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
