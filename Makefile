# Channelizer block: synthesis in OpenROAD-flow-scripts, then our own
# OpenROAD stages, each reading the previous stage's database.
#
# A stage reruns when the content of its inputs changes: each stage has a
# build/flow/NN_stage.inputs file holding the hashes of its inputs, and that
# file is rewritten only when a hash differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD    := build
FLOW     := $(BUILD)/flow
ORFS_WORK := $(FLOW)/orfs
CONSTRAINTS_DIR := $(CURDIR)/constraints

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
export CONSTRAINTS_DIR PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/$(FLOW)

# Sources, from design.json unless given on the command line
DESIGN_JSON := design.json
json_list = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))' 2>/dev/null)
RTL_FILES ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
SIGNOFF_CONFIG := signoff/channelizer.toml

.PHONY: all synth floorplan scan_replace power_grid clock_gates spares global_place detail_place place
.PHONY: ci-place check-floorplan check-floorplan-bad rtl-cases images early early-inputs clean-flow FORCE ci mutant-proofs

all: place

$(FLOW) $(FLOW)/logs $(FLOW)/reports:
	mkdir -p $@

# Content stamps
# $(call stamp,FILE,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

KIT_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
FLOW_SCRIPTS := flow/common.tcl constraints/flow.sdc constraints/func.sdc constraints/crossings.sdc

# Our stages depend on these settings of flow/config.mk, not on its text
STAGE_SETTINGS := SRAM_NAME ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE \
    FLOW_DONT_USE REMOVE_ABC_BUFFERS NUM_CORES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT \
    CORE_MARGIN_X CORE_MARGIN_Y HISTORY_CHANNEL MACRO_HALO MACRO_PIN_REACH MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER GRID_TOP_WIDTH GRID_TOP_PITCH GRID_STRAP_WIDTH GRID_STRAP_PITCH \
    PLACE_DENSITY

# Synthesis
# OpenROAD-flow-scripts keeps its own work area; its netlist is copied out
# as the first database of our flow.
ORFS_RESULTS := $(CURDIR)/$(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
    VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
    CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) NUM_CORES=$(NUM_CORES)

# Synthesis depends on the settings below, not on the whole config.mk
SYNTH_SETTINGS := DESIGN_NAME ADDITIONAL_LIBS LIB_FILES ABC_CLOCK_PERIOD_IN_PS ABC_AREA SYNTH_HDL_FRONTEND \
    SYNTH_ARGS DONT_USE_CELLS SYNTH_HIERARCHICAL RTL_FILES RTL_INCLUDES

$(FLOW)/1_synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) $(KIT_VIEWS),$(foreach v,$(SYNTH_SETTINGS),'$(v)=$($(v))'))

$(FLOW)/1_synth.v: $(FLOW)/1_synth.inputs | $(FLOW)/logs $(FLOW)/reports
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(FLOW)/logs/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(FLOW)/reports/1_synth_stat.txt
	mv $@.tmp $@

synth: $(FLOW)/1_synth.v

# Our stages
# $(call stage,NN_NAME,PREVIOUS,SCRIPT)
# A stage: its database, its input database, its script and, optionally,
# settings that only this stage reads
define stage
$(FLOW)/$(1).inputs: $(FLOW)/$(2) FORCE
	$$(call stamp,$$@,$(FLOW)/$(2) flow/$(3).tcl $(FLOW_SCRIPTS) $(KIT_VIEWS),$(foreach v,$(STAGE_SETTINGS) $(4),'$(v)=$($(v))'))

$(FLOW)/$(1).odb: $(FLOW)/$(1).inputs | $(FLOW)/logs $(FLOW)/reports
	@echo "stage $(1)"
	STAGE=$(1) INPUT=$(FLOW)/$(2) $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW)/logs/$(1).log > /dev/null
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }

$(3): $(FLOW)/$(1).odb
endef

$(eval $(call stage,01_floorplan,1_synth.v,floorplan))
$(eval $(call stage,02_scan_replace,01_floorplan.odb,scan_replace))
$(eval $(call stage,03_power_grid,02_scan_replace.odb,power_grid))
$(eval $(call stage,04_clock_gates,03_power_grid.odb,clock_gates))
$(eval $(call stage,05_spares,04_clock_gates.odb,spares,$(SPARE_SETTINGS)))
$(eval $(call stage,06_global_place,05_spares.odb,global_place))
$(eval $(call stage,07_detail_place,06_global_place.odb,detail_place))

place: detail_place

# Checks
# The placed design against the floorplan and scan targets
CHECK_DATABASE ?= $(FLOW)/07_detail_place.odb
check-floorplan: $(CHECK_DATABASE)
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log

# The same check on spoilt copies of the stitched and the routed database,
# which it must fail
check-floorplan-bad:
	tests/floorplan_bad/run.sh $(FLOW)/08_scan_chains.odb $(FLOW)/final.odb

# CI: the flow through global placement, failing on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or a loose supply pin.
ci-place: $(FLOW)/06_global_place.odb
	STAGE=check INPUT=$< $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(FLOW)/logs/check_placed.log
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log

# Pictures of the placed design
images: $(FLOW)/07_detail_place.odb
	DATABASE=$< QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/save_images.tcl 2>&1 | tee $(FLOW)/logs/images.log

# What 'signoff run --early' reads: the placed database and the netlist
early-inputs: $(FLOW)/06_global_place.odb $(FLOW)/1_synth.v

early: early-inputs
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/06_global_place.odb

clean-flow:
	rm -rf $(FLOW)

# Clock tree, routing, ECO, GDS, hand-off and sign-off
include flow/backend.mk

# The project's own checks on the final database and netlist
include scripts/checks.mk
include scripts/views.mk

# CI
# The testbench with coverage and mutants, the bench cases beyond sign-off's
# runs and the skewed-reset crossing check, the flow through global
# placement with its checks, the early sign-off run on the placed database,
# the four-state reset check on the synthesized netlist and the proofs of
# the surviving mutants. Each signoff run --only gets its own output folder,
# since a run empties it.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) --no-print-directory rtl-cases
	$(MAKE) --no-print-directory mutant-proofs
	$(MAKE) --no-print-directory ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/06_global_place.odb
	scripts/reset_xcheck.sh $(FLOW)/1_synth.v

# Bench cases beyond sign-off's twelve runs, and the remap crossing at a
# fabric reset whose arrival is skewed across bus stage one
rtl-cases:
	OUT=$(abspath $(BUILD))/cases tests/run_cases.sh
	OUT=$(abspath $(BUILD))/crossing_skew tests/crossing_skew/run.sh

# Formal proofs that the mutants surviving the testbench are equivalent
mutant-proofs:
	TMPDIR=$(abspath $(BUILD)) tests/mutant_proofs/run_proofs.sh
