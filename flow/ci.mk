# CONTINUOUS INTEGRATION
# RTL checks at both levels, the partition through placement,
# the top's synthesis on the partition's placed views and its floorplan, the early sign-off of
# both levels, the floorplan checks of both levels and the power window of both sign-offs.
SIGNOFF_CORES ?= 6

.PHONY: ci ci-rtl ci-model ci-flow ci-early

ci: ci-model ci-rtl ci-flow ci-early check-floorplan-rxfe_trib check-floorplan-rxfe workload-window
	@echo "ci: every step passed"

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check
	scripts/check_taps.sh
	tests/proofs/root_shift.sh
	tests/proofs/lms_gate.sh

ci-rtl:
	signoff run signoff/rxfe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_rxfe_rtl
	signoff run signoff/rxfe_trib.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_rxfe_trib_rtl

ci-flow: place-rxfe_trib
	$(MAKE) views-rxfe_trib synth-rxfe floorplan-rxfe

ci-early: ci-flow
	signoff run signoff/rxfe_trib.toml --early build/rxfe_trib/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_rxfe_trib_early
	signoff run signoff/rxfe.toml --early build/rxfe/results/asap7/rxfe/base/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/ci_rxfe_early
