source [file join [file dirname [info script]] common.tcl]
load_stage

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Slew, capacitance and fanout repair from placed positions
estimate_parasitics -placement
repair_design
connect_supplies

report_design_area
report_setup
save_stage
