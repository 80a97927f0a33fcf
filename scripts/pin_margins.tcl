# Pins near their slew and capacitance limits at one corner ($CORNER: slow,
# typ or fast), on the final database with sign-off's parasitics

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $::env(CORNER)] cells macro
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_NAME)_$macro.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

# Design-wide floors below every Liberty limit, so that each pin above the
# floor is listed; pin_margins.py divides by the pin's own limit
set_max_transition 0.2 [current_design]
set_max_capacitance 0.04 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 4

set out [open $::env(MASTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
