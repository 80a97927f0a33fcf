# Timing of the ECO 1 paths in one mode, on the extracted ECO database

set repository [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(ECO_MODE)
set constraints $repository/constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints $::env(CONSTRAINTS_DIR) }
set ::env(SDC_FILE) $constraints/$mode.sdc
source $repository/flow/common.tcl
set ::clock_tree_built 1

read_libraries
read_db $::env(ECO_DATABASE)
read_constraints

# The repository's func.sdc lacks the ECO's exception, which make adds to
# its own copy
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
if {$mode eq "func" && ![string match *eco1.sdc* $text]} {
    puts "ECO1 func: eco1.sdc read after $::env(SDC_FILE)"
    read_sdc $repository/eco/eco1.sdc
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

set island $::env(ECO_ISLAND)
set flop [get_cells ${island}_flop]

proc report_path {label delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
    if {![llength $paths]} {
        puts [format "ECO1 %-5s %-34s %-4s %-4s no path" $::mode $label $delay $corner]
        return
    }
    set path [lindex $paths 0]
    puts [format "ECO1 %-5s %-34s %-4s %-4s %7.3f ns  %s -> %s" $::mode $label $delay $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

if {$mode in {func capture}} {
    foreach {delay corner} {max slow min fast} {
        report_path "into ${island}_flop/D" $delay $corner -to [get_pins ${island}_flop/D]
        report_path "from ${island}_flop" $delay $corner -from $flop
        report_path "through fifo_open" $delay $corner -through [get_nets fifo_open]
        report_path "into ${island}_flop/RESET_B" $delay $corner -to [get_pins ${island}_flop/RESET_B]
    }
    report_checks -path_delay max -corner slow -to [get_pins ${island}_flop/D] -format full_clock_expanded
    report_checks -path_delay min -corner fast -through [get_nets fifo_open]
    report_checks -path_delay max -corner slow -to [get_pins ${island}_flop/RESET_B] -format full_clock_expanded
}

# Reset assertion through the flop
# With the preset and clear arcs on, the reset reaches the fabric registers
# through RESET_B and Q, and must settle well inside one clk_fabric period.
# This OpenSTA reads sta_preset_clear_arcs_enabled. The port has no input
# delay in func, so it gets zero on clk_sample for this report alone.
if {$mode eq "func"} {
    set sta_preset_clear_arcs_enabled 1
    set_input_delay 0.0 -clock clk_sample [get_ports rst_sample_n]
    set paths [find_timing_paths -path_delay max -corner slow -from [get_ports rst_sample_n] \
        -through [get_pins ${island}_flop/RESET_B] -through [get_pins ${island}_flop/Q] \
        -group_path_count 100 -endpoint_path_count 1]
    foreach path $paths {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "ECO1 func  assertion to %-52s arrival %6.3f ns, slack %7.3f ns" \
            [get_full_name [get_property $path endpoint]] $arrival [get_property $path slack]]
    }
    if {![llength $paths]} { puts "ECO1 func  assertion: no path" }
    report_checks -path_delay max -corner slow -from [get_ports rst_sample_n] \
        -through [get_pins ${island}_flop/RESET_B] -through [get_pins ${island}_flop/Q] -format full
} elseif {$mode eq "shift"} {
    set fifo_register [get_cells $::env(ECO_FIFO_REGISTER)]
    set scan_load [get_pins $::env(ECO_SCAN_LOAD)/SCD]
    foreach {delay corner} {min fast min slow max slow} {
        report_path "fifo_ready to ${island}_flop/SCD" $delay $corner -from $fifo_register \
            -to [get_pins ${island}_flop/SCD]
        report_path "${island}_flop to next SCD" $delay $corner -from $flop -to $scan_load
    }
    report_checks -path_delay min -corner fast -from $fifo_register -to [get_pins ${island}_flop/SCD] \
        -format full_clock_expanded
    report_checks -path_delay min -corner fast -from $flop -to $scan_load -format full_clock_expanded
}
