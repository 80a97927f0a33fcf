# Set-up shared by every stage

set_thread_count $::env(NUM_CORES)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

# A constraint that matches nothing only warns in OpenSTA, so every warning
# while the SDC is read stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc load_stage {} {
    read_libraries
    read_db $::env(INPUT)
    read_constraints
    apply_settings
}

# Spread of the kit's nominal wire capacitance at each corner, as sign-off
# extracts it
set capacitance_scale {slow 1.12 fast 0.88}

# The platform's layer and wire RC is nominal and the same for both corners,
# so it is set again for each corner with the capacitance scaled as
# extraction scales it. With one set, global route read fast-corner hold at
# the SRAM inputs up to 0.035 ns better than it did per corner.
proc apply_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach {corner scale} $::capacitance_scale {
        foreach line $lines {
            set index [lsearch -exact $line -capacitance]
            if {$index < 0} continue
            incr index
            lset line $index [expr {[lindex $line $index] * $scale}]
            {*}$line -corner $corner
        }
    }
    set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

# Supply pins of cells, macros and any cell added later
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

proc save_stage {} {
    set path $::env(FLOW_DIR)/$::env(STAGE).odb
    write_db $path.tmp
    file rename -force $path.tmp $path
}

proc report_file {name} {
    return $::env(FLOW_DIR)/reports/$::env(STAGE)_$name.rpt
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The six SRAMs by their place in the hierarchy. Flattening may join the
# levels with '.' or '/' and escape the brackets, so names are compared
# after both are undone.
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
        set name [string map {\\ "" . /} [$inst getName]]
        if {[regexp {u_tap_history/g_tap\[([0-9]+)\]/u_sram/u_macro$} $name -> tap]} {
            dict set found history$tap $inst
        } elseif {[regexp {u_fragment_queue/u_(even|odd)_sram/u_macro$} $name -> half]} {
            dict set found queue_$half $inst
        } else {
            error "SRAM [$inst getName] is neither a tap history nor a fragment queue macro"
        }
    }
    foreach role {history0 history1 history2 history3 queue_even queue_odd} {
        if {![dict exists $found $role]} { error "no SRAM found for $role" }
    }
    return $found
}

# Worst setup slack of each path group at the slow corner, with its ends
proc report_setup {} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set check [expr {[$path is_path_delay] ? "max_delay" : [$path check_role]}]
        puts [format "Slack %-10s %-9s %7.3f ns  %s -> %s" $clock $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_tns -max
}
