# Unit of every instance of a database ($DATABASE) into $UNITS, for
# scripts/power_breakdown.py

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Registers, gates and named cells carry their unit in their name. Synthesis
# names most logic cells by number only, and repair and tree cells by their
# job, so those take the unit that most of their loads have, pass by pass.
set unit [dict create]
set open {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> prefix]} {
        dict set unit $inst $prefix
    } elseif {[[$inst getMaster] isFiller]} {
        dict set unit $inst none
    } else {
        lappend open $inst
    }
}

for {set pass 0} {$pass < 64 && [llength $open]} {incr pass} {
    set still {}
    foreach inst $open {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {$other ne $inst && [dict exists $unit $other]} {
                    dict incr votes [dict get $unit $other]
                }
            }
        }
        if {[dict size $votes]} {
            dict set unit $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend still $inst
        }
    }
    if {[llength $still] == [llength $open]} break
    set open $still
}
foreach inst $open { dict set unit $inst top }

set channel [open $::env(UNITS) w]
puts $channel "instance\tunit"
dict for {inst name} $unit {
    puts $channel "[$inst getName]\t$name"
}
close $channel
puts "Units: [dict size $unit] instances, [llength $open] without a unit in their loads"
