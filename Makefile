SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp
# save_image draws without a display
export QT_QPA_PLATFORM := offscreen
ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts, for the sky130hd platform files)
endif
ifndef PDK_ROOT
$(error PDK_ROOT must name the installed PDKs)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
BUILD := build/dedisp
VIEW_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib)

# the platform's own list of cells kept out of synthesis
export DONT_USE_CELLS := $(shell sed -n '/^export DONT_USE_CELLS/,/^\#/p' $(PLATFORM_DIR)/config.mk | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all views synth scan floorplan pdn place spares spares_picture stitch cts balance groute route close gds handoff gate clock_slew signoff check clean FORCE
.DELETE_ON_ERROR:
all: place

views: $(BUILD)/views/done
synth: $(BUILD)/synth/dedisp.v
scan: $(BUILD)/scan/dedisp.odb
floorplan: $(BUILD)/floorplan/dedisp.odb
pdn: $(BUILD)/pdn/dedisp.odb
place: $(BUILD)/place/dedisp.odb

# A stage runs again when the content of its inputs changes, whatever their dates. Each stage
# keeps the hashes of its inputs, and the file is replaced only when one of them differs.
define hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,STAGE,COMMAND) runs a stage with its log and its run time in its folder
define run
	@echo "$(1): started"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s at $(NUM_THREADS) threads" > $(BUILD)/$(1)/runtime.txt
	@echo "$(1): $$(cat $(BUILD)/$(1)/runtime.txt)"
endef

FLOW_COMMON := flow/setup.tcl

$(BUILD)/views/inputs.sha256: FORCE
	$(call hash,flow/views.tcl $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib))

$(BUILD)/views/done: $(BUILD)/views/inputs.sha256
	$(call run,views,tclsh flow/views.tcl $(BUILD)/views)
	@touch $@

$(BUILD)/synth/inputs.sha256: $(BUILD)/views/done FORCE
	$(call hash,$(PLATFORM_DIR)/config.mk flow/synth.tcl design.json $(RTL_FILES) $(VIEW_LIBS))

$(BUILD)/synth/dedisp.v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,yosys -c flow/synth.tcl)

$(BUILD)/scan/inputs.sha256: $(BUILD)/synth/dedisp.v FORCE
	$(call hash,$(FLOW_COMMON) flow/scan.tcl $(BUILD)/synth/dedisp.v)

$(BUILD)/scan/dedisp.odb: $(BUILD)/scan/inputs.sha256
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/scan/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/floorplan.tcl $(BUILD)/scan/dedisp.odb)

$(BUILD)/floorplan/dedisp.odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/pdn.tcl $(BUILD)/floorplan/dedisp.odb)

$(BUILD)/pdn/dedisp.odb: $(BUILD)/pdn/inputs.sha256
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/place.tcl constraints/dedisp.sdc $(BUILD)/pdn/dedisp.odb)

# No constraint may match nothing on the placed database.
$(BUILD)/place/dedisp.odb: $(BUILD)/place/inputs.sha256
	$(call run,place,$(OPENROAD) flow/place.tcl)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD)/place/place.log

clean:
	rm -rf $(BUILD)

# the test command of the README and of continuous integration
check:
	flow/check.sh

stitch: $(BUILD)/stitch/dedisp.odb
cts: $(BUILD)/cts/dedisp.odb

$(BUILD)/stitch/inputs.sha256: $(BUILD)/cts/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/stitch.tcl constraints/dedisp.sdc $(BUILD)/cts/dedisp.odb)

$(BUILD)/stitch/dedisp.odb: $(BUILD)/stitch/inputs.sha256
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)

# Spare sets go in after placement, each beside a control unit or in proportion to the cells
# around it, ahead of the tree so that their flops get clock leaves and scan chains.
spares: $(BUILD)/spares/dedisp.odb

$(BUILD)/spares/inputs.sha256: $(BUILD)/place/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/spares.tcl $(BUILD)/place/dedisp.odb)

$(BUILD)/spares/dedisp.odb: $(BUILD)/spares/inputs.sha256
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(BUILD)/cts/inputs.sha256: $(BUILD)/spares/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/cts.tcl flow/paths.tcl flow/clock_balance.tcl flow/arrival.tcl constraints/dedisp.sdc $(BUILD)/spares/dedisp.odb)

$(BUILD)/cts/dedisp.odb: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

groute: $(BUILD)/groute/dedisp.odb
route: $(BUILD)/route/dedisp.odb
close: $(BUILD)/close/dedisp.odb
gds: $(BUILD)/final/dedisp.gds

# The tree balanced again on the global router's wires, in rounds of a session each.
balance: $(BUILD)/balance/dedisp.odb

$(BUILD)/balance/inputs.sha256: $(BUILD)/stitch/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/balance.tcl flow/balance.sh flow/clock_balance.tcl flow/arrival.tcl constraints/dedisp.sdc $(BUILD)/stitch/dedisp.odb $(BUILD)/views/*.lef)

$(BUILD)/balance/dedisp.odb: $(BUILD)/balance/inputs.sha256
	$(call run,balance,flow/balance.sh)

# The macros' antenna figures in the run-time LEFs count from global route on.
$(BUILD)/groute/inputs.sha256: $(BUILD)/balance/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/groute.tcl flow/arrival.tcl constraints/dedisp.sdc $(BUILD)/balance/dedisp.odb $(BUILD)/views/*.lef)

$(BUILD)/groute/dedisp.odb: $(BUILD)/groute/inputs.sha256
	$(call run,groute,$(OPENROAD) flow/groute.tcl)

$(BUILD)/route/inputs.sha256: $(BUILD)/groute/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/route.tcl constraints/dedisp.sdc $(BUILD)/groute/dedisp.odb $(BUILD)/views/*.lef)

$(BUILD)/route/dedisp.odb: $(BUILD)/route/inputs.sha256
	$(call run,route,$(OPENROAD) flow/route.tcl)

export PYTHONDONTWRITEBYTECODE := 1

# Closure runs in four rounds, each on the extracted wires of the database before it: close_1 on
# the routed database, close_2 on close_1, close_3 on close_2 and close_4 on close_3. A net that a
# round splits is judged again only in the round after it. Extraction runs in a session of its
# own, since it drops the router's patches.
# $(call close_round,ROUND,DATABASE BEFORE IT,SETTINGS); CLOSE_CLOCK_BALANCE=1 balances the tree again on
# the round's extraction, in the first three rounds (flow/close.tcl gives the reason for the third),
# and CLOSE_HOLD_REPAIR=0 leaves hold to the rounds after the first two balances.
define close_round
$(BUILD)/$(1)_rc/inputs.sha256: $(BUILD)/$(2)/dedisp.odb FORCE
	$$(call hash,$(FLOW_COMMON) flow/extract.tcl $(BUILD)/$(2)/dedisp.odb)

$(BUILD)/$(1)_rc/slow.spef: $(BUILD)/$(1)_rc/inputs.sha256
	$$(call run,$(1)_rc,env EXTRACT_DB=$(BUILD)/$(2)/dedisp.odb EXTRACT_OUT=$(BUILD)/$(1)_rc $(OPENROAD) flow/extract.tcl)

$(BUILD)/$(1)/inputs.sha256: $(BUILD)/$(1)_rc/slow.spef FORCE
	$$(call hash,$(FLOW_COMMON) flow/close.sh flow/close.tcl flow/paths.tcl flow/reroute.tcl flow/clock_balance.tcl flow/antenna.tcl flow/antenna.sh constraints/dedisp.sdc $(BUILD)/$(2)/dedisp.odb $(BUILD)/$(1)_rc/slow.spef $(BUILD)/$(1)_rc/fast.spef)

$(BUILD)/$(1)/dedisp.odb: $(BUILD)/$(1)/inputs.sha256
	$$(call run,$(1),env $(3) CLOSE_DB=$(BUILD)/$(2)/dedisp.odb CLOSE_SPEF=$(BUILD)/$(1)_rc CLOSE_OUT=$(BUILD)/$(1) flow/close.sh)
endef
$(eval $(call close_round,close_1,route,CLOSE_CLOCK_BALANCE=1 CLOSE_HOLD_REPAIR=0))
$(eval $(call close_round,close_2,close_1,CLOSE_CLOCK_BALANCE=1 CLOSE_HOLD_REPAIR=0))
$(eval $(call close_round,close_3,close_2,CLOSE_CLOCK_BALANCE=1))
$(eval $(call close_round,close_4,close_3))

# The last stage buffers nets whose driver is within 3% of its capacitance limit on the extracted
# wires (flow/capacitance.tcl gives why the rounds above miss them), then antenna sessions as after
# a round.
$(BUILD)/close_rc/inputs.sha256: $(BUILD)/close_4/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/extract.tcl $(BUILD)/close_4/dedisp.odb)

$(BUILD)/close_rc/slow.spef: $(BUILD)/close_rc/inputs.sha256
	$(call run,close_rc,env EXTRACT_DB=$(BUILD)/close_4/dedisp.odb EXTRACT_OUT=$(BUILD)/close_rc $(OPENROAD) flow/extract.tcl)

$(BUILD)/close/inputs.sha256: $(BUILD)/close_rc/slow.spef FORCE
	$(call hash,$(FLOW_COMMON) flow/capacitance.tcl flow/paths.tcl flow/reroute.tcl flow/antenna.tcl flow/antenna.sh constraints/dedisp.sdc $(BUILD)/close_4/dedisp.odb $(BUILD)/close_rc/slow.spef $(BUILD)/close_rc/fast.spef)

$(BUILD)/close/dedisp.odb: $(BUILD)/close/inputs.sha256
	$(call run,close,env CLOSE_DB=$(BUILD)/close_4/dedisp.odb CLOSE_SPEF=$(BUILD)/close_rc CLOSE_OUT=$(BUILD)/close bash -c '$(OPENROAD) flow/capacitance.tcl && flow/antenna.sh $(BUILD)/close')

$(BUILD)/final/inputs.sha256: $(BUILD)/views/done $(BUILD)/close/dedisp.odb FORCE
	$(call hash,flow/gds.py $(BUILD)/close/dedisp.def $(BUILD)/views/*.lef $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds))

$(BUILD)/final/dedisp.gds: $(BUILD)/final/inputs.sha256
	$(call run,final,$${PYTHON_EXE:?must name a Python with the klayout module} flow/gds.py --views $(BUILD)/views $(BUILD)/close/dedisp.def $@)

# the final base with its spare sets marked
spares_picture: $(BUILD)/final/spares.png

$(BUILD)/final/spares.png: $(BUILD)/close/dedisp.odb flow/spares_picture.py
	$${PYTHON_EXE:?must name a Python with the klayout module} flow/spares_picture.py $(BUILD)/close/dedisp.def $@ \
		$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(BUILD)/views/*.lef

# The sign-off command in full and the project's own checks on the final layouts of both
# revisions, side by side. It takes hours and runs outside the test command.
signoff: $(BUILD)/final/dedisp.gds $(BUILD)/handoff/done eco_signoff_inputs
	flow/signoff.sh all

# clock-path slew of the final layout at every corner and mode
clock_slew: $(BUILD)/close/dedisp.odb
	CHECK_DB=$(BUILD)/close/dedisp.odb CHECK_OUT=$(BUILD)/clock_slew flow/clock_slew.sh

# the scan shift and four-state simulations of the final netlist, with their deliberate faults
gate: $(BUILD)/close/dedisp.odb
	tests/gate/scan_shift.sh $(BUILD)/close/dedisp.v $(BUILD)/gate/scan_shift
	tests/gate/xcheck.sh $(BUILD)/close/dedisp.v $(BUILD)/gate/four_state
	tests/gate/faults.sh $(BUILD)/close/dedisp.v $(BUILD)/gate/faults

# hand-off views of the final layout: abstract, netlists, parasitics and timing models of each
# corner, and the constraints of each mode
handoff: $(BUILD)/handoff/done

HANDOFF_KIT := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

$(BUILD)/handoff/inputs.sha256: $(BUILD)/close/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/handoff.tcl flow/handoff.sh constraints/dedisp.sdc signoff/dedisp.limits.toml $(BUILD)/close/dedisp.odb $(VIEW_LIBS) $(HANDOFF_KIT))

# No constraint may match nothing when the modes are written out.
$(BUILD)/handoff/done: $(BUILD)/handoff/inputs.sha256
	$(call run,handoff,env HANDOFF_DB=$(BUILD)/close/dedisp.odb HANDOFF_OUT=$(BUILD)/handoff flow/handoff.sh)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD)/handoff/handoff.log
	@touch $@

# equivalence proofs of the mutants that no input sequence can tell apart; proofs_fault runs the
# same proofs on deliberate faults, mutants that change the ports or break an invariant that a
# proof assumes, and must fail
.PHONY: proofs proofs_fault
proofs:
	tests/formal/proofs.sh $(BUILD)/proofs

proofs_fault:
	tests/formal/proofs.sh --fault $(BUILD)/proofs_fault

# the ECO revision, with its own build folder
include eco/eco.mk

# revision 2 as a metal-only change of both layouts
include eco/meco.mk
