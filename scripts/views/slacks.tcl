# Worst slacks of the hand-off netlist, SPEF and SDC in a plain OpenSTA
# session, against sign-off's figures ($MODE, $CORNER, $LIBERTY, $NETLIST,
# $SPEF, $SDC, $REPORT)

set mode $::env(MODE)
set corner $::env(CORNER)
set faults {}

puts "Read: $::env(NETLIST)"
puts "Read: $::env(SPEF)"
puts "Read: $::env(SDC)"
foreach library $::env(LIBERTY) {
    puts "Read: $library"
}
puts "Read: $::env(REPORT) (figures setup_slack_${mode}_${corner}_ns, hold_slack_${mode}_${corner}_ns)"
puts "Not compared: slacks by path group or endpoint, slew, capacitance, fanout, pulse width and other corners"

# Views
if {[catch {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design channelizer
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
} message]} {
    puts "SLACKS FAIL $mode $corner: $message"
    exit 1
}

# Sign-off's 5% derate is in the SDC. Clock reconvergence pessimism is
# removed only in on-chip-variation analysis, which an SDC cannot select.
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns

# Parasitics
# A driver without parasitics is allowed only where its net has no load
# (the tree's dummy loads and unused outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "SLACKS FAIL $mode $corner: cannot read report_parasitic_annotation"
    exit 1
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
        lappend faults "unannotated driver $name is not in the netlist"
        continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter direction==input]]
            + [llength [get_ports -quiet -of_objects $net]] > 0} {
            incr loaded
            lappend faults "driver $name has loads but no parasitics"
        }
    }
}
puts "Parasitics: $unannotated drivers unannotated ($loaded with loads), $partial partially"
if {$partial > 0} { lappend faults "$partial drivers partially annotated" }

# Sign-off's figures
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    set found [regexp -all -inline "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $report]
    if {[llength $found] != 2} {
        puts "SLACKS FAIL $mode $corner: $key appears [expr {[llength $found] / 2}] times in $::env(REPORT)"
        exit 1
    }
    set figure($side) [lindex $found 1]
}

# Slacks
# The tolerance is 2% of sign-off's figure, or 1 ps where that is smaller.
foreach side {setup hold} limit {max min} {
    set slack [worst_slack -$limit]
    set difference [expr {$slack - $figure($side)}]
    set tolerance [expr {max(0.02 * abs($figure($side)), 0.001)}]
    set state [expr {abs($difference) <= $tolerance ? "within" : "OUTSIDE"}]
    puts [format "Slack %-5s %-5s %-16s here %+.6f ns, sign-off %+.6f ns, difference %+.6f ns (tolerance %.6f) %s" \
        $side $mode $corner $slack $figure($side) $difference $tolerance $state]
    if {$state ne "within"} {
        lappend faults [format "%s slack %+.6f ns against sign-off's %+.6f ns" $side $slack $figure($side)]
    }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {[llength $faults]} {
    puts "SLACKS FAIL $mode $corner: [join $faults {; }]"
    exit 1
}
puts "SLACKS PASS $mode $corner"
