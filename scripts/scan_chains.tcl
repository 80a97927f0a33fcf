# Scan chains of a netlist or database ($NETLIST), traced through buffers and inverters

set design $::env(NETLIST)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    suppress_message ORD 2011
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_verilog $design
    link_design channelizer
}
set block [ord::get_db_block]
if {[info exists ::env(VERILOG)]} { write_verilog $::env(VERILOG) }

# Nets reached from a net through buffers and inverters, with their polarity
proc fan_out {net inverted} {
    set found [list [list $net $inverted]]
    set queue $found
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                set target [$output getNet]
                if {![$output isOutputSignal] || $target eq "NULL" || [dict exists $seen $target]} continue
                dict set seen $target 1
                set next [list $target [expr {$inverted ^ ($kind eq "inv")}]]
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

set faults 0
set total 0
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
        puts "chain $chain: scan port missing or unconnected"
        incr faults
        continue
    }

    # Step from flip-flop to flip-flop until scan_out[n] is reached
    set net [$in getNet]
    set inverted 0
    set length 0
    set visited {}
    set result ""
    while {$result eq ""} {
        set next {}
        set ends {}
        foreach item [fan_out $net $inverted] {
            lassign $item reached polarity
            if {$reached eq [$out getNet]} { lappend ends $polarity }
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [list [$iterm getInst] $polarity] }
            }
        }
        if {[llength $next] + [llength $ends] > 1} {
            set result "branches after $length flip-flops"
        } elseif {[llength $ends]} {
            set inverted [lindex $ends 0]
            set result ok
        } elseif {![llength $next]} {
            set result "ends after $length flip-flops without reaching scan_out\[$chain\]"
        } else {
            lassign [lindex $next 0] inst inverted
            if {[dict exists $visited [$inst getName]]} {
                set result "loops back to [$inst getName]"
            } else {
                dict set visited [$inst getName] 1
                dict set chained [$inst getName] 1
                incr length
                set net [[$inst findITerm Q] getNet]
            }
        }
    }
    if {$result ne "ok"} {
        puts "chain $chain: $result"
        incr faults
        continue
    }
    puts "chain $chain length $length inverted $inverted"
    incr total $length
}

# Every scan flip-flop must lie on a chain, except the spares that no
# metal fix has used: their D is still on a tie cell
proc tied {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]] && [tied $inst]} {
        incr spares
    } else {
        incr flops
    }
}
puts "scan flip-flops $flops, in chains $total, unused spare flip-flops $spares"
if {$faults || $total != $flops} {
    error "scan chains: $faults broken, [expr {$flops - $total}] scan flip-flops outside every chain"
}
