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

.PHONY: all views synth scan floorplan pdn place groute check clean FORCE
.DELETE_ON_ERROR:
all: place

views: $(BUILD)/views/done
synth: $(BUILD)/synth/dedisp.v
scan: $(BUILD)/scan/dedisp.odb
floorplan: $(BUILD)/floorplan/dedisp.odb
pdn: $(BUILD)/pdn/dedisp.odb
place: $(BUILD)/place/dedisp.odb
groute: $(BUILD)/groute/done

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

$(BUILD)/groute/inputs.sha256: $(BUILD)/place/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/groute.tcl constraints/dedisp.sdc $(BUILD)/place/dedisp.odb)

$(BUILD)/groute/done: $(BUILD)/groute/inputs.sha256
	$(call run,groute,$(OPENROAD) flow/groute.tcl)
	@touch $@

clean:
	rm -rf $(BUILD)

# the test command of the README and of continuous integration
check:
	flow/check.sh

stitch: $(BUILD)/stitch/dedisp.odb
cts: $(BUILD)/cts/dedisp.odb

$(BUILD)/stitch/inputs.sha256: $(BUILD)/place/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/stitch.tcl constraints/dedisp.sdc $(BUILD)/place/dedisp.odb)

$(BUILD)/stitch/dedisp.odb: $(BUILD)/stitch/inputs.sha256
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/cts/inputs.sha256: $(BUILD)/stitch/dedisp.odb FORCE
	$(call hash,$(FLOW_COMMON) flow/cts.tcl constraints/dedisp.sdc $(BUILD)/stitch/dedisp.odb)

$(BUILD)/cts/dedisp.odb: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
