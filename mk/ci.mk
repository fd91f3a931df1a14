# CONTINUOUS INTEGRATION
# Each sign-off run gets its own folder, because a run empties the folder it writes to
CI_OUT = build/ci
# Jobs of sign-off's function checks, which run beside the engine's flow at NUM_CORES threads
CI_JOBS ?= 6

.PHONY: ci-function ci-model ci-checks

ci-function:
	signoff run signoff/polar_engine.toml -j $(CI_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/polar_engine
	signoff run signoff/pdcch_decoder.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pdcch_decoder

ci-model:
	python3 model/selftest.py
	python3 model/gen_cases.py --check
	python3 model/schedule.py --check

ci-checks: check-four_state check-llr_latency floorplan-case eco-case
