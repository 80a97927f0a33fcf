source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage

# Routing resources
# Metal2 is kept light because crowding it slows detailed routing most.
# Nothing routes above Metal5, where the supply straps and TopMetal1 are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The router stops with an error when overflow remains. The congested
# routes are then saved for the report and the picture.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file [report_file congestion]} message]} {
    write_db $::env(FLOW_DIR)/$::env(STAGE)_congested.odb
    error "global route: $message"
}

# Timing from the global routes
estimate_parasitics -global_routing
report_setup
report_worst_slack -min

# Repair on routed estimates
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair]

# Antennas
# Diodes go in now, while the rows still have room, and the nets they
# touch are routed again. The repair runs on one thread: on several, the
# router numbered the new diodes' pin access in the order its threads
# finished, and two builds differed in this database.
set_thread_count 1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
set_thread_count $::env(NUM_CORES)
check_placement -verbose
check_antennas -report_file [report_file antennas]
connect_supplies

# Timing and congestion at the end of the stage
estimate_parasitics -global_routing
report_setup
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_design_area
save_stage
