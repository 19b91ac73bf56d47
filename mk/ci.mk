# CI: sign-off's function checks with coverage (the RTL is frozen) on both levels and on
# the late change, the top's design and bench checks at request queue depths 4 and 16,
# the bank flow to placement with its checks, equivalence, early sign-off of both
# levels (the top on its synthesized netlist) and the floorplan targets
# each step runs alone, so the make flags of the two streams are not passed on
CI_STEP = env -u MAKEFLAGS -u MFLAGS BUILD=$(BUILD) scripts/ci_step.sh

.PHONY: ci ci-reset
ci-reset:
	rm -f $(BUILD)/ci/results

# two streams side by side: the top's function check, which is the longest step, and
# the flow steps followed by the bank's function checks on fewer threads, so that the
# two streams together stay within the machine's cores
CI_SIDE_THREADS ?= 6

ci: ci-reset
	$(CI_STEP) lock signoff lock
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	BUILD=$(BUILD) scripts/ci_summary.sh

.PHONY: ci-function ci-flow
ci-function:
	$(CI_STEP) function_qm_slice signoff run signoff/qm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function_qm_slice

ci-flow:
	$(CI_STEP) place_qm_bank $(MAKE) place-qm_bank report-place-qm_bank
	$(CI_STEP) placement_qm_bank $(MAKE) check-place-qm_bank
	$(CI_STEP) floorplan_qm_bank $(MAKE) check-floorplan-qm_bank
	$(CI_STEP) floorplan_check_fails $(MAKE) test-check-floorplan
	$(CI_STEP) equivalence_qm_bank $(MAKE) equivalence-qm_bank
	$(CI_STEP) early_qm_bank $(MAKE) early-qm_bank
	$(CI_STEP) views_qm_bank $(MAKE) views-qm_bank qm_bank_VIEW_ODB=3_6_place_repair_timing.odb VIEW_ESTIMATE=1
	$(CI_STEP) synth_qm_slice $(MAKE) synth-qm_slice
	$(CI_STEP) early_qm_slice signoff run signoff/qm_slice.toml --early $(BUILD)/qm_slice/synth/qm_slice.v -j $(THREADS) --out $(BUILD)/signoff/qm_slice.early
	$(CI_STEP) function_qm_slice_depth4 $(MAKE) function-depth4 THREADS=$(CI_SIDE_THREADS)
	$(CI_STEP) function_qm_slice_depth16 $(MAKE) function-depth16 THREADS=$(CI_SIDE_THREADS)
	$(CI_STEP) function_qm_bank signoff run signoff/qm_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_SIDE_THREADS) --out $(BUILD)/signoff/ci_function_qm_bank
	$(CI_STEP) late_change_sources $(MAKE) eco-src
	$(CI_STEP) function_qm_bank_eco signoff run signoff/qm_bank_eco.toml --only lock,design,bench,coverage -j $(CI_SIDE_THREADS) --out $(BUILD)/signoff/ci_function_qm_bank_eco
