FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS ?= gatesyn
LAYOUT ?= $(shell command -v laypnr)
EQUIVALENCE ?= eqcheck
PICTURE ?= openroad
PYTHON ?= python3

# rules of one level, called with its name; the level's own make file sets
# NAME_SOURCES (package first), NAME_SDC (main mode), NAME_MODE_SDCS, NAME_DONT_USE,
# NAME_CLOCKS, NAME_SCAN_HELD, NAME_SCAN_OUTPUTS, NAME_VIEW_CORNERS and, where
# needed, NAME_FLOW_VARS, and flow/NAME/config.mk holds the flow's settings
define level_flow

$(1)_DIR := $(BUILD)/$(1)
$(1)_WORK := $$(abspath $(BUILD))/$(1)/orfs
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_NETLIST := $$($(1)_DIR)/synth/$(1).v
$(1)_STAGES := $$($(1)_DIR)/synth/stages

$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	FLOW_HOME=$$(FLOW_HOME) WORK_HOME=$$($(1)_WORK) \
	OPENROAD_EXE=$$(LAYOUT) NUM_CORES=$$(THREADS) \
	LAYOUT_HOOKS=$$(CURDIR)/tools/hooks \
	DONT_USE_CELLS='$$($(1)_DONT_USE)' \
	SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) \
	$$($(1)_FLOW_VARS) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# synthesis, with the slow libraries and the flow's own cell choices
$$($(1)_NETLIST): $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl flow/$(1)/config.mk
	rm -rf $$($(1)_STAGES)
	mkdir -p $$(@D) $$($(1)_STAGES) $$($(1)_RESULTS)
	$$($(1)_FLOW) -s print-SLOW_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT > $$(@D)/flow_settings.txt
	SYNTH_TOP=$(1) THREADS=$$(THREADS) \
	SYNTH_SOURCES='$$($(1)_SOURCES)' \
	SYNTH_LIBS="$$$$(sed -n 's/^SLOW_LIB_FILES: //p' $$(@D)/flow_settings.txt)" \
	SYNTH_LEFS="$$$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $$(@D)/flow_settings.txt | tr '\n' ' ')" \
	SYNTH_TIE_HIGH="$$$$(sed -n 's/^TIEHI_CELL_AND_PORT: //p' $$(@D)/flow_settings.txt)" \
	SYNTH_TIE_LOW="$$$$(sed -n 's/^TIELO_CELL_AND_PORT: //p' $$(@D)/flow_settings.txt)" \
	SYNTH_DONT_USE='$$($(1)_DONT_USE)' \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$$($(1)_STAGES) SYNTH_REPORTS=$$(@D) SYNTH_NETLIST=$$@.new \
	$$(SYNTHESIS) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	if cmp -s $$@.new $$@ && cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; then \
		echo "$(1): netlist unchanged, layout kept"; rm $$@.new; touch $$@; \
	else \
		mv $$@.new $$@; \
		cp $$@ $$($(1)_RESULTS)/1_2_yosys.v; \
		cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
		rm -f $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc; \
	fi

.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)
synth-$(1): $$($(1)_NETLIST)

# the flow's own rules follow its databases only: a changed hook or setting
# starts the layout again from the synthesized netlist
$(1)_LAYOUT_SCRIPTS ?= $$(wildcard flow/scripts/*.tcl)
$$($(1)_DIR)/layout_scripts.stamp: $$($(1)_LAYOUT_SCRIPTS) $$(wildcard tools/hooks/*.tcl) flow/$(1)/config.mk $$($(1)_MODE_SDCS) | $$($(1)_NETLIST)
	rm -f $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc
	touch $$@

floorplan-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) floorplan

place-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) place place_repair_timing

# clock tree, routing, and the finished layout with its GDS; the final DEF and
# GDS are copied to the level's final folder, which sign-off reads
$(1)_FINAL := $$($(1)_DIR)/final
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) cts

grt-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) grt

route-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) route

final-$(1): $$($(1)_NETLIST) $$($(1)_DIR)/layout_scripts.stamp
	$$($(1)_FLOW) finish
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(1).def
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(1).v

# any stage or target of the flow, for example: make flow-qm_bank TARGET=do-3_3_place_gp
flow-$(1):
	$$($(1)_FLOW) $$(TARGET)

clean-$(1):
	rm -rf $$($(1)_DIR)

# placed design: timing at the slow corner, failing paths, DEF and netlist
$(1)_PLACED := $$(abspath $$($(1)_DIR))/placed
$(1)_PLACED_ODB ?= 3_6_place_repair_timing.odb

.PHONY: report-place-$(1) check-place-$(1) views-$(1) picture-$(1) picture-routed-$(1) equivalence-$(1) early-$(1)
report-place-$(1):
	rm -rf $$($(1)_PLACED)
	mkdir -p $$($(1)_PLACED)
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		PLACED_ODB=$$($(1)_PLACED_ODB) PLACED_DIR=$$($(1)_PLACED) > $$($(1)_PLACED)/report.log 2>&1
	test -s $$($(1)_PLACED)/summary.txt && test -s $$($(1)_PLACED)/$(1).def && test -s $$($(1)_PLACED)/$(1).v
	cat $$($(1)_PLACED)/summary.txt

# the four conditions of the placed flow, in each mode; a session that ends
# without its closing line fails, and so does a constraint that matches nothing
check-place-$(1):
	rm -rf $$($(1)_PLACED)/checks
	mkdir -p $$($(1)_PLACED)/checks
	status=0; \
	for sdc in $$($(1)_MODE_SDCS); do \
		mode=$$$$(basename $$$$sdc .sdc); \
		log=$$($(1)_PLACED)/checks/$$$$mode.log; \
		endpoints=$$$$(test $$$$sdc = $$($(1)_SDC) && echo 1 || echo 0); \
		$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_$$$$mode \
			PLACED_ODB=$$($(1)_PLACED_ODB) CHECK_SDC=$$(CURDIR)/$$$$sdc CHECK_ENDPOINTS=$$$$endpoints \
			CHECK_DIR=$$($(1)_PLACED)/checks > $$$$log 2>&1; \
		unmatched=$$$$(sed -n '/^reading /,/^constraints read/p' $$$$log | grep -E 'not found|does nothing|matches nothing'); \
		if [ -n "$$$$unmatched" ]; then echo "$$$$mode: constraints that match nothing:"; echo "$$$$unmatched"; status=1; fi; \
		grep '^check \|^  ' $$$$log | sed "s/^/$$$$mode: /"; \
		grep -q '^checks passed$$$$' $$$$log || { echo "$$$$mode: checks did not pass, see $$$$log"; status=1; }; \
	done; \
	exit $$$$status

# abstract and timing views of the routed level for the level above, one corner
# a session, from constraints without the driving cells, which the views would
# count twice
$(1)_VIEWS := $$(abspath $$($(1)_DIR))/views
$(1)_VIEW_ODB ?= 6_final.odb
VIEW_ESTIMATE ?= 0
views-$(1):
	rm -rf $$($(1)_VIEWS)
	mkdir -p $$($(1)_VIEWS)
	grep -v '^set_driving_cell' $$($(1)_SDC) > $$($(1)_VIEWS)/$(1)_views.sdc
	for corner in $$($(1)_VIEW_CORNERS); do \
		$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
			VIEW_ODB=$$($(1)_VIEW_ODB) VIEW_ESTIMATE=$$(VIEW_ESTIMATE) VIEW_CORNER=$$$$corner VIEW_DIR=$$($(1)_VIEWS) \
			VIEW_SDC=$$($(1)_VIEWS)/$(1)_views.sdc > $$($(1)_VIEWS)/$$$$corner.log 2>&1; \
		test -s $$($(1)_VIEWS)/$(1)_$$$$corner.lib || { tail -n 20 $$($(1)_VIEWS)/$$$$corner.log; exit 1; }; \
	done
	test -s $$($(1)_VIEWS)/$(1).lef

# picture of the placed layout
picture-$(1):
	$$($(1)_FLOW) run OPENROAD_EXE=$$(shell command -v $$(PICTURE)) RUN_SCRIPT=$$(CURDIR)/flow/scripts/picture.tcl \
		RUN_LOG_NAME_STEM=picture QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$$($(1)_PLACED)/$(1).def PICTURE_FILE=$$($(1)_PLACED)/$(1)_placed.png > $$($(1)_PLACED)/picture.log 2>&1
	test -s $$($(1)_PLACED)/$(1)_placed.png

# picture of the routed layout, coarse enough for the documents
picture-routed-$(1):
	$$($(1)_FLOW) run OPENROAD_EXE=$$(shell command -v $$(PICTURE)) RUN_SCRIPT=$$(CURDIR)/flow/scripts/picture.tcl \
		RUN_LOG_NAME_STEM=picture_routed QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$$(ROUTED_PICTURE_RESOLUTION) \
		PICTURE_DEF=$$(abspath $$($(1)_FINAL))/$(1).def PICTURE_FILE=$$(abspath $$($(1)_FINAL))/$(1)_routed.png > $$($(1)_FINAL)/picture.log 2>&1
	test -s $$($(1)_FINAL)/$(1)_routed.png

# the placed netlist against the RTL, with scan held off and the scan outputs
# taken away; the checker refuses links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below
$(1)_EQ := $$(shell realpath -m $(BUILD))/$(1)/eqcheck
equivalence-$(1):
	rm -rf $$($(1)_EQ)
	mkdir -p $$($(1)_EQ)/in
	cp -r $$($(1)_STAGES) $$($(1)_EQ)/in/stages
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(shell sed -n 's/^SLOW_LIB_FILES: //p' $$($(1)_DIR)/synth/flow_settings.txt),--lib $$(lib)) \
		$$(foreach port,$$($(1)_SCAN_OUTPUTS),--remove-port $$(port)) \
		--findings $$($(1)_EQ)/in/ref.found -o $$($(1)_EQ)/in/ref.v $$(abspath $$($(1)_SOURCES)) > $$($(1)_EQ)/ref.log 2>&1
	perl -0pe 'for $$$$p (qw($$($(1)_SCAN_OUTPUTS))) { s/(module\s+$(1)\s*\x28[^;]*?)\s*\b$$$$p\b\s*,/$$$$1/s; s/,\s*\b$$$$p\b\s*\x29/\x29/s; s/\boutput(\s+\[[^\]]*\])?\s+$$$$p\s*;/wire$$$$1 $$$$p;/; }' \
		$$($(1)_PLACED)/$(1).v > $$($(1)_EQ)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$(sed -n 's/^SLOW_LIB_FILES: //p' $$($(1)_DIR)/synth/flow_settings.txt | sed "s/ *\([^ ]*\)/'\1', /g; s/, $$$$//")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$($(1)_CLOCKS))]"; \
	  echo "constants: {$$(subst @, ,$$(subst $$(space),$$(comma) ,$$(foreach input,$$($(1)_SCAN_HELD),$$(input):@0)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $$(EQCHECK_WALL_S)"; \
	  echo "threads: $$(THREADS)"; } > $$($(1)_EQ)/job.yaml
	cd $$($(1)_EQ) && $$(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
		tail -n 5 eqcheck.log; test $$$$status -eq 0

endef

comma := ,
space := $(subst ,, )
EQCHECK_WALL_S ?= 900
ROUTED_PICTURE_RESOLUTION ?= 0.35


# synthesis of a level's sources as patched for a late change, with the
# libraries and cell choices of the level's own synthesis; called with the
# level, the patched sources and the netlist to write
define eco_synthesis
$(3): $(2) $$($(1)_NETLIST) tools/synth.tcl
	rm -rf $$(@D)/stages
	mkdir -p $$(@D)/stages
	SYNTH_TOP=$(1) THREADS=$$(THREADS) \
	SYNTH_SOURCES='$(2)' \
	SYNTH_LIBS="$$$$(sed -n 's/^SLOW_LIB_FILES: //p' $$($(1)_DIR)/synth/flow_settings.txt)" \
	SYNTH_LEFS="$$$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $$($(1)_DIR)/synth/flow_settings.txt | tr '\n' ' ')" \
	SYNTH_TIE_HIGH="$$$$(sed -n 's/^TIEHI_CELL_AND_PORT: //p' $$($(1)_DIR)/synth/flow_settings.txt)" \
	SYNTH_TIE_LOW="$$$$(sed -n 's/^TIELO_CELL_AND_PORT: //p' $$($(1)_DIR)/synth/flow_settings.txt)" \
	SYNTH_DONT_USE='$$($(1)_DONT_USE)' \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$$(@D)/stages SYNTH_REPORTS=$$(@D) SYNTH_NETLIST=$$@.new \
	$$(SYNTHESIS) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	mv $$@.new $$@
endef
