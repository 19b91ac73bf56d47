# late change: the frozen sources stay as they are; the patches of eco/ are
# applied to a copy, the copy is synthesized again, and the routed bank is
# changed by a script on its database
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# the patched bank, synthesized with the frozen bank's settings; sign-off's
# equivalence check compares the changed layout with this netlist
QM_BANK_ECO := $(BUILD)/qm_bank_eco
qm_bank_ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(qm_bank_SOURCES))
$(qm_bank_ECO_SOURCES): $(ECO_SRC)/applied
$(eval $(call eco_synthesis,qm_bank,$(qm_bank_ECO_SOURCES),$(QM_BANK_ECO)/synth/qm_bank.v))

.PHONY: synth-qm_bank_eco
synth-qm_bank_eco: $(QM_BANK_ECO)/synth/qm_bank.v

# the change on the routed bank, as a flow variant of its own that starts from
# the frozen 6_final database; the flow's own final report and GDS merge follow
QM_BANK_ECO_RESULTS := $(qm_bank_WORK)/results/asap7/qm_bank/eco
.PHONY: eco-qm_bank
eco-qm_bank: $(QM_BANK_ECO)/synth/qm_bank.v
	test -s $(qm_bank_RESULTS)/6_final.odb
	rm -rf $(QM_BANK_ECO_RESULTS) $(QM_BANK_ECO)/final
	mkdir -p $(QM_BANK_ECO_RESULTS) $(QM_BANK_ECO)/final $(qm_bank_WORK)/logs/asap7/qm_bank/eco
	$(qm_bank_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_late_change.tcl RUN_LOG_NAME_STEM=eco \
		ECO_START_ODB=$(qm_bank_RESULTS)/6_final.odb ECO_START_SDC=$(qm_bank_RESULTS)/6_final.sdc \
		> $(QM_BANK_ECO)/final/eco.log 2>&1 || { tail -n 20 $(QM_BANK_ECO)/final/eco.log; exit 1; }
	grep 'FLW-0922' $(QM_BANK_ECO)/final/eco.log
	cp $(qm_bank_RESULTS)/6_final.sdc $(QM_BANK_ECO_RESULTS)/5_route.sdc
	$(qm_bank_FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(QM_BANK_ECO)/final/finish.log 2>&1 || \
		{ tail -n 20 $(QM_BANK_ECO)/final/finish.log; exit 1; }
	cp $(QM_BANK_ECO_RESULTS)/6_final.def $(QM_BANK_ECO)/final/qm_bank.def
	cp $(QM_BANK_ECO_RESULTS)/6_final.gds $(QM_BANK_ECO)/final/qm_bank.gds
	cp $(QM_BANK_ECO_RESULTS)/6_final.v $(QM_BANK_ECO)/final/qm_bank.v

# views of the changed bank for the top, one corner a session
QM_BANK_ECO_VIEWS := $(abspath $(QM_BANK_ECO))/views
.PHONY: views-qm_bank_eco
views-qm_bank_eco:
	rm -rf $(QM_BANK_ECO_VIEWS)
	mkdir -p $(QM_BANK_ECO_VIEWS)
	grep -v '^set_driving_cell' $(qm_bank_SDC) > $(QM_BANK_ECO_VIEWS)/qm_bank_views.sdc
	for corner in $(qm_bank_VIEW_CORNERS); do \
		$(qm_bank_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_ODB=6_final.odb VIEW_ESTIMATE=0 VIEW_CORNER=$$corner VIEW_DIR=$(QM_BANK_ECO_VIEWS) \
			VIEW_SDC=$(QM_BANK_ECO_VIEWS)/qm_bank_views.sdc > $(QM_BANK_ECO_VIEWS)/$$corner.log 2>&1; \
		test -s $(QM_BANK_ECO_VIEWS)/qm_bank_$$corner.lib || { tail -n 20 $(QM_BANK_ECO_VIEWS)/$$corner.log; exit 1; }; \
	done
	test -s $(QM_BANK_ECO_VIEWS)/qm_bank.lef

.PHONY: signoff-qm_bank_eco
signoff-qm_bank_eco:
	signoff run signoff/qm_bank_eco.toml -j $(THREADS) --out $(BUILD)/signoff/qm_bank_eco

# the top over the changed banks: its own layout stays as routed, its GDS is
# merged again with the changed bank's, and it is timed flat with that bank
QM_SLICE_ECO := $(BUILD)/qm_slice_eco
QM_SLICE_ECO_RESULTS := $(qm_slice_WORK)/results/asap7/qm_slice/eco
.PHONY: eco-qm_slice flat-timing-eco signoff-qm_slice_eco
eco-qm_slice:
	test -s $(qm_slice_RESULTS)/6_final.def
	test -s $(QM_BANK_ECO)/final/qm_bank.gds
	rm -rf $(QM_SLICE_ECO_RESULTS) $(QM_SLICE_ECO)/final
	mkdir -p $(QM_SLICE_ECO_RESULTS) $(QM_SLICE_ECO)/final $(qm_slice_WORK)/logs/asap7/qm_slice/eco
	cp $(qm_slice_RESULTS)/6_final.def $(QM_SLICE_ECO_RESULTS)/
	$(qm_slice_FLOW) FLOW_VARIANT=eco BANK_VIEWS=$(QM_BANK_ECO_VIEWS) BANK_GDS=$(abspath $(QM_BANK_ECO))/final/qm_bank.gds \
		do-gds > $(QM_SLICE_ECO)/final/gds.log 2>&1 || { tail -n 20 $(QM_SLICE_ECO)/final/gds.log; exit 1; }
	cp $(QM_SLICE_ECO_RESULTS)/6_final.gds $(QM_SLICE_ECO)/final/qm_slice.gds
	cp $(qm_slice_RESULTS)/6_final.def $(QM_SLICE_ECO)/final/qm_slice.def

flat-timing-eco:
	$(MAKE) flat-timing QM_FLAT=$(abspath $(QM_SLICE_ECO))/flat QM_BANK_FINAL=$(abspath $(QM_BANK_ECO))/final

signoff-qm_slice_eco:
	signoff run signoff/qm_slice_eco.toml -j $(THREADS) --out $(BUILD)/signoff/qm_slice_eco
