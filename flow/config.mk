# Flow settings for the channelizer block, read by OpenROAD-flow-scripts for
# synthesis and exported to our own OpenROAD stages by the top Makefile.

export DESIGN_NAME = channelizer
export PLATFORM    = ihp-sg13g2

# VERILOG_FILES and VERILOG_INCLUDE_DIRS come from design.json through the Makefile
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc

# Kit views
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The platform folder has no Liberty for the two-port macro, so every view
# of it is taken from the kit's SRAM library.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis maps against the slow corner, where the 7.35 ns clock closes
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The RTL uses SystemVerilog that Yosys's own reader lacks (unpacked array
# parameters in the table package), so slang reads it.
export SYNTH_HDL_FRONTEND = slang

# The flow SDC sources the functional one, so the period is given here rather
# than found by the platform's scan of SDC_FILE.
export ABC_CLOCK_PERIOD_IN_PS = 7350

# ABC's area script, which also maps for delay, gives faster logic on this
# kit than its speed script.
export ABC_AREA = 1

# ABC's buffers are removed before placement (01_floorplan) and the resizer
# buffers from placed positions instead.
export REMOVE_ABC_BUFFERS = 1

# Yosys's generic ABC pass is skipped, so that the logic is mapped once, by
# the flow's ABC call against the kit's cells.
export SYNTH_ARGS = -noabc

# Cells that no stage may choose. Flip-flops have Q only, so that each has
# the scan twin sdfrbpq. The clock gates are the RTL's own sg13g2_slgcp_1.
export FLOW_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold

# Synthesis also leaves out the scan flip-flops, which 02_scan_replace brings in
export DONT_USE_CELLS += $(FLOW_DONT_USE) sg13g2_sdfbbp_1 \
                         sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                         sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# Frame-phase and bin-index copies are kept apart in the RTL; flat synthesis
# keeps the register names that the constraints and checks look for.
export SYNTH_HIERARCHICAL = 0

# Placement and repair results depend on the thread count, so it is fixed
export NUM_CORES = 4

# Floorplan (01_floorplan)
# Standard cells, counted at their scan size, plus the six macros fill this
# share of the core. The die is a 1.5:1 rectangle, long side east-west.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.5
# The core that the first synthesis sized for 53% (release 1.0 to 1.3),
# kept as it is so that the outline, pins and macros do not move
export CORE_WIDTH  = 1988.64
export CORE_HEIGHT = 1319.22

# Two rows and sixteen sites between die and core, so that the core keeps
# the track grid
export CORE_MARGIN_X = 7.68
export CORE_MARGIN_Y = 7.56

# The interface channel between the stacked history macros
export HISTORY_CHANNEL = 100

# Rows are cut this far around every macro, so that its pins stay reachable
export MACRO_HALO = 10

# A buffer that alone drives a macro input may lie this far (um) from the
# pin; farther ones are moved beside it (detailed placement and ECO)
export MACRO_PIN_REACH = 60

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid (03_power_grid)
# TopMetal1 stripes are the block's supply pins. Their pitch is nominal and
# is stretched to fit the core.
export GRID_TOP_WIDTH = 4.0
export GRID_TOP_PITCH = 75.6

# Metal5 straps over the macros. At this pitch each macro's VDD part (47 um
# tall) gets three VDD straps and its VDDARRAY part (84 um) five.
export GRID_STRAP_WIDTH = 3.0
export GRID_STRAP_PITCH = 15.0

# Spare cells (05_spares)
# Islands of spare gates on a grid of this pitch (um) over the core, so
# that no point of the rows lies farther than SPARE_REACH (um) from one
export SPARE_PITCH = 200
export SPARE_REACH = 150
SPARE_SETTINGS := SPARE_PITCH SPARE_REACH

# Placement (06_global_place, 07_detail_place)
# The fanout limit of 8 is the kit Liberty's default_max_fanout. The SDC
# states it again (set_max_fanout), so that repair_design holds every net,
# scan_en and the resets included, to the figure that sign-off checks.
export PLACE_DENSITY = 0.62
