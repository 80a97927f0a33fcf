# Parasitics of the routed database, one SPEF per corner

# The kit's extraction rules are nominal, so the capacitance is scaled by
# its spread (1.12 at slow, 0.88 at fast), as sign-off does. Via
# resistance comes from setRC.tcl.
proc extract_corners {stem} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::capacitance_scale {
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
    file delete $stem.spef
}
