# protocol models (outside CI) and the bench's sweep of the request-queue depth
.PHONY: model sweep function

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD)) THREADS=4 model

sweep:
	BUILD=$(BUILD) scripts/req_depth_sweep.sh

function:
	signoff run signoff/qm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function_qm_slice
