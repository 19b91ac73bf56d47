# top level: the banks enter as macros through their abstract views
qm_slice_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
qm_slice_SDC := constraints/qm_slice_func.sdc
qm_slice_MODE_SDCS := constraints/qm_slice_func.sdc constraints/qm_slice_shift.sdc
qm_slice_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
qm_slice_CLOCKS := clk pclk
qm_slice_SCAN_HELD := scan_en test_mode
qm_slice_SCAN_OUTPUTS := scan_out
qm_slice_VIEW_CORNERS := slow fast
qm_slice_LAYOUT_SCRIPTS := $(wildcard flow/scripts/top_*.tcl) flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl
QM_BANK_VIEWS ?= $(BUILD)/qm_bank/views
qm_slice_FLOW_VARS = BANK_VIEWS=$(abspath $(QM_BANK_VIEWS))

$(eval $(call level_flow,qm_slice))

# the worst path to each failing end at the slow corner, with its split between
# cells and wires and the distance it spans
.PHONY: paths-qm_slice image-qm_slice early-qm_slice
paths-qm_slice:
	mkdir -p $(qm_slice_PLACED)
	$(qm_slice_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_paths.tcl RUN_LOG_NAME_STEM=paths \
		PATHS_DESIGN=$(qm_slice_PLACED_ODB) PATHS_SDC=3_place.sdc PATHS_COUNT=200 \
		PATHS_REPORT=$(qm_slice_PLACED)/failing_paths.txt PATHS_DETAIL=$(qm_slice_PLACED)/failing_detail.txt \
		> $(qm_slice_PLACED)/paths.log 2>&1
	head -n 22 $(qm_slice_PLACED)/failing_paths.txt

# the documents' picture of the placed top, drawn at 0.25 um a pixel so that the
# cells show, then halved (ImageMagick, from Debian's imagemagick package)
image-qm_slice:
	$(MAKE) picture-qm_slice PICTURE_RESOLUTION=0.25
	mkdir -p doc/images
	magick $(qm_slice_PLACED)/qm_slice_placed.png -resize 50% -colors 64 doc/images/qm_slice_placed.png

# constraints and taps before routing, on the placed layout
early-qm_slice:
	signoff run signoff/qm_slice.toml --early $(qm_slice_PLACED)/qm_slice.def -j $(THREADS) --out $(BUILD)/signoff/qm_slice.early

# the routed top with the banks' GDS merged, and its parasitics for flat timing
.PHONY: layout-qm_slice
layout-qm_slice: final-qm_slice
	cp $(qm_slice_RESULTS)/6_final.spef $(qm_slice_FINAL)/qm_slice.spef

# picture of the routed top for the documents
.PHONY: image-routed-qm_slice
image-routed-qm_slice:
	$(MAKE) picture-routed-qm_slice
	mkdir -p doc/images
	magick $(qm_slice_FINAL)/qm_slice_routed.png -resize 50% -colors 64 doc/images/qm_slice_routed.png

# flat timing of the routed top and its routed banks in both modes, one corner
# a session; the banks' parasitics are extracted from their final DEF
QM_FLAT ?= $(abspath $(BUILD))/qm_slice/flat
QM_BANK_FINAL ?= $(abspath $(BUILD))/qm_bank/final
QM_FLAT_BANKS := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
QM_FLAT_CORNERS := slow fast
QM_REGISTER_FILE := fakeregfile_128x64

$(QM_FLAT)/qm_bank.spef: $(QM_BANK_FINAL)/qm_bank.def
	mkdir -p $(@D)
	$(qm_slice_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flat_extract.tcl RUN_LOG_NAME_STEM=flat_extract \
		EXTRACT_DEF=$< EXTRACT_LEFS=lef/$(QM_REGISTER_FILE).lef EXTRACT_SPEF=$@.new > $(QM_FLAT)/extract.log 2>&1
	mv $@.new $@

# each mode and corner passes only with its own PASS line, so negative setup
# or hold slack, or a total below zero, fails the target after all have run
.PHONY: flat-timing
flat-timing: $(QM_FLAT)/qm_bank.spef
	rm -f $(QM_FLAT)/summary_*.txt
	status=0; \
	for sdc in $(qm_slice_MODE_SDCS); do \
		mode=$$(basename $$sdc .sdc | sed 's/^qm_slice_//'); \
		for corner in $(QM_FLAT_CORNERS); do \
			log=$(QM_FLAT)/$${mode}_$$corner.log; \
			$(qm_slice_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$${mode}_$$corner \
				FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(QM_FLAT) FLAT_BANKS='$(QM_FLAT_BANKS)' \
				FLAT_REGISTER_FILE_LIB=lib/NLDM/$(QM_REGISTER_FILE).lib \
				FLAT_TOP_NETLIST=$(abspath $(qm_slice_FINAL))/qm_slice.v FLAT_TOP_SPEF=$(abspath $(qm_slice_FINAL))/qm_slice.spef \
				FLAT_BANK_NETLIST=$(QM_BANK_FINAL)/qm_bank.v FLAT_BANK_SPEF=$(QM_FLAT)/qm_bank.spef \
				FLAT_SDC=$(CURDIR)/$$sdc > $$log 2>&1; \
			if grep -q "^PASS flat timing of $$mode at $$corner: " $$log && ! grep -q "^FAIL " $$log; then \
				grep "^PASS flat timing of " $$log; \
			else \
				grep "^FAIL flat timing of " $$log || { tail -n 20 $$log; echo "FAIL flat timing of $$mode at $$corner: no verdict, see $$log"; }; \
				status=1; \
			fi; \
		done; \
	done; \
	head -n 8 $(QM_FLAT)/summary_*.txt; \
	exit $$status
