# Flow settings that eco/eco1.tcl reads, printed one to a line:
#   make -s -f Makefile -f eco/eco1_settings.mk eco1-settings

ECO1_SETTINGS := PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE CONSTRAINTS_DIR FLOW_DONT_USE \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS ADDITIONAL_LEFS BACKEND_CORES DETAILED_ROUTE_END_ITERATION

.PHONY: eco1-settings
eco1-settings:
	@printf '%s\n' $(foreach v,$(ECO1_SETTINGS),'$(v)=$($(v))')
