source [file join [file dirname [info script]] common.tcl]
load_stage

# Scan flip-flops
# This runs before the power grid, because scan_replace crashes on this kit
# once the grid exists. The chains are stitched by location after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
puts "Scan flip-flops: $scan, plain flip-flops left: [llength $plain]"
if {[llength $plain]} {
    error "flip-flops without a scan twin: [lrange $plain 0 9]"
}

report_design_area
save_stage
