# Revision 2 as a metal-only change of both signed-off layouts. Its sources are the frozen ones with
# the patches of eco/rev2 applied in a copy, synthesized by the base's own script from a folder laid
# out like the project, so that flow/synth.tcl runs unchanged.
REV2 := build/rev2
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/tb.patch

.PHONY: rev2 rev2_synth meco meco_dry meco_gds meco_handoff meco_signoff_inputs

rev2: $(REV2)/design.json
rev2_synth: $(REV2)/synth/dedisp.v

$(REV2)/inputs.sha256: FORCE
	$(call hash,eco/rev2.sh $(REV2_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh))

$(REV2)/design.json: $(REV2)/inputs.sha256
	eco/rev2.sh $(REV2)

$(REV2)/synth/inputs.sha256: $(REV2)/design.json $(BUILD)/views/done FORCE
	$(call hash,$(PLATFORM_DIR)/config.mk flow/synth.tcl $(REV2)/design.json $(wildcard $(REV2)/rtl/*.sv) $(VIEW_LIBS))

$(REV2)/synth/dedisp.v: $(REV2)/synth/inputs.sha256
	@mkdir -p $(REV2)/build/dedisp/synth
	@ln -sfn ../../../dedisp/views $(REV2)/build/dedisp/views
	@echo "rev2 synth: started"
	cd $(REV2) && RTL_FILES="$(RTL_FILES)" yosys -c $(CURDIR)/flow/synth.tcl > synth/synth.log 2>&1 || { tail -20 synth/synth.log; exit 1; }
	cp $(REV2)/build/dedisp/synth/dedisp.v $(REV2)/build/dedisp/synth/stat.rpt $(REV2)/synth/

# $(call meco_rules,NAME,START DATABASE,REVISION OF THE CONSTRAINTS)
define meco_rules
$(1)_BUILD := build/$(1)

$$($(1)_BUILD)/meco/inputs.sha256: $(2) $(REV2)/synth/dedisp.v FORCE
	$$(call hash,$(FLOW_COMMON) eco/meco.tcl eco/meco.sh eco/meco_paths.tcl eco/rev2/patch.v flow/reroute.tcl flow/paths.tcl flow/extract.tcl flow/antenna.tcl constraints/dedisp.sdc $(2) $(BUILD)/views/*.lef)

$$($(1)_BUILD)/meco/dedisp.odb: $$($(1)_BUILD)/meco/inputs.sha256
	@mkdir -p $$(@D)
	@echo "$(1) meco: started"
	@start=$$$$(date +%s); env REVISION=$(3) MECO_DB=$(2) MECO_OUT=$$(@D) eco/meco.sh > $$(@D)/meco.log 2>&1 \
		|| { tail -20 $$(@D)/meco.log; exit 1; }; \
		echo "$$$$(( $$$$(date +%s) - start )) s at $(NUM_THREADS) threads" > $$(@D)/runtime.txt
	@echo "$(1) meco: $$$$(cat $$(@D)/runtime.txt)"

$$($(1)_BUILD)/final/inputs.sha256: $(BUILD)/views/done $$($(1)_BUILD)/meco/dedisp.odb FORCE
	$$(call hash,flow/gds.py $$($(1)_BUILD)/meco/dedisp.def $(BUILD)/views/*.lef $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds))

$$($(1)_BUILD)/final/dedisp.gds: $$($(1)_BUILD)/final/inputs.sha256
	@mkdir -p $$(@D)
	$$$${PYTHON_EXE:?must name a Python with the klayout module} flow/gds.py --views $(BUILD)/views $$($(1)_BUILD)/meco/dedisp.def $$@ > $$(@D)/final.log 2>&1

$$($(1)_BUILD)/handoff/inputs.sha256: $$($(1)_BUILD)/meco/dedisp.odb FORCE
	$$(call hash,$(FLOW_COMMON) flow/handoff.tcl flow/handoff.sh constraints/dedisp.sdc signoff/dedisp.limits.toml $$($(1)_BUILD)/meco/dedisp.odb $(VIEW_LIBS) $(HANDOFF_KIT))

$$($(1)_BUILD)/handoff/done: $$($(1)_BUILD)/handoff/inputs.sha256
	@mkdir -p $$(@D)
	env REVISION=$(3) HANDOFF_DB=$$($(1)_BUILD)/meco/dedisp.odb HANDOFF_OUT=$$(@D) flow/handoff.sh > $$(@D)/handoff.log 2>&1
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $$(@D)/handoff.log
	@touch $$@
endef
$(eval $(call meco_rules,dedisp_meco,$(BUILD)/close/dedisp.odb,base))
$(eval $(call meco_rules,dedisp_eco_meco,$(ECO_FINAL)/dedisp.odb,eco))

meco: $(dedisp_meco_BUILD)/meco/dedisp.odb $(dedisp_eco_meco_BUILD)/meco/dedisp.odb
meco_gds: $(dedisp_meco_BUILD)/final/dedisp.gds $(dedisp_eco_meco_BUILD)/final/dedisp.gds
meco_handoff: $(dedisp_meco_BUILD)/handoff/done $(dedisp_eco_meco_BUILD)/handoff/done

# the mapping alone on the placed base with its spares, with each mapped cell's distance from its unit
meco_dry: $(BUILD)/spares/dedisp.odb
	@mkdir -p build/meco_dry
	env REVISION=base MECO_DRY=1 MECO_DB=$(BUILD)/spares/dedisp.odb MECO_OUT=build/meco_dry $(OPENROAD) eco/meco.tcl > build/meco_dry/meco.log 2>&1 \
		|| { tail -20 build/meco_dry/meco.log; exit 1; }

meco_signoff_inputs: meco_gds meco_handoff $(REV2)/synth/dedisp.v
