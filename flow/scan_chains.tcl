source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]

# Registers by clock
# The clock nets are followed from each port through clock gates and any
# buffer, so a register behind a gate joins its root clock.
proc clock_sinks {port} {
    set sinks {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} {
                continue
            } elseif {[$inst findITerm SCD] ne "NULL"} {
                lappend sinks $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

set domains {clk_sample {0 1 2 3 4 5} clk_fabric {6 7}}
set stitched 0
# Registers are ordered by name, not by their odb handles, whose text holds
# a memory address. Sorting by x later keeps this order among equal x, so
# handle order made the chains differ from run to run.
foreach {clock chains} $domains {
    set names [lsort -unique [lmap inst [clock_sinks $clock] { $inst getName }]]
    set registers($clock) [lmap name $names { $block findInst $name }]
    incr stitched [llength $registers($clock)]
}
# Spare flip-flops are clocked but join no chain: their scan pins stay tied
# for a metal-only fix.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} {
    error "scan: [expr {$scan_flops - $stitched}] of $scan_flops scan flip-flops reached by neither clock"
}

# Synchronizer first stages
# A first stage is followed in its chain by its own second stage, so that
# it feeds nothing but that register and never ends a chain. The filter
# has a pipeline called stage_first too, which these rules leave out: a
# first stage drives exactly one load, the D pin of a register of another
# name.
set follower {}
foreach inst [$block getInsts] {
    if {![string match *stage_first* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set output [$inst findITerm Q]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL" &&
        ![string match *stage_first* [$next getName]]} {
        dict set follower [$inst getName] $next
    }
}
puts "Scan: [dict size $follower] synchronizers kept in order"

# Chain order
# Each domain is cut into vertical strips of equal register count, one
# strip a chain, and each strip is walked in a serpentine from north to
# south in bands of this height.
set band [dbu 20]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set direction -increasing
    foreach row [lsort -unique -integer [lmap item $keyed { lindex $item 0 }]] {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        foreach item [lsort $direction -integer -index 1 $members] {
            lappend ordered [lindex $item 2]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

set seconds [dict values $follower]
foreach {clock chains} $domains {
    set free {}
    foreach inst $registers($clock) {
        if {$inst ni $seconds} { lappend free [list [lindex [$inst getLocation] 0] $inst] }
    }
    set free [lmap item [lsort -integer -index 0 $free] { lindex $item 1 }]

    # Strip ends, counting each second stage with its first
    set count [llength $chains]
    set total [llength $registers($clock)]
    set ends {}
    set taken 0
    set index 0
    foreach inst $free {
        incr index
        incr taken [expr {[dict exists $follower [$inst getName]] ? 2 : 1}]
        if {$taken >= ([llength $ends] + 1) * $total / double($count)} { lappend ends $index }
    }
    set start 0
    foreach chain $chains end $ends {
        set order {}
        foreach inst [serpentine [lrange $free $start [expr {$end - 1}]] $band] {
            lappend order $inst
            if {[dict exists $follower [$inst getName]]} { lappend order [dict get $follower [$inst getName]] }
        }
        # A register that already drives a port cannot also drive scan_out,
        # so the nearest plain register is moved to the end instead.
        set index [expr {[llength $order] - 1}]
        while {1} {
            set inst [lindex $order $index]
            if {![llength [[[$inst findITerm Q] getNet] getBTerms]] &&
                ![dict exists $follower [$inst getName]] && $inst ni $seconds} break
            incr index -1
        }
        set order [concat [lreplace $order $index $index] [list $inst]]
        set members($chain) $order
        set start $end
    }
}

# Stitching
# scan_out is tied low in the RTL. The tie cell goes, and the port moves
# to the last register's output, where buffer_ports below isolates it.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [report_file chains] w]
puts $report [format "%-6s %-11s %7s  %s" chain clock length "last register"]
foreach {clock chains} $domains {
    foreach chain $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members($chain) {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [[$inst findITerm Q] getNet]
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        $port connect $previous
        odb::dbNet_destroy $tied

        set last [lindex $members($chain) end]
        puts $report [format "%-6d %-11s %7d  %s" $chain $clock [llength $members($chain)] [$last getName]]
        puts [format "Scan: chain %d on %s, %d registers" $chain $clock [llength $members($chain)]]
    }
}
close $report

# Port buffers
# Every port that switches gets a buffer of its own, scan ports included.
buffer_ports -inputs -outputs
connect_supplies

# Repair and legalize
# scan_en now reaches every scan flip-flop, so it is buffered to the
# fanout limit along with the new scan nets.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies

report_design_area
report_setup
save_stage
