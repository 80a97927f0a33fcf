# Stages from scan stitching to GDS and the hand-off views, included at the
# end of the Makefile

HANDOFF := $(BUILD)/handoff
export HANDOFF_DIR := $(CURDIR)/$(HANDOFF)

# These stages run on more threads than the ones before them
BACKEND_CORES := 8

# Clock tree (09_clock_tree)
# The kit's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# Buffers are sized for their loads. Left to itself, the builder used
# sg13g2_buf_16 for every buffer, and the tree took a quarter of the
# block's power. A leaf drives at most eight clock pins over a 50 um
# cluster, about 35 fF, which buf_4 drives with a 55 ps slew at typical.
# Between trunk buffers lie at most 200 um of wire on each branch, so the
# root and every trunk buffer drive under 80 fF, which buf_8 drives with
# 55 ps at typical and 85 ps at the slow corner. At 200 um rather than 100
# the trunk needs 20% fewer buffers and five fewer levels.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_4
export CTS_BUF_DISTANCE = 200
# Tree repairs after the builder: the buffer that they insert, and the
# distance from its driver beyond which a register or macro clock pin gets a
# buffer of its own (see flow/clock_tree.tcl). A repair buffer may drive
# eight trunk buffers spread along a row, so it is a trunk buffer.
export CTS_BUF_CELL = sg13g2_buf_8
export CLOCK_SINK_REACH = 150

# Repair margins over the SDC's uncertainties. Setup gets one after the
# tree only, ahead of the global-route estimates.
export SETUP_MARGIN = 0.2
export HOLD_MARGIN = 0.05
# The ECO stage, which alone reads the ECO settings, repairs on extracted
# parasitics, after which the whole block is routed again; these margins
# cover the change of the routes. Hold ended
# 3 ps under a margin of 0.05 ns at sign-off, on the endpoints that the ECO
# had repaired to exactly that margin, so it got twice that. Setup keeps
# +0.2 ns at sign-off as the block's own guard, and a release keeps at
# least the margins of the one before (release 1.4: +0.321 and +0.084 ns).
# In the first release 1.5 build the new routes took 0.17 ns off a filter
# product path that the ECO had left at its target of 0.25 ns (sign-off
# +0.083 ns), and 0.03 ns of hold off a scan input (+0.072 ns). So the ECO
# now repairs setup to 0.50 ns with the port margin below, and hold to
# 0.13 ns (run eco_margins_1_5).
export ECO_SETUP_MARGIN = 0.40
export ECO_HOLD_MARGIN = 0.13
# More setup margin for the flow's port
# budgets, which start about 0.1 ns early at the slow corner (see
# flow/eco.tcl), and capacitance and slew margins in percent for sign-off's
# own extraction
export ECO_PORT_MARGIN = 0.10
export ECO_CAP_MARGIN = 20
export ECO_SLEW_MARGIN = 20
ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_MARGIN ECO_CAP_MARGIN ECO_SLEW_MARGIN

# Global route (10_global_route)
# Share of each layer's tracks withheld from the global router
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Detailed route and ECO (11_detail_route, 12_eco)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_END_ITERATION = 64
export ROUTED_STAGE = 11_detail_route

# Our stages read these settings too
STAGE_SETTINGS += BACKEND_CORES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_LIST CTS_ROOT_BUF CTS_SINK_BUF \
    CTS_BUF_DISTANCE CTS_BUF_CELL CLOCK_SINK_REACH \
    SETUP_MARGIN HOLD_MARGIN ROUTING_LAYER_ADJUSTMENTS FILL_CELLS DETAILED_ROUTE_END_ITERATION
FLOW_SCRIPTS += flow/parasitics.tcl flow/routing.tcl

$(eval $(call stage,08_scan_chains,07_detail_place.odb,scan_chains))
$(eval $(call stage,09_clock_tree,08_scan_chains.odb,clock_tree))
$(eval $(call stage,10_global_route,09_clock_tree.odb,global_route))
$(eval $(call stage,11_detail_route,10_global_route.odb,detail_route))
$(eval $(call stage,12_eco,11_detail_route.odb,eco,$(ECO_SETTINGS)))
$(eval $(call stage,final,12_eco.odb,final))

BACKEND_DATABASES := $(addprefix $(FLOW)/,08_scan_chains.odb 09_clock_tree.odb 10_global_route.odb \
    11_detail_route.odb 12_eco.odb final.odb)
$(BACKEND_DATABASES): private NUM_CORES := $(BACKEND_CORES)

.PHONY: scan_chains clock_tree global_route detail_route eco final route gds handoff signoff

route: detail_route

# GDS
# KLayout takes the LEF paths in its technology file relative to the DEF's
# folder. A file made for another folder loses every via, with a warning
# only. build is a link, so the DEF is named by its real path, from which
# the relative paths were computed.
KLAYOUT_TECH := $(FLOW)/klayout.lyt
GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/sg13g2.lyt $(KIT_VIEWS) | $(FLOW)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $@ --reference-dir $(FLOW) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW)/final.gds: $(FLOW)/final.odb $(KLAYOUT_TECH) $(GDS_INPUTS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(realpath $(FLOW)/final.def) \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(KLAYOUT_TECH) \
	    -rm $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/gds.log > /dev/null
	@grep -q '^\[ERROR' $(FLOW)/logs/gds.log && { grep '^\[ERROR' $(FLOW)/logs/gds.log; exit 1; } || true
	mv $@.tmp.gds $@

gds: $(FLOW)/final.gds

# Hand-off views
# The final stage writes the netlist, the abstract, the SPEF and the list of
# spare cells. Each
# Liberty view and each mode's constraints are written in a session of
# their own, one corner loaded. The constraints place each input and output
# delay at the clock arrival of a reference register, which the SDC picks
# in the corner that is loaded, so each corner has its own SDC: one written
# at the slow corner alone read input hold at the fast corner 7 ps
# optimistic.
VIEWS = CORNER=$(1) MODE=$(2) VIEW=$(3) NUM_CORES=$(BACKEND_CORES) $(OPENROAD) flow/views.tcl \
    2>&1 | tee $(FLOW)/logs/views_$(1)_$(2)_$(3).log > /dev/null

$(HANDOFF)/channelizer_%.lib: $(FLOW)/final.odb flow/views.tcl
	$(call VIEWS,$*,func,liberty)
$(HANDOFF)/channelizer_func_%.sdc: $(FLOW)/final.odb flow/views.tcl $(wildcard constraints/*.sdc)
	$(call VIEWS,$*,func,sdc)
$(HANDOFF)/channelizer_shift_%.sdc: $(FLOW)/final.odb flow/views.tcl $(wildcard constraints/*.sdc)
	$(call VIEWS,$*,shift,sdc)
$(HANDOFF)/channelizer_capture_%.sdc: $(FLOW)/final.odb flow/views.tcl $(wildcard constraints/*.sdc)
	$(call VIEWS,$*,capture,sdc)

$(HANDOFF)/channelizer.gds: $(FLOW)/final.gds
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/channelizer,.gds .lef .v _slow.spef _fast.spef \
    _slow.lib _fast.lib _func_slow.sdc _func_fast.sdc _shift_slow.sdc _shift_fast.sdc \
    _capture_slow.sdc _capture_fast.sdc _spares.txt)
$(filter-out %.lib %.sdc %.gds,$(HANDOFF_VIEWS)): $(FLOW)/final.odb

handoff: $(HANDOFF_VIEWS)

# Sign-off
# The whole flow to GDS, the sign-off command and the project's own checks
# (SIGNOFF_CHECKS lists their make targets). Every part runs even if one
# before it fails, and the target fails if any does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv from this run.
SIGNOFF_OUT := $(BUILD)/signoff/channelizer
SIGNOFF_CHECKS ?= checks rtl-cases
SIGNOFF_ARGS ?=

signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Pictures of the final database, into $(FLOW)/reports: final_routing.png
# (signal routing, committed as doc/images/signoff_routed.png with each
# signed-off result) and final_layout.png (with the supply grid)
.PHONY: route-images
route-images: $(FLOW)/final.odb
	DATABASE=$< QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/route_images.tcl 2>&1 \
	    | tee $(FLOW)/logs/route_images.log > /dev/null
