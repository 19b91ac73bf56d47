# CI: sign-off's function checks with coverage (the RTL is frozen) on both levels and on
# the late change, the bank flow to placement with its checks, equivalence, early
# sign-off of both levels (the top on its synthesized netlist) and the floorplan targets
CI_STEP = BUILD=$(BUILD) scripts/ci_step.sh

.PHONY: ci ci-reset
ci-reset:
	rm -f $(BUILD)/ci/results

ci: ci-reset
	$(CI_STEP) lock signoff lock
	$(CI_STEP) function_qm_bank signoff run signoff/qm_bank.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function_qm_bank
	$(CI_STEP) function_qm_slice signoff run signoff/qm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function_qm_slice
	$(CI_STEP) late_change_sources $(MAKE) eco-src
	$(CI_STEP) function_qm_bank_eco signoff run signoff/qm_bank_eco.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_function_qm_bank_eco
	$(CI_STEP) place_qm_bank $(MAKE) place-qm_bank report-place-qm_bank
	$(CI_STEP) placement_qm_bank $(MAKE) check-place-qm_bank
	$(CI_STEP) floorplan_qm_bank $(MAKE) check-floorplan-qm_bank
	$(CI_STEP) floorplan_check_fails $(MAKE) test-check-floorplan
	$(CI_STEP) equivalence_qm_bank $(MAKE) equivalence-qm_bank
	$(CI_STEP) early_qm_bank $(MAKE) early-qm_bank
	$(CI_STEP) views_qm_bank $(MAKE) views-qm_bank qm_bank_VIEW_ODB=3_6_place_repair_timing.odb VIEW_ESTIMATE=1
	$(CI_STEP) synth_qm_slice $(MAKE) synth-qm_slice
	$(CI_STEP) early_qm_slice signoff run signoff/qm_slice.toml --early $(BUILD)/qm_slice/synth/qm_slice.v -j $(THREADS) --out $(BUILD)/signoff/qm_slice.early
	BUILD=$(BUILD) scripts/ci_summary.sh
