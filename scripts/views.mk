# Read-back of the hand-off views, as the chip's integrator reads them,
# included from the Makefile. Inputs come from variables, for example
# make views-readback VIEWS_HANDOFF=/path/to/handoff VIEWS_OUT=/path/to/results

BUILD ?= build
VIEWS_HANDOFF ?= $(BUILD)/handoff
VIEWS_DATABASE ?= $(BUILD)/flow/final.odb
VIEWS_REPORT ?= $(BUILD)/signoff/channelizer/report.json
VIEWS_OUT ?= $(BUILD)/views

# KLayout's Python module is installed for this interpreter
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Kit Liberty and sign-off's name of each corner
VIEWS_LIBERTY_slow ?= $(SLOW_LIB_FILES)
VIEWS_LIBERTY_fast ?= $(FAST_LIB_FILES)
VIEWS_CORNER_slow := slow_1p08V_125C
VIEWS_CORNER_fast := fast_1p32V_m40C

.PHONY: views-readback

# The parts run one after the other, each even if one before it failed,
# and the target fails if any does. Every OpenSTA session must be free of
# warnings, because a SPEF or SDC line that the timer skips only warns.
views-readback:
	@mkdir -p $(VIEWS_OUT)
	@test -n "$(VIEWS_LIBERTY_slow)" -a -n "$(VIEWS_LIBERTY_fast)" || { echo "VIEWS FAIL: no kit Liberty (SLOW_LIB_FILES, FAST_LIB_FILES)"; exit 1; }
	@status=0; \
	$(VIEWS_PYTHON) scripts/views/layout.py --lef $(VIEWS_HANDOFF)/channelizer.lef \
	    --gds $(VIEWS_HANDOFF)/channelizer.gds --database $(VIEWS_DATABASE) \
	    --floorplan flow/floorplan.tcl --integration doc/integration.rst --layers $(VIEWS_LAYERS) \
	    > $(VIEWS_OUT)/layout.log 2>&1 || status=1; \
	cat $(VIEWS_OUT)/layout.log; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    case $$corner in slow) liberty="$(VIEWS_LIBERTY_slow)"; name=$(VIEWS_CORNER_slow);; \
	                     *) liberty="$(VIEWS_LIBERTY_fast)"; name=$(VIEWS_CORNER_fast);; esac; \
	    log=$(VIEWS_OUT)/slacks_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$name LIBERTY="$$liberty" NETLIST=$(VIEWS_HANDOFF)/channelizer.v \
	    SPEF=$(VIEWS_HANDOFF)/channelizer_$$corner.spef SDC=$(VIEWS_HANDOFF)/channelizer_$${mode}_$$corner.sdc \
	    REPORT=$(VIEWS_REPORT) sta -no_init -no_splash -exit scripts/views/slacks.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(Read|Not compared|Parasitics|Slack|SLACKS)' $$log || true; \
	    grep -qE '^(SLACKS PASS|SLACKS FAIL)' $$log || { echo "SLACKS FAIL $$mode $$name: the session stopped, see $$log"; status=1; }; \
	    if grep -E '^(Warning|Error)' $$log | head -5 | grep .; then echo "SLACKS FAIL $$mode $$name: the session warned"; status=1; fi; \
	  done; \
	done; \
	for corner in slow fast; do \
	  case $$corner in slow) liberty="$(VIEWS_LIBERTY_slow)";; *) liberty="$(VIEWS_LIBERTY_fast)";; esac; \
	  $(VIEWS_PYTHON) scripts/views/models.py --model $(VIEWS_HANDOFF)/channelizer_$$corner.lib \
	      --netlist $(VIEWS_HANDOFF)/channelizer.v --spef $(VIEWS_HANDOFF)/channelizer_$$corner.spef \
	      --sdc $(VIEWS_HANDOFF)/channelizer_func_$$corner.sdc --liberty $$liberty \
	      --specification doc/specification.rst --corner $$corner --out $(VIEWS_OUT) \
	      > $(VIEWS_OUT)/models_$$corner.log 2>&1 || status=1; \
	  cat $(VIEWS_OUT)/models_$$corner.log; \
	done; \
	grep -hE '^(LAYOUT|SLACKS|MODELS) (PASS|FAIL)' $(VIEWS_OUT)/*.log > $(VIEWS_OUT)/summary.txt || true; \
	if [ $$status -ne 0 ]; then echo "VIEWS FAIL: see $(VIEWS_OUT)"; else echo "VIEWS PASS"; fi; \
	exit $$status
