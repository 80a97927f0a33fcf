source [file join [file dirname [info script]] common.tcl]
load_stage

# Trees for clk_sample and clk_fabric
# The kit's fanout limit of 8 holds on clock nets as well, so leaves are
# clustered in eights and the trunk is buffered every CTS_BUF_DISTANCE.
# Non-default rules stay off, because repair_timing on a tree built with
# them can stop with ODB-0445. The builder's dummy loads are left out: they
# balance branch loads with about 590 cells (3.6 pF) that switch in every
# cycle, 1.5 mW, and the registers' arrivals spread only 0.05 ns more
# without them.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_buffer $::env(CTS_SINK_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none -dont_use_dummy_load

# Tree repairs
# The tree builder left two kinds of clock nets that sign-off failed on the
# routed block: a gated clock's root that drove 16 branches (fanout limit 8),
# and a trunk buffer that drove two registers 230 um away, whose clock slew
# was 216 ps at typical (limit 150). Register, gate and macro clock pins
# that far from their driver get a buffer of their own beside them, and a
# net with more than 8 loads is split into groups of at most 8, each behind
# a buffer at its centre. Timing repair follows.
set far_limit [dbu $::env(CLOCK_SINK_REACH)]
set group_span [dbu $::env(CTS_CLUSTER_DIAMETER)]
set ::clock_fix_count 0

# Where a pin is: a macro's clock pin lies far from the macro's origin
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {a b} {
    lassign [pin_centre $a] ax ay
    lassign [pin_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_buffer {net iterms} {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
        lassign [pin_centre $iterm] px py
        incr x $px
        incr y $py
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $iterms]
    set name clkfix_[incr ::clock_fix_count]
    insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $pins \
        -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
        -buffer_name $name -net_name ${name}_net
}

# Loads in groups of at most $size, each within $span of its first member
proc clock_groups {iterms size span} {
    set groups {}
    while {[llength $iterms]} {
        set first [lindex $iterms 0]
        set group {}
        set rest {}
        foreach iterm $iterms {
            set distance [pin_distance $iterm $first]
            if {[llength $group] < $size && $distance <= $span} { lappend group $iterm } else { lappend rest $iterm }
        }
        lappend groups $group
        set iterms $rest
    }
    return $groups
}

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    set far {}
    set near {}
    foreach iterm $loads {
        set distance [pin_distance $iterm $driver]
        set tree [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]
        if {$distance > $far_limit && !$tree} { lappend far $iterm } else { lappend near $iterm }
    }
    set groups {}
    if {[llength $far]} { set groups [clock_groups $far 8 $group_span] }
    if {[llength $near] + [llength $groups] > 8} {
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}
        }}} $near]
        set parts [expr {([llength $sorted] + 7) / 8}]
        set size [expr {([llength $sorted] + $parts - 1) / $parts}]
        for {set i 0} {$i < [llength $sorted]} {incr i $size} {
            lappend groups [lrange $sorted $i [expr {$i + $size - 1}]]
        }
    }
    foreach group $groups {
        puts "Clock net [$net getName]: buffer for [llength $group] of [llength $loads] loads"
        clock_buffer $net $group
    }
}
puts "Tree repairs: $::clock_fix_count clock buffers inserted"
detailed_placement
connect_supplies

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set clock_report [report_file clocks]
report_clock_skew -setup -scenes slow > $clock_report
report_clock_skew -hold -scenes fast >> $clock_report
report_clock_latency -scenes slow >> $clock_report
report_setup

# Timing repair
# Setup is repaired with a margin, because global-route parasitics read
# slower than these placement estimates and repair there is slow. The hold
# margin covers the step from estimates to extracted parasitics.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
connect_supplies

# Timing after repair
estimate_parasitics -placement
report_setup
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]

# SRAM read paths
# Read data comes 5.3 ns after the macro clock at the slow corner and goes
# straight to a capture register beside the pin, so these paths show how
# the macro clock lines up with those registers.
set paths [report_file sram_read]
set output [open $paths w]
close $output
foreach {role inst} [find_macros] {
    set name [$inst getName]
    report_checks -corner slow -path_delay max -through [get_pins $name/*DOUT*] \
        -format full_clock_expanded >> $paths
}
report_design_area
save_stage
