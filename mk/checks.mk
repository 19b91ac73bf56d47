include tools/checks.mk

# checks of a finished level that sign-off does not make; each prints one PASS
# or FAIL line with its figure, and fails when it cannot run
STA ?= sta
CHECK_RUN = sh scripts/check_run.sh
CHECK_DIR := $(BUILD)/checks
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS = $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# limits
MOST_SLVT_PCT := 35
BANK_UTILIZATION_PCT := 56
WIDEST_CHANNEL_UM := 10
CONTROL_OUTPUTS := valid|ready|credit|evt|apb_pready|apb_pslverr

# cell models of every threshold flavour, built from the kit's RVT models
CELL_MODELS := $(CHECK_DIR)/asap7_cells.v
$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --models $(ASAP7_DIR)/verilog/stdcell -o $@

# rules of one level, called with its name. A level sets NAME_DESIGN (its
# design description), NAME_CHAIN_SOURCES (arguments of scan_chains.py),
# NAME_SIM_NETLISTS (its final netlist and those of the blocks inside it),
# NAME_SIM_MODELS (models of its macros), NAME_MACRO_CELLS and
# NAME_UTILIZATION_ARGS, and before the call NAME_CHAIN_DEPENDS where its chain
# list needs another level's. Any of the files can be given on make's command line,
# as the test cases below do.
define level_checks

$(1)_CHECKS ?= $(CHECK_DIR)/$(1)
$(1)_FINAL_NETLIST ?= $(BUILD)/$(1)/final/$(1).v
$(1)_FINAL_DEF ?= $(BUILD)/$(1)/final/$(1).def
$(1)_SIM_NETLISTS ?= $$($(1)_FINAL_NETLIST)
$(1)_PORT_NETLIST ?= $$(firstword $$($(1)_SIM_NETLISTS))
$(1)_RESET_FILES ?= $$($(1)_SIM_NETLISTS)
$(1)_CLOCK_NETLISTS ?= $$($(1)_FINAL_NETLIST)
$(1)_CLOCK_SDC ?= $$($(1)_SDC)
$(1)_CLOCK_SPEF_SS ?= $$($(1)_RESULTS)/6_final_slow.spef
$(1)_CLOCK_SPEF_FF ?= $$($(1)_RESULTS)/6_final_fast.spef

.PHONY: checks-$(1) chains-$(1) scan-shift-$(1) reset-unknowns-$(1) vt-share-$(1) utilization-$(1) clock-report-$(1)

chains-$(1): $$($(1)_CHAIN_DEPENDS)
	mkdir -p $$($(1)_CHECKS)
	$$(PYTHON) scripts/scan_chains.py $$($(1)_CHAIN_SOURCES) -o $$($(1)_CHECKS)/chains.txt

# scan shift through every chain, scan_en and test_mode high, on the netlist,
# with the level's rules for the ports while it shifts
scan-shift-$(1): $$(CELL_MODELS) chains-$(1)
	$$(PYTHON) scripts/sim_harness.py scan --level $(1) --design $$($(1)_DESIGN) \
		$$(foreach netlist,$$($(1)_SIM_NETLISTS),--netlist $$(netlist)) --chains $$($(1)_CHECKS)/chains.txt \
		$$(foreach port,$$($(1)_SCAN_HELD),--hold $$(port)=1) -o $$($(1)_CHECKS)/scan_harness.sv
	$$(CHECK_RUN) $$($(1)_CHECKS)/scan_shift.log "scan shift of $(1)" \
		$$(SIMULATE_CHECK) scan_shift_tb $$(CELL_MODELS) $$($(1)_SIM_MODELS) $$($(1)_SIM_NETLISTS) \
		$$($(1)_SHIFT_RULES) $$($(1)_CHECKS)/scan_harness.sv tests/scan_shift_tb.sv

# control outputs known after reset, from an unknown start
reset-unknowns-$(1): $$(CELL_MODELS)
	mkdir -p $$($(1)_CHECKS)
	$$(PYTHON) scripts/sim_harness.py reset --level $(1) --design $$($(1)_DESIGN) --netlist $$($(1)_PORT_NETLIST) \
		--controls '$$(CONTROL_OUTPUTS)' -o $$($(1)_CHECKS)/reset_harness.sv
	$$(CHECK_RUN) $$($(1)_CHECKS)/reset_unknowns.log "reset unknowns of $(1)" \
		$$(SIMULATE_CHECK) reset_x_tb $$(CELL_MODELS) $$($(1)_SIM_MODELS) $$($(1)_RESET_FILES) \
		$$($(1)_CHECKS)/reset_harness.sv tests/reset_x_tb.sv

vt-share-$(1):
	$$(CHECK_RUN) $$($(1)_CHECKS)/vt_share.log "threshold flavours of $(1)" \
		$$(PYTHON) scripts/vt_share.py --level $(1) --netlist $$($(1)_FINAL_NETLIST) --most-slvt $$(MOST_SLVT_PCT)

utilization-$(1):
	$$(CHECK_RUN) $$($(1)_CHECKS)/utilization.log "utilization of $(1)" \
		$$(PYTHON) scripts/utilization.py --level $(1) --def $$($(1)_FINAL_DEF) \
		$$(foreach lef,$$(ASAP7_LEFS) $$($(1)_BLOCK_LEFS),--lef $$(lef)) $$($(1)_UTILIZATION_ARGS)

# insertion delay and skew at the slow and fast corners, one session each, from
# the parasitics that the level's views were written with
clock-report-$(1):
	mkdir -p $$($(1)_CHECKS)
	$$($(1)_FLOW) -s print-SLOW_LIB_FILES print-FAST_LIB_FILES > $$($(1)_CHECKS)/libraries.txt
	status=0; \
	for corner in SS FF; do \
		case $$$$corner in SS) speed=SLOW spef='$$($(1)_CLOCK_SPEF_SS)' ;; FF) speed=FAST spef='$$($(1)_CLOCK_SPEF_FF)' ;; esac; \
		if [ -n "$$$$spef" ] && [ ! "$$$$spef" -nt '$$($(1)_FINAL_NETLIST)' ]; then \
			echo "FAIL clock report of $(1) at $$$$corner: parasitics $$$$spef missing or older than the netlist" \
				| tee $$($(1)_CHECKS)/clock_$$$$corner.log; \
			status=1; continue; \
		fi; \
		CLOCK_CORNER=$$$$corner CLOCK_LEVEL=$(1) CLOCK_SPEF=$$$$spef \
		CLOCK_LIBS="$$$$(sed -n "s/^$$$${speed}_LIB_FILES: //p" $$($(1)_CHECKS)/libraries.txt)" \
		CLOCK_NETLISTS='$$($(1)_CLOCK_NETLISTS)' CLOCK_SDC='$$($(1)_CLOCK_SDC)' \
		CLOCK_MACRO_CELLS='$$($(1)_MACRO_CELLS)' \
		CLOCK_SKIP_PORTS='$$($(1)_CLOCKS) $$($(1)_SCAN_HELD) scan_in* scan_out*' \
		CLOCK_REPORT=$$($(1)_CHECKS)/clock_$$$$corner.txt \
		$$(CHECK_RUN) $$($(1)_CHECKS)/clock_$$$$corner.log "clock report of $(1) at $$$$corner" \
			$$(STA) -no_init -exit scripts/clock_report.tcl || status=1; \
	done; \
	cat $$($(1)_CHECKS)/clock_SS.txt $$($(1)_CHECKS)/clock_FF.txt > $$($(1)_CHECKS)/clock_report.txt 2>/dev/null; \
	exit $$$$status

# all five, each run whatever the others gave, and their verdicts
checks-$(1):
	rm -f $$($(1)_CHECKS)/*.log
	status=0; \
	for check in scan-shift reset-unknowns vt-share utilization clock-report; do \
		$$(MAKE) --no-print-directory $$$$check-$(1) > /dev/null 2>&1 || status=1; \
	done; \
	for log in scan_shift reset_unknowns vt_share utilization clock_SS clock_FF; do \
		grep -h '^PASS \|^FAIL ' $$($(1)_CHECKS)/$$$$log.log 2>/dev/null || echo "FAIL $$$$log of $(1): no verdict"; \
	done; \
	exit $$$$status

endef

# bank: chain lengths as the stitching step logged them
qm_bank_DESIGN := designs/qm_bank.json
qm_bank_CHAIN_SOURCES = --log $(qm_bank_WORK)/logs/asap7/qm_bank/base/3_1_place_gp_skip_io.log
qm_bank_SIM_MODELS := model/fakeregfile_128x64.sv
qm_bank_MACRO_CELLS := fakeregfile_128x64
qm_bank_UTILIZATION_ARGS = --most-utilization $(BANK_UTILIZATION_PCT)
$(eval $(call level_checks,qm_bank))

# top: chains 0 to 7 run through its own flops and then every bank, chain 8 is
# on pclk; the banks are simulated as their netlist and timed by their views
qm_slice_DESIGN := design.json
qm_slice_CHAIN_DEPENDS := chains-qm_bank
qm_slice_CHAIN_SOURCES = --log $(qm_slice_WORK)/logs/asap7/qm_slice/base/3_1_place_gp_skip_io.log \
	--bank-chains $(qm_bank_CHECKS)/chains.txt --banks 8
qm_slice_SIM_NETLISTS = $(qm_slice_FINAL_NETLIST) $(qm_bank_FINAL_NETLIST)
qm_slice_SIM_MODELS := model/fakeregfile_128x64.sv
qm_slice_SHIFT_RULES := tests/shift_bus_rule.sv
qm_slice_MACRO_CELLS := fakeregfile_128x64 qm_bank
qm_slice_BLOCK_LEFS = $(QM_BANK_VIEWS)/qm_bank.lef
qm_slice_UTILIZATION_ARGS = --block qm_bank --widest-channel $(WIDEST_CHANNEL_UM)
$(eval $(call level_checks,qm_slice))

# faulty cases: each check must fail on its case, for the reasons in expected.txt
CHECK_CASES := scan_chain_broken scan_flops_swapped reset_missing vt_share_high utilization_high channels_wide \
	apb_busy_in_shift flat_timing_tight
CASE_DIR := $(CHECK_DIR)/cases
.PHONY: check-cases $(addprefix case-,$(CHECK_CASES))

case-scan_chain_broken case-scan_flops_swapped: case-%: $(CELL_MODELS)
	mkdir -p $(CASE_DIR)/$*
	$(PYTHON) scripts/netlist_edit.py --level qm_bank --netlist $(qm_bank_FINAL_NETLIST) \
		--edits tests/cases/$*/edits.txt -o $(CASE_DIR)/$*/qm_bank.v
	$(CHECK_RUN) --expect tests/cases/$*/expected.txt $(CASE_DIR)/$*/case.log "case $*" \
		$(MAKE) --no-print-directory scan-shift-qm_bank qm_bank_SIM_NETLISTS=$(CASE_DIR)/$*/qm_bank.v qm_bank_CHECKS=$(CASE_DIR)/$*

case-reset_missing: $(CELL_MODELS)
	mkdir -p $(CASE_DIR)/reset_missing
	$(PYTHON) scripts/netlist_edit.py --level qm_bank --netlist $(qm_bank_FINAL_NETLIST) \
		--edits tests/cases/reset_missing/edits.txt -o $(CASE_DIR)/reset_missing/qm_bank.v
	$(CHECK_RUN) --expect tests/cases/reset_missing/expected.txt $(CASE_DIR)/reset_missing/case.log "case reset_missing" \
		$(MAKE) --no-print-directory reset-unknowns-qm_bank qm_bank_SIM_NETLISTS=$(CASE_DIR)/reset_missing/qm_bank.v \
		qm_bank_CHECKS=$(CASE_DIR)/reset_missing

case-vt_share_high:
	$(CHECK_RUN) --expect tests/cases/vt_share_high/expected.txt $(CASE_DIR)/vt_share_high/case.log "case vt_share_high" \
		$(MAKE) --no-print-directory vt-share-qm_bank qm_bank_FINAL_NETLIST=tests/cases/vt_share_high/netlist.v \
		qm_bank_CHECKS=$(CASE_DIR)/vt_share_high

case-utilization_high:
	$(CHECK_RUN) --expect tests/cases/utilization_high/expected.txt $(CASE_DIR)/utilization_high/case.log "case utilization_high" \
		$(MAKE) --no-print-directory utilization-qm_bank qm_bank_FINAL_DEF=tests/cases/utilization_high/layout.def \
		qm_bank_CHECKS=$(CASE_DIR)/utilization_high

case-channels_wide:
	$(CHECK_RUN) --expect tests/cases/channels_wide/expected.txt $(CASE_DIR)/channels_wide/case.log "case channels_wide" \
		$(MAKE) --no-print-directory utilization-qm_slice qm_slice_FINAL_DEF=tests/cases/channels_wide/layout.def \
		qm_slice_BLOCK_LEFS=tests/cases/channels_wide/qm_bank.lef qm_slice_CHECKS=$(CASE_DIR)/channels_wide

case-apb_busy_in_shift: $(CELL_MODELS)
	$(CHECK_RUN) --expect tests/cases/apb_busy_in_shift/expected.txt $(CASE_DIR)/apb_busy_in_shift/case.log \
		"case apb_busy_in_shift" \
		$(MAKE) --no-print-directory scan-shift-qm_slice qm_slice_SCAN_HELD='$(qm_slice_SCAN_HELD) apb_psel' \
		qm_slice_CHECKS=$(CASE_DIR)/apb_busy_in_shift qm_bank_CHECKS=$(CASE_DIR)/apb_busy_in_shift/qm_bank

# flat timing of the routed top at the slow corner under constraints that no
# layout meets
case-flat_timing_tight:
	$(CHECK_RUN) --expect tests/cases/flat_timing_tight/expected.txt $(CASE_DIR)/flat_timing_tight/case.log \
		"case flat_timing_tight" \
		$(MAKE) --no-print-directory flat-timing QM_FLAT=$(abspath $(CASE_DIR))/flat_timing_tight QM_FLAT_CORNERS=slow \
		qm_slice_MODE_SDCS=tests/cases/flat_timing_tight/qm_slice_func.sdc

check-cases:
	status=0; \
	for name in $(CHECK_CASES); do \
		output=$$($(MAKE) --no-print-directory case-$$name 2>&1) || status=1; \
		echo "$$output" | grep "^PASS case $$name\|^FAIL case $$name" || echo "FAIL case $$name: no verdict"; \
	done; \
	exit $$status
