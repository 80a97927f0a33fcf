# Clock insertion and skew, and core utilization, of a database ($DATABASE) with its clock tree

source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(DATABASE)
set block [ord::get_db_block]
set clocks {clk_sample clk_fabric}

# Tree
# Each register and macro must sit behind at least one buffer or inverter
# of its clock's tree. Clock gates are passed through, not counted.
set missing {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend missing "$clock has no port"
        continue
    }
    set queue [list [list [$port getNet] 0]]
    set buffers 0
    set bare 0
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp)} $master -> kind]} {
                if {$kind ne "slgcp"} { incr buffers }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + ($kind ne "slgcp")}]]
                    }
                }
            } else {
                incr sinks
                if {$depth == 0} { incr bare }
            }
        }
    }
    puts "$clock tree: $sinks sinks, $buffers buffers and inverters"
    if {$buffers == 0 || $bare > 0} { lappend missing "$clock has no tree ($bare of $sinks sinks without a buffer)" }
}
if {[llength $missing]} {
    puts "CLOCKS FAIL: [join $missing {; }]"
    exit 1
}

# Timing set-up
# Functional mode, with the tree's own delays
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # Into the folder of this database's checks
    set spef [file join $::env(CHECKS_DIR) check_clocks.spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max

# Registers on port paths
# Clocks, resets and the static test controls are left out, because they
# reach every register.
set skipped {clk_sample clk_fabric rst_sample_n rst_fabric_n scan_en test_mode}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] "^([join $skipped |])\$"]
set port_registers {}
foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}

# Arrivals
# A register's arrival is the midpoint of its early and late latency, so
# that the 5% derates cancel.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match sg13g2_slgcp* [get_name [$instance cell]]]} continue
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            if {$side eq "min"} {
                dict set early $corner,$clock [$path arrival]
            } else {
                dict set late $corner,$clock [$path arrival]
            }
        }
        $paths finish
    }
    set on_port [dict exists $port_registers [get_full_name $instance]]
    dict for {key time} $early {
        if {![dict exists $late $key]} continue
        set arrival [expr {1e9 * ($time + [dict get $late $key]) / 2}]
        dict lappend arrivals $key,all $arrival
        if {$on_port} { dict lappend arrivals $key,port $arrival }
    }
}

# Figures
puts "Parasitics $parasitics"
puts [format "%-11s %-5s %-15s %6s %7s %7s %7s %7s" clock corner registers count min mean max skew]
set worst_skew 0.0
set worst_place ""
set deepest 0.0
foreach corner {slow fast} {
    foreach clock $clocks {
        foreach group {all port} {
            set key $corner,$clock,$group
            if {![dict exists $arrivals $key]} {
                puts "CLOCKS FAIL: no propagated arrival for $clock at $corner ($group registers)"
                exit 1
            }
            set times [dict get $arrivals $key]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set skew [expr {$high - $low}]
            puts [format "%-11s %-5s %-15s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner \
                [expr {$group eq "all" ? "all" : "on port paths"}] [llength $times] $low $mean $high $skew]
            if {$group eq "port" && $skew > $worst_skew} {
                set worst_skew $skew
                set worst_place "$clock $corner"
            }
            if {$high > $deepest} { set deepest $high }
        }
    }
}

# Utilization
# Cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%%: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
    $utilization $cell_area $macro_area $core_area]

puts [format "CLOCKS PASS: port-register skew at most %.3f ns (%s), insertion at most %.3f ns, utilization %.1f%%" \
    $worst_skew $worst_place $deepest $utilization]
