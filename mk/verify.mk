# protocol models (outside CI) and the bench's sweep of the request-queue depth
.PHONY: model sweep function

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD)) THREADS=4 model

sweep:
	BUILD=$(BUILD) scripts/req_depth_sweep.sh

function:
	signoff run signoff/qm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function_qm_slice

# every level from its sources to GDS, sign-off and the project's own checks;
# the two banks are judged side by side on half the threads each, and the
# two top-level runs one after the other, since two of them at once need more
# memory than 48 GB; every step runs on whatever the others gave, and the
# target fails if any failed
BANK_JUDGE_THREADS ?= 7
.PHONY: signoff
signoff:
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) final-qm_bank views-qm_bank || status=1; \
	$(MAKE) layout-qm_slice views-qm_slice || status=1; \
	$(MAKE) synth-qm_bank_eco eco-qm_bank views-qm_bank_eco || status=1; \
	$(MAKE) eco-qm_slice || status=1; \
	$(MAKE) signoff-qm_bank THREADS=$(BANK_JUDGE_THREADS) > $(BUILD)/signoff/judge_qm_bank.log 2>&1 & bank=$$!; \
	$(MAKE) signoff-qm_bank_eco THREADS=$(BANK_JUDGE_THREADS) || status=1; \
	wait $$bank || status=1; \
	cat $(BUILD)/signoff/judge_qm_bank.log; \
	$(MAKE) checks-qm_bank || status=1; \
	signoff run signoff/qm_slice.toml -j $(THREADS) --out $(BUILD)/signoff/qm_slice || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) checks-qm_slice || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	$(MAKE) signoff-qm_slice_eco || status=1; \
	$(MAKE) check-cases || status=1; \
	exit $$status

# hand-off views of both levels, collected in one folder
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff:
	$(MAKE) final-qm_bank views-qm_bank layout-qm_slice views-qm_slice
	$(MAKE) synth-qm_bank_eco eco-qm_bank views-qm_bank_eco eco-qm_slice
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/qm_bank $(HANDOFF)/qm_slice $(HANDOFF)/qm_bank_eco $(HANDOFF)/qm_slice_eco
	cp $(BUILD)/qm_bank/final/qm_bank.gds $(BUILD)/qm_bank/final/qm_bank.v $(BUILD)/qm_bank/final/qm_bank.def $(HANDOFF)/qm_bank/
	cp $(BUILD)/qm_bank/views/qm_bank.lef $(BUILD)/qm_bank/views/qm_bank_*.lib $(HANDOFF)/qm_bank/
	cp $(BUILD)/qm_bank/orfs/results/asap7/qm_bank/base/6_final_*.spef $(HANDOFF)/qm_bank/
	cp constraints/qm_bank_func.sdc constraints/qm_bank_shift.sdc $(HANDOFF)/qm_bank/
	cp $(BUILD)/qm_slice/final/qm_slice.gds $(BUILD)/qm_slice/final/qm_slice.v $(BUILD)/qm_slice/final/qm_slice.def $(BUILD)/qm_slice/final/qm_slice.spef $(HANDOFF)/qm_slice/
	cp $(BUILD)/qm_slice/views/qm_slice.lef $(BUILD)/qm_slice/views/qm_slice_*.lib $(HANDOFF)/qm_slice/
	cp constraints/qm_slice_func.sdc constraints/qm_slice_shift.sdc $(HANDOFF)/qm_slice/
	cp $(BUILD)/qm_bank_eco/final/qm_bank.gds $(BUILD)/qm_bank_eco/final/qm_bank.v $(BUILD)/qm_bank_eco/final/qm_bank.def $(HANDOFF)/qm_bank_eco/
	cp $(QM_BANK_ECO_RESULTS)/6_final.odb $(QM_BANK_ECO_RESULTS)/6_final.spef $(HANDOFF)/qm_bank_eco/
	cp $(BUILD)/qm_bank_eco/views/qm_bank.lef $(BUILD)/qm_bank_eco/views/qm_bank_*.lib $(HANDOFF)/qm_bank_eco/
	cp $(BUILD)/qm_slice_eco/final/qm_slice.gds $(HANDOFF)/qm_slice_eco/
	cp $(BUILD)/qm_slice/flat/summary_*.txt $(HANDOFF)/qm_slice/
	ls $(HANDOFF)/qm_bank $(HANDOFF)/qm_slice $(HANDOFF)/qm_bank_eco $(HANDOFF)/qm_slice_eco

# the top's design and bench checks at the smallest and largest request queue
# depth, from a copy of the design description with the depth defined
$(BUILD)/designs/qm_slice_depth%.json: design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); design["defines"] = {"QM_REQ_DEPTH": int(sys.argv[1])}; json.dump(design, open(sys.argv[2], "w"), indent=2)' $* $@

.PHONY: function-depth4 function-depth16
function-depth4 function-depth16: function-depth%: $(BUILD)/designs/qm_slice_depth%.json
	signoff run signoff/qm_slice_depth.toml -D depth=$* --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/qm_slice_depth$*
