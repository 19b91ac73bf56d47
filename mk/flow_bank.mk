qm_bank_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/qm_bank.json"))["files"]))')
qm_bank_SDC := constraints/qm_bank_func.sdc
qm_bank_MODE_SDCS := constraints/qm_bank_func.sdc constraints/qm_bank_shift.sdc
qm_bank_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
qm_bank_CLOCKS := clk
qm_bank_SCAN_HELD := scan_en test_mode
qm_bank_SCAN_OUTPUTS := scan_out
qm_bank_VIEW_CORNERS := slow typical fast
qm_bank_LAYOUT_SCRIPTS := $(filter-out flow/scripts/top_%,$(wildcard flow/scripts/*.tcl))

$(eval $(call level_flow,qm_bank))

# floorplan and scan targets of the placed bank
qm_bank_LEFS = $(shell sed -n 's/^\(SC_LEF\|ADDITIONAL_LEFS\): //p' $(qm_bank_DIR)/synth/flow_settings.txt)
# the outline is fixed at 56% of the routed area, and the placed bank, without
# its clock tree and hold buffers, lies a few points below that
qm_bank_FLOORPLAN_TARGETS := --top-layer M6 --utilization 56 --least-utilization 50 --most-utilization 56 --aspect 2 --macros 5

.PHONY: check-floorplan-qm_bank test-check-floorplan early-qm_bank ci-flow-bank
check-floorplan-qm_bank:
	$(PYTHON) scripts/check_floorplan.py --def $(qm_bank_PLACED)/qm_bank.def \
		$(foreach lef,$(qm_bank_LEFS),--lef $(lef)) --config flow/qm_bank/config.mk $(qm_bank_FLOORPLAN_TARGETS)

# the check must fail on a layout that breaks the targets, for the reasons listed
test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/layout.def \
		--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		--config tests/cases/floorplan_bad/config.mk $(qm_bank_FLOORPLAN_TARGETS) \
		> $(BUILD)/check_floorplan_bad.log; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	test $$status -eq 1 && grep -x -f tests/cases/floorplan_bad/expected.txt $(BUILD)/check_floorplan_bad.log | \
		diff -q - tests/cases/floorplan_bad/expected.txt > /dev/null

# sign-off's early checks on the placed layout
early-qm_bank:
	signoff run signoff/qm_bank.toml --early $(BUILD)/qm_bank/placed/qm_bank.def -j $(THREADS) --out $(BUILD)/signoff/qm_bank.early

# synthesis to placement, with the checks that gate a landing
ci-flow-bank:
	$(MAKE) place-qm_bank
	$(MAKE) report-place-qm_bank
	$(MAKE) check-place-qm_bank
	$(MAKE) check-floorplan-qm_bank
	$(MAKE) test-check-floorplan
	$(MAKE) equivalence-qm_bank
	$(MAKE) early-qm_bank

# sign-off of the routed bank: all checks, or timing alone between layouts
.PHONY: signoff-qm_bank signoff-timing-qm_bank
signoff-qm_bank:
	signoff run signoff/qm_bank.toml -j $(THREADS) --out $(BUILD)/signoff/qm_bank

signoff-timing-qm_bank:
	signoff run signoff/qm_bank.toml --only slack,electrical,clocks -j $(THREADS) --out $(BUILD)/signoff/qm_bank_timing
