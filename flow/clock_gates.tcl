source [file join [file dirname [info script]] common.tcl]
load_stage

# Clock gates
# The RTL instantiates sg13g2_slgcp_1 through its clock_gate wrapper, and
# synthesis infers none. Each gate must take a clock, an enable and a test
# enable from scan_en or test_mode, and drive registers.
proc driving_ports {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set ports {}
    foreach term [$net getBTerms] {
        lappend ports [$term getName]
    }
    if {$depth == 0} { return $ports }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend ports {*}[driving_ports $input [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $ports]
}

set block [ord::get_db_block]
set faults {}
set gates 0
set report [open [report_file clock_gates] w]
puts $report [format "%-40s %-12s %6s  %s" gate clock registers "test enable from"]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_lgcp_1"} {
        lappend faults "[$inst getName] is an inferred clock gate"
        continue
    }
    if {$master ne "sg13g2_slgcp_1"} continue
    incr gates
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
    set test [driving_ports [$inst findITerm SCE] 3]
    set registers 0
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        foreach sink [$gclk getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} { incr registers }
        }
    }
    puts $report [format "%-40s %-12s %6d  %s" $name [join $clocks ,] $registers [join $test ,]]
    if {![llength $clocks]} { lappend faults "$name has no clock" }
    if {[[$inst findITerm GATE] getNet] eq "NULL"} { lappend faults "$name has no enable" }
    if {![llength [lsearch -all -inline -regexp $test {^(scan_en|test_mode)$}]]} {
        lappend faults "$name takes its test enable from neither scan_en nor test_mode"
    }
    if {$registers == 0} { lappend faults "$name drives no register" }
}
close $report
puts "Clock gates: $gates"

if {[llength $faults]} {
    error "clock gates: [join $faults {; }]"
}

# Global placement leaves each gate beside its enable logic, up to 400 um
# from its registers. The tree builder then moves the gate to the root of
# its gated branch, among those registers, so the gates need no placement
# of their own.
save_stage
