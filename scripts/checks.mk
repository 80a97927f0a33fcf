# Project checks beside the sign-off command, included from the Makefile.
# Each target takes its database or netlist from a variable, for example
# make check-fanout FANOUT_DATABASE=build/flow/06_detail_place.odb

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

.PHONY: checks check-scan check-fanout check-clocks check-latency check-reset $(FINAL_NETLIST)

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
	DATABASE=$(CLOCKS_DATABASE) $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(CHECKS)/check_clocks.log | $(OPENROAD_QUIET)

# Latency of the fullscale and slip runs
check-latency: $(filter $(FINAL_NETLIST),$(LATENCY_NETLIST))
	OUT=$(CHECKS)/latency scripts/check_latency.sh $(LATENCY_NETLIST)

# No unknown control output after reset
check-reset: $(filter $(FINAL_NETLIST),$(RESET_NETLIST))
	OUT=$(CHECKS)/reset_xcheck scripts/reset_xcheck.sh $(RESET_NETLIST)

checks: check-scan check-fanout check-clocks check-latency check-reset
