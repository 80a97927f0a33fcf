# Spare list of the ECO database, each cell marked free or used
# A spare is free while every input is on a tie cell and no output drives a
# load; the release's list gave every spare as free.

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal] && ![tie_driven $net]} { return 1 }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

set names {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend names [$inst getName] }
}

set out [open $::env(SPARES) w]
puts $out [format "%-28s %-22s %10s %10s %6s %s" instance cell x y orient state]
set count 0
foreach name [lsort $names] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set state free
    if {[used $inst]} {
        set state used
        incr count
    }
    puts $out [format "%-28s %-22s %10.2f %10.2f %6s %s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient] $state]
}
close $out
puts "spares: [llength $names], used $count"
