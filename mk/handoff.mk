# HAND-OFF VIEWS
# From the signed-off databases and sign-off's netlists and parasitics. The top's Liberty is written one corner
# a session, as the engine's views are. Session logs and library copies stay in HANDOFF_WORK.
HANDOFF_DIR  ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS = 4
# The sign-off run whose output is in $(SIGNOFF_OUT)/pdcch_decoder, named in the reproduction's report
HANDOFF_SIGNOFF_RUN ?= S11

HANDOFF_ROOT   = $(abspath $(HANDOFF_DIR))
HANDOFF_SCRAP  = $(abspath $(HANDOFF_WORK))
HANDOFF_ENGINE = $(HANDOFF_ROOT)/polar_engine
HANDOFF_TOP    = $(HANDOFF_ROOT)/pdcch_decoder
TOP_HANDOFF = $(TOP) NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run \
              RUN_SCRIPT=$(CURDIR)/flow/pdcch_decoder/handoff.tcl HANDOFF_DIR=$(HANDOFF_TOP) \
              LOG_DIR=$(HANDOFF_SCRAP)/logs OBJECTS_DIR=$(HANDOFF_SCRAP)/objects REPORTS_DIR=$(HANDOFF_SCRAP)/reports
HANDOFF_CHECKS = CHECKS_WORK_DIR=$(HANDOFF_SCRAP)/checks
HANDOFF_FLAT_INPUTS = --engine $(SIGNOFF_OUT)/polar_engine --top $(SIGNOFF_OUT)/pdcch_decoder

.PHONY: handoff

handoff: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds $(ENGINE_FINAL_RESULTS)/6_final.gds \
         $(VIEWS_DIR)/polar_engine.lef $(VIEWS_DIR)/polar_engine_SS.lib $(VIEWS_DIR)/polar_engine_FF.lib \
         $(VIEWS_DIR)/polar_engine_TT.lib
	rm -rf $(HANDOFF_ROOT) $(HANDOFF_SCRAP)
	mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_TOP) $(HANDOFF_SCRAP)
	cp $(VIEWS_DIR)/polar_engine.lef $(VIEWS_DIR)/polar_engine_SS.lib $(VIEWS_DIR)/polar_engine_TT.lib \
	  $(VIEWS_DIR)/polar_engine_FF.lib $(HANDOFF_ENGINE)/
	cp $(ENGINE_FINAL_RESULTS)/6_final.gds $(HANDOFF_ENGINE)/polar_engine.gds
	cp $(SIGNOFF_OUT)/polar_engine/layout/final.v $(HANDOFF_ENGINE)/polar_engine.v
	python3 scripts/handoff/parasitics.py $(SIGNOFF_OUT)/polar_engine $(HANDOFF_ENGINE)/polar_engine
	$(or $(PYTHON_EXE),python3) scripts/handoff/merge_gds.py --top $(TOP_FINAL_RESULTS)/6_final.gds \
	  --engine $(ENGINE_FINAL_RESULTS)/6_final.gds --output $(HANDOFF_TOP)/pdcch_decoder.gds
	$(TOP_HANDOFF) CORNERS=slow RUN_LOG_NAME_STEM=handoff_SS
	$(TOP_HANDOFF) CORNERS=fast RUN_LOG_NAME_STEM=handoff_FF
	$(TOP_HANDOFF) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(VIEWS_DIR)/polar_engine_TT.lib' \
	  RUN_LOG_NAME_STEM=handoff_TT
	python3 scripts/handoff/parasitics.py $(SIGNOFF_OUT)/pdcch_decoder $(HANDOFF_TOP)/pdcch_decoder
	python3 scripts/handoff/constraints.py --mode func --mode scan_shift --corner SS --corner TT --corner FF \
	  --handoff $(HANDOFF_TOP) --work $(HANDOFF_SCRAP)/constraints --odb $(TOP_FINAL_RESULTS)/6_final.odb \
	  --parasitics $(SIGNOFF_OUT)/pdcch_decoder/parasitics --engine-views $(HANDOFF_ENGINE)
# A fresh sta session per mode and corner on the hand-off's own files, held to sign-off's figures
	python3 scripts/handoff/reproduce.py --handoff $(HANDOFF_ROOT) --signoff $(SIGNOFF_OUT)/pdcch_decoder/report.json \
	  --run $(HANDOFF_SIGNOFF_RUN) --work $(HANDOFF_SCRAP)/reproduction
# Flat timing across both levels, two sessions at once because each needs several GB
	$(HANDOFF_CHECKS) python3 scripts/checks/flat_timing.py $(HANDOFF_FLAT_INPUTS) --jobs 2 --report $(HANDOFF_ROOT)/flat
	$(HANDOFF_CHECKS) python3 scripts/checks/clock_insertion.py $(HANDOFF_FLAT_INPUTS) --report $(HANDOFF_ROOT)/flat
	python3 scripts/handoff/htree_files.py $(HANDOFF_ROOT)/htree
	python3 scripts/handoff/manifest.py $(HANDOFF_ROOT)
