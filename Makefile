FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS in its own config, so it is passed on the command line. DFFHQx4 has
# no scan twin, and the scan flops and clock gates are placed by our own scripts only.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own Makefile is not safe to run in parallel, so it runs with one job under any make -j
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

ENGINE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/polar_engine/config.mk WORK_HOME=$(CURDIR)/build/polar_engine
TOP    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pdcch_decoder/config.mk WORK_HOME=$(CURDIR)/build/pdcch_decoder

ENGINE_RESULTS = build/polar_engine/results/asap7/polar_engine/base
TOP_RESULTS    = build/pdcch_decoder/results/asap7/pdcch_decoder/base
ENGINE_ECO_RESULTS = build/polar_engine/results/asap7/polar_engine/eco
ENGINE_FINAL_RESULTS = build/polar_engine/results/asap7/polar_engine/final

# The top's ECO (variant eco) and the rounds on its routed database (variant final), which sign-off reads.
# Defined here, because make expands a rule's prerequisites where it reads the rule.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = build/pdcch_decoder/results/asap7/pdcch_decoder/$(TOP_ECO_VARIANT)
TOP_FINAL_VARIANT ?= final
TOP_FINAL_RESULTS = build/pdcch_decoder/results/asap7/pdcch_decoder/$(TOP_FINAL_VARIANT)

.PHONY: polar_engine-synth polar_engine-floorplan polar_engine-place polar_engine-report polar_engine-check polar_engine-early \
        polar_engine-clean pdcch_decoder-synth pdcch_decoder-floorplan pdcch_decoder-place pdcch_decoder-report pdcch_decoder-check \
        pdcch_decoder-early pdcch_decoder-clean floorplan-case ci

# ENGINE
polar_engine-synth:
	$(ENGINE) synth

polar_engine-floorplan:
	$(ENGINE) floorplan

polar_engine-place:
	$(ENGINE) place

polar_engine-cts:
	$(ENGINE) cts

polar_engine-route:
	$(ENGINE) route

polar_engine-final:
	$(ENGINE) finish

polar_engine-report:
	$(ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report

polar_engine-check: polar_engine-place
	python3 scripts/check_floorplan.py --block polar_engine $(ENGINE_RESULTS)/3_place.odb

polar_engine-early: polar_engine-place
	signoff run signoff/polar_engine.toml --early $(ENGINE_RESULTS)/3_place.odb

polar_engine-clean:
	rm -rf build/polar_engine

# TOP
pdcch_decoder-synth:
	$(TOP) synth

pdcch_decoder-floorplan: polar_engine-views
	$(TOP) floorplan

pdcch_decoder-place: polar_engine-views
	$(TOP) place

pdcch_decoder-report:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report

pdcch_decoder-check: pdcch_decoder-place
	python3 scripts/check_floorplan.py --block pdcch_decoder $(TOP_RESULTS)/3_place.odb

pdcch_decoder-early: pdcch_decoder-synth
	signoff run signoff/pdcch_decoder.toml --early $(TOP_RESULTS)/1_2_yosys.v

pdcch_decoder-clean:
	rm -rf build/pdcch_decoder

# CHECKS
# The generated bad layout must fail the floorplan check
floorplan-case:
	python3 tests/cases/floorplan/generate.py
	! python3 scripts/check_floorplan.py --block polar_engine tests/cases/floorplan/bad_engine.def

# eco-final's setup round on a small routed block: the flow's own gcd for ASAP7, routed to its final
# database, then flow/lib/eco.tcl with the round's settings and repair options and a margin of 150 ps,
# which leaves every endpoint to repair. With the round's options it must end and resize; without them
# it must stop with RSZ-0074, as the top's round did on a rebuild, so that the case keeps showing the
# fault that the options avoid. Two threads, so that the flow repeats exactly.
ECO_CASE_HOME    = $(CURDIR)/build/ci/eco_case
ECO_CASE_RESULTS = $(ECO_CASE_HOME)/results/asap7/gcd/base
ECO_CASE_LOGS    = $(ECO_CASE_HOME)/logs/asap7/gcd
ECO_CASE = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=2 DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
           WORK_HOME=$(ECO_CASE_HOME)
ECO_CASE_ROUND = $(ECO_CASE) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl PROJECT_ROOT=$(CURDIR) \
                 LAYER_PARASITICS_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl ECO_SOURCE_DIR=$(ECO_CASE_RESULTS) \
                 ECO_SDC=$(ECO_CASE_RESULTS)/6_final.sdc CORNERS=slow 'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES)' \
                 ECO_MODE=func ECO_STEPS=setup SETUP_SLACK_MARGIN=150 RUN_LOG_NAME_STEM=eco

.PHONY: eco-case
eco-case:
	rm -rf $(ECO_CASE_HOME)
	$(ECO_CASE) finish > /dev/null
	$(ECO_CASE_ROUND) FLOW_VARIANT=with_options $(TOP_FINAL_SETUP_REPAIR) > /dev/null
	grep -q 'RSZ-0051' $(ECO_CASE_LOGS)/with_options/eco.log
	! grep -q 'RSZ-0074' $(ECO_CASE_LOGS)/with_options/eco.log
	! $(ECO_CASE_ROUND) FLOW_VARIANT=without_options > /dev/null
	grep -q 'RSZ-0074' $(ECO_CASE_LOGS)/without_options/eco.log
	@echo "eco-case PASS: the setup round's options resize without RSZ-0074, and the round without them stops with it"

include mk/checks.mk
include mk/ci.mk

# The test command of the README: function at both levels, the model, the project's RTL checks, the engine
# placed and held to its floorplan targets, and the early sign-off of both levels' constraints
# The independent parts run side by side: the engine's flow to placement (8 threads) beside sign-off's
# function checks (CI_JOBS jobs), the model and the RTL checks; the top's early run needs the placed engine.
ci:
	$(MAKE) -j 4 --output-sync=target ci-model ci-function ci-checks polar_engine-check polar_engine-early
	$(MAKE) pdcch_decoder-early VIEWS_SOURCE=3_place

# ENGINE VIEWS
# The top reads the engine's abstract and timing views from the routed engine. CI stops at placement and
# writes them from the placed engine (VIEWS_SOURCE=3_place). Each corner is written in an openroad session
# of its own, because with several corners loaded the fast view gets the slow delays.
VIEWS_SOURCE ?= 6_final
VIEWS_VARIANT = $(if $(filter 6_final,$(VIEWS_SOURCE)),eco,base)
VIEWS_DIR     = build/polar_engine/views
ENGINE_VIEW   = $(ENGINE) FLOW_VARIANT=$(VIEWS_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/polar_engine/views.tcl \
                VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
VIEW_INPUTS   = build/polar_engine/results/asap7/polar_engine/$(VIEWS_VARIANT)/$(VIEWS_SOURCE).odb \
                flow/polar_engine/views.tcl flow/lib/abstract_pins.tcl constraints/polar_engine.sdc

.PHONY: polar_engine-views polar_engine-final pdcch_decoder-cts pdcch_decoder-route pdcch_decoder-final htree

$(ENGINE_RESULTS)/3_place.odb:
	$(ENGINE) place

$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds &:
	$(ENGINE) finish

$(VIEWS_DIR)/polar_engine_SS.lib $(VIEWS_DIR)/polar_engine.lef &: $(VIEW_INPUTS)
	$(ENGINE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_SS

$(VIEWS_DIR)/polar_engine_FF.lib: $(VIEW_INPUTS)
	$(ENGINE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_FF

$(VIEWS_DIR)/polar_engine_TT.lib: $(VIEW_INPUTS)
	$(ENGINE_VIEW) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_LOG_NAME_STEM=views_TT

polar_engine-views: $(VIEWS_DIR)/polar_engine.lef $(VIEWS_DIR)/polar_engine_SS.lib \
                    $(VIEWS_DIR)/polar_engine_FF.lib $(VIEWS_DIR)/polar_engine_TT.lib

# TOP PHYSICAL STAGES
pdcch_decoder-synth: polar_engine-views

pdcch_decoder-cts: polar_engine-views
	$(TOP) cts

pdcch_decoder-route: polar_engine-views
	$(TOP) route

pdcch_decoder-final: polar_engine-views $(ENGINE_FINAL_RESULTS)/6_final.gds
	$(TOP) finish

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) pdcch_decoder-final

htree: pdcch_decoder-cts
	grep -h 'FLW-095' build/pdcch_decoder/logs/asap7/pdcch_decoder/base/4_1_cts.log

# SIGN-OFF
# Every level is taken to GDS and signed off in every mode, the engine first, then the project's own
# layout checks run on sign-off's netlists and parasitics. Every step runs, and the target fails if any
# of them failed.
SIGNOFF_OUT = build/signoff
# make signoff RELEASE=1 runs sign-off with its release bars, where nothing may be open, and compares the
# main figures with runs/signoff.csv instead of writing them
RELEASE ?=
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)

.PHONY: signoff polar_engine-signoff pdcch_decoder-signoff pdcch_decoder-eco pdcch_decoder-eco-final

polar_engine-signoff: $(ENGINE_FINAL_RESULTS)/6_final.odb $(ENGINE_FINAL_RESULTS)/6_final.gds
	signoff run signoff/polar_engine.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/polar_engine $(SIGNOFF_FLAGS)

pdcch_decoder-signoff: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds
	signoff run signoff/pdcch_decoder.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/pdcch_decoder $(SIGNOFF_FLAGS)

signoff:
	status=0; \
	$(MAKE) polar_engine-signoff || status=1; \
	$(MAKE) pdcch_decoder-signoff || status=1; \
	$(MAKE) -k checks-layout || status=1; \
	exit $$status

include mk/handoff.mk

# ECO
# The last violations of the routed engine are repaired on its database: port buffers, slew, setup and
# hold, then the touched nets are routed again. The result is the flow variant eco, which sign-off and
# the top read. The repairs keep the flow's barred cells out and move only new and resized cells, as the
# top's do. If detailed routing stops with DRT-1231 (FLW-984), the ECO is run again from the routed
# engine with the nets around the cells it named routed again too, at most three times in all.
ENGINE_ECO_CLEAR = $(ENGINE_ECO_RESULTS)/6_0_eco.clear
ENGINE_ECO_LOGS  = build/polar_engine/logs/asap7/polar_engine/eco
$(ENGINE_ECO_RESULTS)/6_final.odb $(ENGINE_ECO_RESULTS)/6_final.gds &: $(ENGINE_RESULTS)/6_final.odb flow/lib/eco.tcl \
                                                      flow/lib/eco_grid.tcl
	rm -f $(ENGINE_ECO_CLEAR)
	for try in 1 2 3; do \
	  $(ENGINE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$try \
	    ECO_SOURCE_DIR=$(CURDIR)/$(ENGINE_RESULTS) ECO_SDC=$(CURDIR)/$(ENGINE_RESULTS)/6_final.sdc \
	    ECO_STEPS="ports design setup hold grid" ECO_GRID_REACH=2.5 ECO_DONT_USE=1 ECO_LOCK=1 ECO_SKIP_BUFFERING=1 \
	    ECO_MAX_TRANSITION=300 ECO_PIN_KEEPOUT=1 ECO_CLEAR_FILE=$(CURDIR)/$(ENGINE_ECO_CLEAR) && break; \
	  test $$try -lt 3 && grep -q FLW-0984 $(ENGINE_ECO_LOGS)/6_0_eco_$$try.log || exit 1; \
	done
	$(ENGINE) FLOW_VARIANT=eco do-6_report do-gds

polar_engine-eco: $(ENGINE_ECO_RESULTS)/6_final.odb

# The supply vias on the register files' M4 bars are redrawn on the ECO's database (see the script).
$(ENGINE_FINAL_RESULTS)/6_final.odb $(ENGINE_FINAL_RESULTS)/6_final.gds &: $(ENGINE_ECO_RESULTS)/6_final.odb \
                                                          flow/polar_engine/macro_vias.tcl
	$(ENGINE) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/polar_engine/macro_vias.tcl RUN_LOG_NAME_STEM=6_0_vias \
	  ECO_SOURCE_DIR=$(CURDIR)/$(ENGINE_ECO_RESULTS)
	$(ENGINE) FLOW_VARIANT=final do-gds

polar_engine-final: $(ENGINE_FINAL_RESULTS)/6_final.gds

# The top's ECO runs in rounds, one corner and one mode each, because with both corners loaded the
# AXI clock takes the slow corner's latency at the fast one too, and because hold in scan shift is timed
# against its own clock. Against sign-off's constraints: port buffers and transition on placement
# estimates in both modes (the scan outputs are constant in the functional mode, so their long wires to
# the port buffers were seen only in scan shift, 1.2 ns in T8), setup and hold at the slow corner in the
# functional mode, hold at the slow corner in scan shift (with scan_en free, see flow/lib/eco.tcl),
# transition and hold at the fast corner in both. Transition is held to 300 ps, under the
# specification's 320. The last round keeps 20 ps of hold margin, because it routes every net again and
# T8 lost 12 ps of hold on an input path in scan shift there; in the functional round at FF the same
# margin took 2,000 buffers in T9. That round routes every net that a round changed, and
# renames nets that share an instance's name (the H-tree's), which the netlist cannot hold.
TOP_ECO = $(TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl ECO_SOURCE_DIR=$(CURDIR)/$(TOP_RESULTS) \
          ECO_SDC=$(CURDIR)/constraints/pdcch_decoder.sdc ECO_MAX_TRANSITION=300 ECO_LOCK=1 \
          ECO_DONT_USE=1 SETUP_SLACK_MARGIN=15

$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds &: $(TOP_RESULTS)/6_final.odb flow/lib/eco.tcl \
                                                    flow/pdcch_decoder/global_route.tcl flow/pdcch_decoder/engine_pins.tcl
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_0 CORNERS=slow ECO_MODE=func ECO_STEPS="ports design" ECO_ESTIMATE=1 \
	  ECO_ROUTE=0 ECO_OUTPUT=6_0_eco_0
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_0s CORNERS=slow ECO_MODE=scan_shift ECO_STEPS="design" ECO_ESTIMATE=1 \
	  ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_0.odb ECO_ROUTE=0 ECO_OUTPUT=6_0_eco_0s
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_1 CORNERS=slow ECO_MODE=func ECO_STEPS="design setup hold" \
	  ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_0s.odb ECO_ROUTE=0 ECO_OUTPUT=6_0_eco_1
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_2 CORNERS=slow ECO_MODE=scan_shift ECO_STEPS="hold" ECO_FREE_PORTS=scan_en \
	  ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_1.odb ECO_ROUTE=0 ECO_OUTPUT=6_0_eco_2
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_3 CORNERS=fast ECO_MODE=func ECO_STEPS="design hold" \
	  ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_2.odb ECO_ROUTE=0 ECO_OUTPUT=6_0_eco_3
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_eco_4 CORNERS=fast ECO_MODE=scan_shift ECO_STEPS="hold" ECO_FREE_PORTS=scan_en HOLD_SLACK_MARGIN=20 \
	  ECO_SOURCE_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_3.odb \
	  ECO_TOUCHED_IN="$(foreach n,0 0s 1 2 3,$(CURDIR)/$(TOP_ECO_RESULTS)/6_0_eco_$(n).touched)" ECO_REROUTE_ALL=1
	$(TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

pdcch_decoder-eco: $(TOP_ECO_RESULTS)/6_final.odb

# Rounds on the routed ECO database and its extracted parasitics, which route only the nets they touch.
# Rerouting every net in the ECO's last round moves the clock tree's arrivals, so T11's ECO left 12 hold
# misses of up to 3.4 ps at FF in scan shift (input paths into the AXI registers, whose tree arrives
# about 28 ps after the input delay's reference pin) and 4 pins up to 342 ps at SS, all on sign-off's
# parasitics. The result is the flow variant final, which sign-off, the hand-off and the layout checks
# read.
TOP_FINAL = $(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
            ECO_SOURCE_DIR=$(CURDIR)/$(TOP_ECO_RESULTS) ECO_SDC=$(CURDIR)/constraints/pdcch_decoder.sdc \
            ECO_MAX_TRANSITION=300 ECO_LOCK=1 ECO_DONT_USE=1 SETUP_SLACK_MARGIN=15

# If detailed routing stops with DRT-1231 (FLW-984), the routing round is run again from the first round's
# database with the nets around the cells it named routed again too, at most three times in all, as in the
# engine's ECO (T15's first try stopped at a scan flop's SE pin that no round had touched).
TOP_FINAL_CLEAR = $(TOP_FINAL_RESULTS)/6_0_final.clear
TOP_FINAL_LOGS  = build/pdcch_decoder/logs/asap7/pdcch_decoder/$(TOP_FINAL_VARIANT)
$(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds &: $(TOP_ECO_RESULTS)/6_final.odb flow/lib/eco.tcl
	rm -f $(TOP_FINAL_CLEAR)
	$(TOP_FINAL) RUN_LOG_NAME_STEM=6_0_final_0 CORNERS=slow ECO_MODE=func ECO_STEPS="design" \
	  ECO_ROUTE=0 ECO_OUTPUT=6_0_final_0
	for try in 1 2 3; do \
	  $(TOP_FINAL) RUN_LOG_NAME_STEM=6_0_final_1_$$try CORNERS=fast ECO_MODE=scan_shift ECO_STEPS="hold" \
	    ECO_FREE_PORTS=scan_en ECO_SOURCE_DB=$(CURDIR)/$(TOP_FINAL_RESULTS)/6_0_final_0.odb \
	    ECO_TOUCHED_IN=$(CURDIR)/$(TOP_FINAL_RESULTS)/6_0_final_0.touched \
	    ECO_CLEAR_FILE=$(CURDIR)/$(TOP_FINAL_CLEAR) && break; \
	  test $$try -lt 3 && grep -q FLW-0984 $(TOP_FINAL_LOGS)/6_0_final_1_$$try.log || exit 1; \
	done
	$(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_report
	$(MAKE) pdcch_decoder-final-setup
	$(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_report
	$(MAKE) pdcch_decoder-final-reconnect
	$(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_report do-gds

# Setup at SS in func on the routed and extracted result of the rounds above, routing only the nets it
# touches. The routing rounds move wires and add hold buffers, and T15's sign-off (S23) read -23.8 ps
# at SS after them (5 endpoints in the candidate enumerator), which no round had repaired. The round
# repairs by sizing alone (ECO_SKIP_BUFFERING, ECO_SKIP_CLONING, ECO_SKIP_PIN_SWAP), which keeps every
# net and its extracted wires: rebuffering needs each net's global route, which a routed database can
# lack for some pin (RSZ-0074), and a net that a buffer, a clone or a pin swap makes or changes is timed
# without wires (flow/lib/eco.tcl).
TOP_FINAL_SETUP_REPAIR = ECO_SKIP_BUFFERING=1 ECO_SKIP_CLONING=1 ECO_SKIP_PIN_SWAP=1
TOP_FINAL_CLEAR_SETUP = $(TOP_FINAL_RESULTS)/6_0_final_setup.clear
.PHONY: pdcch_decoder-final-setup
pdcch_decoder-final-setup:
	rm -f $(TOP_FINAL_CLEAR_SETUP)
	for try in 1 2 3; do \
	  $(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	    ECO_SOURCE_DIR=$(CURDIR)/$(TOP_FINAL_RESULTS) ECO_SDC=$(CURDIR)/constraints/pdcch_decoder.sdc \
	    ECO_MAX_TRANSITION=300 ECO_LOCK=1 ECO_DONT_USE=1 SETUP_SLACK_MARGIN=15 \
	    RUN_LOG_NAME_STEM=6_0_final_2_$$try CORNERS=slow ECO_MODE=func ECO_STEPS="setup" \
	    $(TOP_FINAL_SETUP_REPAIR) ECO_CLEAR_FILE=$(CURDIR)/$(TOP_FINAL_CLEAR_SETUP) && break; \
	  test $$try -lt 3 && grep -q FLW-0984 $(TOP_FINAL_LOGS)/6_0_final_2_$$try.log || exit 1; \
	done

# The setup round's pin swaps drop the parasitics of the nets they swap, so it saw T15's path from
# u_candidate_enumerator.carrier[0] as met (+15.5 ps) where its routed result reads -15.3 ps at SS: the
# NAND2 _32030_ hangs at the far end of the 63-load net of place8932, 86 ps of wire from it, while
# place8946, the buffer before place8932, already reaches 7 um from it. Its input moves to the net of
# place8946 (flow/lib/eco.tcl, step reconnect, which stops unless only buffers lie between), and only
# the two nets are routed again on the first try.
TOP_FINAL_RECONNECT = _32030_/B place8946/Y
TOP_FINAL_CLEAR_RECONNECT = $(TOP_FINAL_RESULTS)/6_0_final_reconnect.clear
.PHONY: pdcch_decoder-final-reconnect
pdcch_decoder-final-reconnect:
	rm -f $(TOP_FINAL_CLEAR_RECONNECT)
	for try in 1 2 3; do \
	  $(TOP) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	    ECO_SOURCE_DIR=$(CURDIR)/$(TOP_FINAL_RESULTS) ECO_SDC=$(CURDIR)/constraints/pdcch_decoder.sdc \
	    ECO_MAX_TRANSITION=300 ECO_LOCK=1 ECO_DONT_USE=1 \
	    RUN_LOG_NAME_STEM=6_0_final_3_$$try CORNERS=slow ECO_MODE=func ECO_STEPS="reconnect" \
	    ECO_RECONNECT="$(TOP_FINAL_RECONNECT)" ECO_SKIP_PIN_SPLITS=$$(test $$try = 1 && echo 1 || echo 0) \
	    ECO_CLEAR_FILE=$(CURDIR)/$(TOP_FINAL_CLEAR_RECONNECT) && break; \
	  test $$try -lt 3 && grep -q FLW-0984 $(TOP_FINAL_LOGS)/6_0_final_3_$$try.log || exit 1; \
	done

pdcch_decoder-eco-final: $(TOP_FINAL_RESULTS)/6_final.odb

# LAYOUT PICTURES
# Small PNGs of the routed levels for the README and the run records: the engine from its final DEF, the
# top from its final database, with the H-tree, the register trees and its own cells over the engine outlines
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(ASAP7_LEF)/fakeregfile_64x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef

.PHONY: pictures

pictures: $(ENGINE_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(ENGINE_FINAL_RESULTS)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=runs/polar_engine_route.png
	mkdir -p build/pictures
	openroad -python -no_splash -exit scripts/picture_shapes.py $(TOP_FINAL_RESULTS)/6_final.odb build/pictures/pdcch_decoder.json
	klayout -zz -r scripts/picture_render.py -rd shapes=build/pictures/pdcch_decoder.json -rd out=runs/pdcch_decoder_route.png
