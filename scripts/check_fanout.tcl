# Loads of every frame_phase* and bin_index* register in a database ($DATABASE)

source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(DATABASE)

set limit 16
if {[info exists ::env(FANOUT_LIMIT)]} { set limit $::env(FANOUT_LIMIT) }

# Cell inputs reached from a net, counted through buffers and inverters.
# Scan inputs count like any other input.
proc loads {net} {
    set count 0
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                incr count
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen $next]} continue
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    return $count
}

# Copies by the last level of their flattened name
set copies 0
set worst -1
set worst_name ""
set over {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set leaf [lindex [split [string map {\\ ""} [$inst getName]] ./] end]
    if {![regexp {^(frame_phase|bin_index)} $leaf]} continue
    incr copies
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr count [loads [$iterm getNet]] }
    }
    if {$count > $worst} {
        set worst $count
        set worst_name [$inst getName]
    }
    if {$count > $limit} { lappend over "[$inst getName] ($count)" }
}

if {$copies == 0} {
    puts "FANOUT FAIL: no frame_phase or bin_index register in $::env(DATABASE)"
    exit 1
}
foreach item [lrange $over 0 19] { puts "over the limit: $item" }
if {[llength $over]} {
    puts "FANOUT FAIL: [llength $over] of $copies copies drive more than $limit loads, worst $worst_name with $worst"
    exit 1
}
puts "FANOUT PASS: $copies copies, worst $worst_name with $worst loads (limit $limit)"
