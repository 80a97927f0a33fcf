source [file join [file dirname [info script]] common.tcl]
load_stage

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under every row, joined by stacked vias to TopMetal1 stripes,
# which are the block's supply pins. TopMetal2 is left to the chip.
# The outer stripes sit one stripe width inside the core edges, and the
# pitch is stretched from its nominal value to fit. A rail end beyond the
# outer stripe of its net is fed from one side only, and this keeps it to
# about half a pitch.
set core [[ord::get_db_block] getCoreArea]
set core_width [um [$core dx]]
set edge $::env(GRID_TOP_WIDTH)
set pairs [expr {round($core_width / $::env(GRID_TOP_PITCH))}]
set pitch [expr {floor(100 * ($core_width - 2 * $edge) / ($pairs - 0.5)) / 100.0}]
puts [format "Grid: %d TopMetal1 stripe pairs at %.2f um" $pairs $pitch]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) \
    -pitch $pitch -offset $edge -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# The SRAM supplies are Metal4 bars across the macro: VDD! and VSS! near the
# pins, VDDARRAY! and VSS! beyond. Metal5 straps east-west at this pitch
# cross both parts of every macro and join the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_STRAP_WIDTH) \
    -pitch $::env(GRID_STRAP_PITCH) -offset [expr {$::env(GRID_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The cells are not placed yet, so only the grid and the macros are checked
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage
