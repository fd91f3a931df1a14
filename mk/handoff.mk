# HAND-OFF VIEWS
# GDS, abstract, netlist, SPEF and SDC of the routed top after its ECO, and its Liberty at each corner, each corner in a
# session of its own
HANDOFF_DIR = build/handoff
TOP_HANDOFF = $(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/pdcch_decoder/handoff.tcl HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR)

.PHONY: handoff

handoff: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds
	$(TOP_HANDOFF) CORNERS=slow RUN_LOG_NAME_STEM=handoff_SS
	$(TOP_HANDOFF) CORNERS=fast RUN_LOG_NAME_STEM=handoff_FF
	$(TOP_HANDOFF) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(VIEWS_DIR)/polar_engine_TT.lib' \
	  RUN_LOG_NAME_STEM=handoff_TT
