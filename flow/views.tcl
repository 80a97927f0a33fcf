# Timing model or constraints of the final database, one corner and one
# mode per session ($CORNER, $MODE, $VIEW)

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_CORES)

# Only this corner's Liberty is read. With both loaded, the fast model
# took the slow clock-to-output.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $handoff/channelizer_$corner.spef

# Constraints
# For the model, set_driving_cell and set_load are skipped, because
# write_timing_model would count the clock port's driver into every arc,
# and in OpenROAD it counted the 20 fF output load twice (0.09 ns of
# clock-to-output at the slow corner).
set ::clock_tree_built 1
if {$::env(VIEW) eq "liberty"} {
    rename set_driving_cell driving_cell_skipped
    proc set_driving_cell {args} {}
    rename set_load load_skipped
    proc set_load {args} {}
}
read_sdc $::env(CONSTRAINTS_DIR)/$::env(MODE).sdc

if {$::env(VIEW) eq "liberty"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name channelizer_$corner -cell_name channelizer \
        $handoff/channelizer_$corner.lib
} else {
    write_sdc -no_timestamp $handoff/channelizer_$::env(MODE)_$corner.sdc
}
