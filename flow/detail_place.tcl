source [file join [file dirname [info script]] common.tcl]
load_stage

# SRAM read capture
# Read data leaves a macro 5.3 ns after its clock at the slow corner, and
# each B_DOUT pin drives one capture register. The global placer put some of
# these registers up to 700 um from their pins, where the wire alone broke
# the pin's 64 fF limit. Each such register is moved to just outside the
# macro's halo, beside its pin, before legalizing.
#
# Global placement's repair had already buffered fourteen of these nets, so
# their register lay behind one or two wire buffers and stayed 600 um away.
# The ECO then put a buf_1 ahead of one such buf_4, and that read path
# closed 0.115 ns from its limit. So the capture register is also found
# behind a chain of buffers that each drive only the next: the buffers are
# removed, the register is connected to the pin's net and moved like the
# others. The long wire then lies after the register, in a full cycle.
proc single_load {net} {
    if {[llength [$net getBTerms]] != 0} { return "" }
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set moved 0
set unbuffered 0
set clearance [dbu [expr {$::env(MACRO_HALO) + 1.0}]]
set core [[ord::get_db_block] getCoreArea]
foreach {role macro} [find_macros] {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set load [single_load $net]
        set buffers {}
        while {$load ne "" && [regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
            set buffer [$load getInst]
            set output ""
            foreach term [$buffer getITerms] {
                if {[$term isOutputSignal]} { set output [$term getNet] }
            }
            if {$output eq "" || $output eq "NULL"} { set load ""; break }
            lappend buffers $buffer
            set load [single_load $output]
        }
        if {$load eq ""} continue
        set register [$load getInst]
        if {![[$register getMaster] isSequential]} continue
        if {[llength $buffers] > 0} {
            set inner {}
            foreach buffer $buffers {
                foreach term [$buffer getITerms] {
                    if {[$term isOutputSignal]} { lappend inner [$term getNet] }
                }
            }
            $load disconnect
            foreach buffer $buffers { odb::dbInst_destroy $buffer }
            foreach old $inner { odb::dbNet_destroy $old }
            $load connect $net
            incr unbuffered [llength $buffers]
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
        if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
            set y [expr {[$outline yMin] - $clearance - [[$register getMaster] getHeight]}]
        } else {
            set y [expr {[$outline yMax] + $clearance}]
        }
        if {$y < [$core yMin] || $y > [$core yMax]} {
            error "[$macro getName]: its read data pins face the core's edge"
        }
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
    }
}
puts "SRAM read capture: $moved registers moved beside their pins, $unbuffered wire buffers ahead of them removed"

# SRAM write side
# Placement's repair buffers a net at its branch point, so a write-data bit
# that feeds both fragment-queue macros left a buf_1 240 um from the odd
# macro's pin, and that wire put the pin at 0.594 ns against its 0.595 ns
# limit. A buffer whose only load is a macro input is moved beside the pin
# when it lies farther than MACRO_PIN_REACH from it, so the long wire sits
# ahead of the buffer.
set reach [dbu $::env(MACRO_PIN_REACH)]
set buffers 0
foreach {role macro} [find_macros] {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} continue
        set driver [lindex $terms [expr {[lindex $terms 0] eq $iterm}]]
        set buffer [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
        if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
            set y [expr {[$outline yMin] - $clearance - [[$buffer getMaster] getHeight]}]
        } else {
            set y [expr {[$outline yMax] + $clearance}]
        }
        set box [$buffer getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach} continue
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffers
    }
}
puts "SRAM write side: $buffers buffers moved beside their pins"

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set paths [report_file timing]
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $paths
report_setup
report_design_area

# Static drop at the slow corner, from the timer's default activity. The
# limit is 3% of the supply on each rail.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file [report_file $net]
}
save_stage
