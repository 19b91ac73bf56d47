# make BUILD=folder runs both models; each run is cut at 300 s
BUILD ?= /tmp/qm-model
THREADS ?= 4
OUT := $(BUILD)/model

RUNS := link_protocol state_pipeline

.PHONY: model clean
model: $(RUNS:%=$(OUT)/%.log)

.PRECIOUS: $(OUT)/%.m $(OUT)/%.c $(OUT)/%.bin

$(OUT)/%.m: %.m
	mkdir -p $(OUT)
	cp $< $@

$(OUT)/%.c: $(OUT)/%.m
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that fails or reaches the cut leaves its output in .run and stops make
$(OUT)/%.log: $(OUT)/%.bin
	timeout 300 $< > $(OUT)/$*.run 2>&1 || { tail -n 30 $(OUT)/$*.run; exit 1; }
	mv $(OUT)/$*.run $@
	tail -n 6 $@

clean:
	rm -rf $(OUT)
