# A stitched database whose chain ends on a synchronizer's first stage

source [file join [file dirname [info script]] .. .. scripts chain_walk.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

# First stage of the remap FIFO's stop request, and its follower in the chain
set first [$block findInst {u_remap_crossing.u_sync_stop_request.stage_first$_DFF_P_}]
if {$first eq "NULL"} { error "no first stage u_remap_crossing.u_sync_stop_request.stage_first" }
set output [[$first findITerm Q] getNet]
set follower ""
foreach iterm [lindex [chain_loads $output] 0] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set follower $iterm }
}
if {$follower eq ""} { error "[$first getName] is not followed in a chain" }
if {[$follower getNet] ne $output} { error "a buffer lies between [$first getName] and its follower" }

# Down the chain to its scan_out
set net $output
set port ""
for {set step 0} {$step < 100000 && $port eq "" && $net ne ""} {incr step} {
    lassign [chain_loads $net] pins ports
    foreach name $ports {
        if {[string match scan_out* $name]} { set port [$block findBTerm $name] }
    }
    set net ""
    foreach iterm $pins {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set net [[[$iterm getInst] findITerm Q] getNet] }
    }
}
if {$port eq ""} { error "no scan_out after [$first getName]" }

# The first stage ends the chain, and the flip-flops after it are cut off
$port disconnect
$port connect $output
$follower disconnect
puts "[$first getName] now ends the chain of [$port getName]"
write_db $::env(BAD_DATABASE)
