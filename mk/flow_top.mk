# top level: the banks enter as macros through their abstract views
qm_slice_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
qm_slice_SDC := constraints/qm_slice_func.sdc
qm_slice_MODE_SDCS := constraints/qm_slice_func.sdc constraints/qm_slice_shift.sdc
qm_slice_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
qm_slice_CLOCKS := clk pclk
qm_slice_SCAN_HELD := scan_en test_mode
qm_slice_SCAN_OUTPUTS := scan_out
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
