source [file join [file dirname [info script]] common.tcl]
load_stage

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set paths [report_file timing]
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $paths
report_setup
report_design_area

# Static drop at the slow corner, from the timer's default activity. The
# limit is 3% of the supply on each rail.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file [report_file $net]
}
save_stage
