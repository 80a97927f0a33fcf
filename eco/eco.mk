# ECO 1 on the released database: the patched sources, their synthesis,
# the metal-only stage, its GDS and hand-off views, included from the
# Makefile. The base flow above is left as released, so make rebuilds the
# release 1.2 database that the ECO starts from.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/channelizer_eco1.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_HANDOFF := $(ECO1)/handoff

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-handoff eco1-checks signoff-eco1

$(ECO1) $(ECO1)/logs:
	mkdir -p $@

# Patched copy
# rtl/, tb/ and design.json are copied and patched; design.json then names
# the copies, so the ECO's sign-off reads the patched RTL and testbench. The
# extended reset_sample run reads its case from eco/cases.
$(ECO1)/src.inputs: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard tb/*.sv tb/cells/*) $(DESIGN_JSON) $(ECO1_PATCH) eco/design_json.py,)

$(ECO1_SRC)/design.json: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(DESIGN_JSON) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/design_json.py $@ $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# Synthesis of the patched RTL
# Same settings as the base; its netlist is the ECO's files.synth.
ECO1_ORFS := $(ECO1)/orfs
ECO1_ORFS_RESULTS := $(CURDIR)/$(ECO1_ORFS)/results/$(PLATFORM)/$(DESIGN_NAME)/base

$(ECO1)/1_synth.inputs: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO1_RTL_FILES) $(KIT_VIEWS),$(foreach v,$(SYNTH_SETTINGS),'$(v)=$($(v))'))

$(ECO1)/1_synth.v: $(ECO1)/1_synth.inputs | $(ECO1)/logs
	rm -rf $(ECO1_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1_ORFS) \
	    VERILOG_FILES="$(abspath $(ECO1_RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
	    CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) NUM_CORES=$(NUM_CORES) $(ECO1_ORFS_RESULTS)/1_2_yosys.v \
	    2>&1 | tee $(ECO1)/logs/1_synth.log > /dev/null
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@

eco1-synth: $(ECO1)/1_synth.v

# Constraints
# The modes' files with ECO 1's own exception read at the end of func.sdc,
# for the stage, the final pass and the hand-off views
ECO1_CONSTRAINTS := $(ECO1)/constraints
ECO1_ENV = FLOW_DIR=$(CURDIR)/$(ECO1) HANDOFF_DIR=$(CURDIR)/$(ECO1_HANDOFF) \
    CONSTRAINTS_DIR=$(CURDIR)/$(ECO1_CONSTRAINTS) SDC_FILE=$(CURDIR)/$(ECO1_CONSTRAINTS)/flow.sdc

$(ECO1_CONSTRAINTS)/func.sdc: $(wildcard constraints/*.sdc) eco/eco1.sdc
	rm -rf $(ECO1_CONSTRAINTS)
	mkdir -p $(ECO1_CONSTRAINTS)
	cp constraints/*.sdc eco/eco1.sdc $(ECO1_CONSTRAINTS)/
	printf '\n# ECO 1\nsource [file join [file dirname [info script]] eco1.sdc]\n' >> $@

# Metal-only stage
# Reads the routed release database and its DEF, connects spare cells and
# routes the changed nets alone.
ECO1_SCRIPTS := eco/eco1.tcl $(wildcard eco/eco1_*.tcl eco/eco1_*.py)

$(ECO1)/eco1.inputs: $(FLOW)/final.odb $(ECO1_CONSTRAINTS)/func.sdc FORCE
	$(call stamp,$@,$(FLOW)/final.odb $(FLOW)/final.def $(ECO1_SCRIPTS) $(ECO1_CONSTRAINTS)/*.sdc flow/common.tcl flow/parasitics.tcl $(KIT_VIEWS),$(foreach v,$(filter-out SDC_FILE,$(STAGE_SETTINGS)),'$(v)=$($(v))'))

$(ECO1)/eco1.odb: $(ECO1)/eco1.inputs | $(ECO1)/logs
	@echo "stage eco1"
	$(ECO1_ENV) ECO_INPUT=$(FLOW)/final.odb ECO_OUT=$(ECO1) $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1)/logs/eco1.log > /dev/null
	@test -f $@ || { echo "eco1 wrote no database"; exit 1; }

eco1: $(ECO1)/eco1.odb

# Final pass
# The base flow's final stage on the ECO database: database and DEF,
# netlist, parasitics, abstract and spare list, in which the spares that
# the fix used are then marked
$(ECO1)/final.odb: $(ECO1)/eco1.odb flow/final.tcl
	@mkdir -p $(ECO1_HANDOFF)
	@mkdir -p $(ECO1)/reports
	$(ECO1_ENV) STAGE=final INPUT=$< $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1)/logs/final.log > /dev/null
	@test -f $@ || { echo "eco1 final wrote no database"; exit 1; }
	DATABASE=$@ SPARES=$(ECO1_HANDOFF)/channelizer_spares.txt $(OPENROAD) eco/eco1_spares.tcl 2>&1 \
	    | tee $(ECO1)/logs/spares.log > /dev/null

$(ECO1)/eco1.odb $(ECO1)/final.odb: private NUM_CORES := $(BACKEND_CORES)

# GDS
# Its own KLayout technology file, since the LEF paths count from the DEF's
# folder
ECO1_KLAYOUT_TECH := $(ECO1)/klayout.lyt

$(ECO1_KLAYOUT_TECH): $(PLATFORM_DIR)/sg13g2.lyt $(KIT_VIEWS) | $(ECO1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $@ --reference-dir $(ECO1) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1_KLAYOUT_TECH) $(GDS_INPUTS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(realpath $(ECO1)/final.def) \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@.tmp.gds -rd tech_file=$(ECO1_KLAYOUT_TECH) \
	    -rm $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/logs/gds.log > /dev/null
	@grep -q '^\[ERROR' $(ECO1)/logs/gds.log && { grep '^\[ERROR' $(ECO1)/logs/gds.log; exit 1; } || true
	mv $@.tmp.gds $@

eco1-gds: $(ECO1)/final.gds

# Hand-off views
ECO1_VIEWS = $(ECO1_ENV) CORNER=$(1) MODE=$(2) VIEW=$(3) NUM_CORES=$(BACKEND_CORES) $(OPENROAD) flow/views.tcl \
    2>&1 | tee $(ECO1)/logs/views_$(1)_$(2)_$(3).log > /dev/null

$(ECO1_HANDOFF)/channelizer_%.lib: $(ECO1)/final.odb flow/views.tcl
	$(call ECO1_VIEWS,$*,func,liberty)
$(ECO1_HANDOFF)/channelizer_func_%.sdc: $(ECO1)/final.odb flow/views.tcl $(ECO1_CONSTRAINTS)/func.sdc
	$(call ECO1_VIEWS,$*,func,sdc)
$(ECO1_HANDOFF)/channelizer_shift_%.sdc: $(ECO1)/final.odb flow/views.tcl $(ECO1_CONSTRAINTS)/func.sdc
	$(call ECO1_VIEWS,$*,shift,sdc)
$(ECO1_HANDOFF)/channelizer_capture_%.sdc: $(ECO1)/final.odb flow/views.tcl $(ECO1_CONSTRAINTS)/func.sdc
	$(call ECO1_VIEWS,$*,capture,sdc)

$(ECO1_HANDOFF)/channelizer.gds: $(ECO1)/final.gds
	cp $< $@

ECO1_HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,$(ECO1_HANDOFF)/%,$(HANDOFF_VIEWS))
$(filter-out %.lib %.sdc %.gds,$(ECO1_HANDOFF_VIEWS)): $(ECO1)/final.odb

# The abstract must be the release's: a metal-only fix changes no pin,
# blockage or outline.
eco1-handoff: $(ECO1_HANDOFF_VIEWS) $(HANDOFF)/channelizer.lef
	cmp $(HANDOFF)/channelizer.lef $(ECO1_HANDOFF)/channelizer.lef || { echo "ECO 1 LEF differs from the release's"; exit 1; }

# Own checks on the ECO database
eco1-checks:
	$(MAKE) --no-print-directory checks FINAL_DATABASE=$(ECO1)/final.odb CHECKS=$(ECO1)/checks

# Sign-off of ECO 1 alone
# It reads the patched sources and their netlist as well as the views.
ECO1_SIGNOFF_CONFIG := signoff/channelizer_eco1.toml
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/channelizer-eco1

signoff-eco1: eco1-handoff eco1-synth
	status=0; \
	signoff run $(ECO1_SIGNOFF_CONFIG) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# Masks changed by ECO 1
# KLayout's XOR of the release GDS and the ECO's, layer by layer; the
# summary lists each layer that differs with its count of differing shapes.
.PHONY: eco1-xor
# strmxor exits 1 when the layouts differ, so its summary decides.
eco1-xor: $(FLOW)/final.gds $(ECO1)/final.gds
	strmxor -u -n 4 -l $(FLOW)/final.gds $(ECO1)/final.gds $(ECO1)/xor.oas > $(ECO1)/logs/xor.log 2>&1 || true
	@grep -qE '^(Result summary|No differences)' $(ECO1)/logs/xor.log || { cat $(ECO1)/logs/xor.log; echo "XOR FAIL: no summary from strmxor"; exit 1; }
	cat $(ECO1)/logs/xor.log


# Picture of the changed shapes over the ECO's GDS, drawn from the XOR
.PHONY: eco1-xor-image
eco1-xor-image: eco1-xor
	@mkdir -p $(ECO1)/reports
	$(VIEWS_PYTHON) eco/xor_image.py $(ECO1)/xor.oas $(ECO1)/final.gds $(ECO1)/reports/eco1_xor.png
