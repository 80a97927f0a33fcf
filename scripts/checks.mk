# Project checks beside the sign-off command, included from the Makefile.
# Each target takes its database or netlist from a variable, for example
# make check-fanout FANOUT_DATABASE=build/flow/07_detail_place.odb

BUILD ?= build
FLOW ?= $(BUILD)/flow
CHECKS := $(BUILD)/checks
FINAL_DATABASE ?= $(FLOW)/final.odb
FINAL_NETLIST := $(CHECKS)/final.v

SCAN_NETLIST ?= $(FINAL_NETLIST)
FANOUT_DATABASE ?= $(FINAL_DATABASE)
CLOCKS_DATABASE ?= $(FINAL_DATABASE)
LATENCY_NETLIST ?= $(FINAL_NETLIST)
RESET_NETLIST ?= $(FINAL_NETLIST)

# OpenROAD's banner and information lines are kept in the logs only
OPENROAD_QUIET := grep -vE '^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO)'

.PHONY: checks check-scan check-fanout check-clocks check-latency check-reset check-targets $(FINAL_NETLIST)

# The checks take their inputs as they are and never start the flow, so no
# target depends on a database. The final netlist is written again whenever
# the routed database's content differs from the one it was written from.
$(FINAL_NETLIST):
	@test -f $(FINAL_DATABASE) || { echo "no database $(FINAL_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS)
	@source=$$(sha256sum < $(FINAL_DATABASE)); \
	if [ ! -f $@ ] || [ "$$(cat $@.source 2>/dev/null)" != "$$source" ]; then \
	  echo "writing $@ from $(FINAL_DATABASE)"; \
	  DATABASE=$(FINAL_DATABASE) NETLIST=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/final_netlist.log 2>&1 && \
	  mv $@.tmp $@ && echo "$$source" > $@.source; \
	fi

# Shift through every chain
check-scan: $(filter $(FINAL_NETLIST),$(SCAN_NETLIST))
	OUT=$(CHECKS)/scan_flush scripts/scan_flush.sh $(SCAN_NETLIST)

# Loads of the frame-phase and bin-index copies
check-fanout:
	@test -f $(FANOUT_DATABASE) || { echo "FANOUT FAIL: no database $(FANOUT_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS)
	DATABASE=$(FANOUT_DATABASE) $(OPENROAD) scripts/check_fanout.tcl 2>&1 | tee $(CHECKS)/check_fanout.log | $(OPENROAD_QUIET)

# Clock insertion, skew at the port registers and utilization
check-clocks:
	@test -f $(CLOCKS_DATABASE) || { echo "CLOCKS FAIL: no database $(CLOCKS_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS)
	DATABASE=$(CLOCKS_DATABASE) CHECKS_DIR=$(CHECKS) $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(CHECKS)/check_clocks.log | $(OPENROAD_QUIET)

# Latency of the fullscale and slip runs
check-latency: $(filter $(FINAL_NETLIST),$(LATENCY_NETLIST))
	OUT=$(CHECKS)/latency scripts/check_latency.sh $(LATENCY_NETLIST)

# No unknown control output after reset
check-reset: $(filter $(FINAL_NETLIST),$(RESET_NETLIST))
	OUT=$(CHECKS)/reset_xcheck scripts/reset_xcheck.sh $(RESET_NETLIST)

# Floorplan and scan targets, chains included, once stitched and at the end
TARGET_DATABASES ?= $(FLOW)/08_scan_chains.odb $(FINAL_DATABASE)
check-targets:
	@mkdir -p $(CHECKS)
	status=0; \
	for database in $(TARGET_DATABASES); do \
	  name=$$(basename $$database .odb); \
	  if [ ! -f $$database ]; then echo "TARGETS FAIL: no database $$database"; status=1; continue; fi; \
	  DATABASE=$$database $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/check_targets_$$name.log 2>&1 \
	    || { echo "TARGETS FAIL: $$database"; status=1; }; \
	  grep -E '^(Die|Utilization|Scan chain|Scan chains|FAULT|Floorplan)' $(CHECKS)/check_targets_$$name.log | sed "s|^|$$name: |"; \
	done; \
	exit $$status

checks: check-scan check-fanout check-clocks check-latency check-reset check-targets

# Slew and capacitance against 90% of each pin's limit, at every corner, on
# sign-off's parasitics. A margin target of the closure records, so it is
# not part of checks.
MARGINS_PARASITICS ?= $(BUILD)/signoff/channelizer/parasitics
MARGIN_CORNERS := slow:slow_1p08V_125C:sg13g2_stdcell_slow_1p08V_125C:slow_1p08V_125C \
    typ:typ_1p20V_25C:sg13g2_stdcell_typ_1p20V_25C:typ_1p20V_25C \
    fast:fast_1p32V_m40C:sg13g2_stdcell_fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: pin-margins
pin-margins:
	@test -f $(FINAL_DATABASE) || { echo "PIN MARGINS FAIL: no database $(FINAL_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS)
	status=0; \
	for entry in $(MARGIN_CORNERS); do \
	  IFS=: read corner extraction cells macro <<< "$$entry"; \
	  CORNER=$$corner DATABASE=$(FINAL_DATABASE) SPEF=$(MARGINS_PARASITICS)/$$extraction.spef \
	    MASTERS=$(CHECKS)/pin_margins_masters.txt $(OPENROAD) scripts/pin_margins.tcl \
	    > $(CHECKS)/pin_margins_$$corner.log 2>&1 || { echo "PIN MARGINS FAIL: $$corner session failed"; status=1; continue; }; \
	  python3 scripts/pin_margins.py $$corner $(CHECKS)/pin_margins_$$corner.log $(CHECKS)/pin_margins_masters.txt \
	    $(PLATFORM_DIR)/lib/$$cells.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)_$$macro.lib || status=1; \
	done; \
	exit $$status
