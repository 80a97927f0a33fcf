# Netlist ($NETLIST) of a database ($DATABASE), without fill and decap cells
source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(DATABASE)
write_verilog -remove_cells [lmap cell [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] { get_name $cell }] $::env(NETLIST)
