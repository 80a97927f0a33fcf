# Scan chain walking, shared by the floorplan check and its test

# Walk forward from a net through buffers and delay cells, which repair can
# put on a chain, to the pins and ports that it reaches
proc chain_loads {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] { lappend ports [$term getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# A synchronizer's first stage, by the rule that scan stitching uses: a
# stage_first register that drives the D pin of one register of another name
proc synchronizer_first {inst} {
    if {![string match *stage_first* [$inst getName]]} { return 0 }
    set registers 0
    foreach pin [lindex [chain_loads [[$inst findITerm Q] getNet]] 0] {
        set load [$pin getInst]
        if {[[$pin getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL" &&
            ![string match *stage_first* [$load getName]]} { incr registers }
    }
    return [expr {$registers == 1}]
}
