# PROJECT CHECKS
# Each prints one PASS or FAIL line and exits nonzero on a miss or a missing input.
CHECKS_RTL    = check-four_state check-llr_latency check-gate_equivalence
CHECKS_LAYOUT = check-floorplan check-slvt_share check-hold_buffer_share check-clock_insertion check-flat_timing check-scan_shift

.PHONY: checks-rtl checks-layout $(CHECKS_RTL) $(CHECKS_LAYOUT)

checks-rtl: $(CHECKS_RTL)

checks-layout: $(CHECKS_LAYOUT)

# RTL
check-four_state:
	python3 scripts/checks/four_state.py

check-llr_latency:
	python3 scripts/checks/llr_latency.py

# The engine's RTL against release 1.0's, with its clock gates taken as enables
check-gate_equivalence:
	python3 scripts/checks/gate_equivalence.py

# LAYOUT
# The odb checks read both levels' 6_final.odb, the others sign-off's netlists and SPEF under build/signoff.
# The floorplan and scan targets of the placement check, held again on the databases that sign-off reads
check-floorplan:
	status=0; \
	python3 scripts/check_floorplan.py --block polar_engine build/polar_engine/results/asap7/polar_engine/final/6_final.odb || status=1; \
	python3 scripts/check_floorplan.py --block pdcch_decoder build/pdcch_decoder/results/asap7/pdcch_decoder/final/6_final.odb || status=1; \
	exit $$status

check-slvt_share:
	openroad -python -exit scripts/checks/slvt_share.py

check-hold_buffer_share:
	openroad -python -exit scripts/checks/hold_buffer_share.py

check-clock_insertion:
	python3 scripts/checks/clock_insertion.py

check-flat_timing:
	python3 scripts/checks/flat_timing.py

check-scan_shift:
	python3 scripts/checks/scan_shift.py

# REPORTS
# Clock lead of the engine's register files over its flops, on sign-off's routed engine at SS and FF
.PHONY: report-register_file_lead

report-register_file_lead:
	mkdir -p build/checks/register_file_lead
	for corner in SS FF; do \
	  CORNER=$$corner SIGNOFF_DIR=build/signoff/polar_engine FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit scripts/register_file_lead.tcl > build/checks/register_file_lead/$$corner.log || exit 1; \
	  grep -E '^(SS|FF) ' build/checks/register_file_lead/$$corner.log; \
	done
