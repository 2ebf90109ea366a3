# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of fqr_bank and fqr_top
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
THREADS   := 8
BUILD     := build
BANK      := $(BUILD)/fqr_bank
TOP       := $(BUILD)/fqr_top

export FLOW_HOME
export THREADS
$(if $(FLOW_HOME),,$(error FLOW_HOME must name the folder of the OpenROAD flow scripts))

.PHONY: all synth-bank place-bank abstract-bank synth-top place-top pictures bumps \
        check-floorplan early ci-flow check-stitch clean FORCE

all: place-bank place-top

# ------------------------------------------------------------------ sources
BANK_RTL    := rtl/common/clock_gate.v $(sort $(wildcard rtl/bank/*.v))
TOP_RTL     := $(sort $(wildcard rtl/common/*.v rtl/top/*.v rtl/bank/*.v))
BANK_SDC    := constraints/fqr_bank_func.sdc
TOP_SDC     := constraints/fqr_top_func.sdc
SETTINGS    := flow/settings.tcl

# partition views for the top, one Liberty file a corner
VIEWS       := $(BANK)/abstract
VIEW_LIBS   := $(VIEWS)/fqr_bank_SS.lib $(VIEWS)/fqr_bank_TT.lib $(VIEWS)/fqr_bank_FF.lib
PARTITION   := lef $(VIEWS)/fqr_bank.lef SS $(VIEWS)/fqr_bank_SS.lib \
               TT $(VIEWS)/fqr_bank_TT.lib FF $(VIEWS)/fqr_bank_FF.lib

include tools/tools.mk
-include protocol/model.mk

# ------------------------------------------------------------------ content stamps
# A stage is redone when the content of its inputs changes, whatever their dates.
# Its stamp holds a hash of the input files, and is rewritten only when that hash
# changes. The inputs are the stamp's prerequisites, so earlier stages come first.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout step
define layout
	@echo "layout $(1): $(3)"
	@DESIGN=$(1) RESULTS=$(BUILD)/$(1) PARTITION_VIEWS="$(PARTITION)" $(4) \
	    $(LAYOUT) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# synthesis run
define synthesis
	@echo "synthesis $(1)"
	@DESIGN=$(1) RESULTS=$(BUILD)/$(1) RTL="$(2)" SDC=$(3) MACROS="$(4)" \
	    BLACKBOXES="$(5)" BLOCK_LIBS="$(6)" \
	    $(SYNTHESIZE) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
endef

FORCE:

# ------------------------------------------------------------------ fqr_bank
synth-bank: $(BANK)/synth.v
place-bank: $(BANK)/placed.odb

$(BANK)/synth.stamp: $(BANK_RTL) tools/synthesize.tcl $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call synthesis,fqr_bank,$(BANK_RTL),$(BANK_SDC),fakeram_256x64 fakeregfile_128x64)

$(BANK)/floorplan.stamp: $(BANK)/synth.v flow/floorplan_bank.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/floorplan.odb: $(BANK)/floorplan.stamp
	$(call layout,fqr_bank,flow/floorplan_bank.tcl,floorplan)

$(BANK)/grid.stamp: $(BANK)/floorplan.odb flow/pdn_bank.tcl $(SETTINGS) FORCE
	$(stamp)
$(BANK)/grid.odb: $(BANK)/grid.stamp
	$(call layout,fqr_bank,flow/pdn_bank.tcl,grid)

$(BANK)/scan.stamp: $(BANK)/grid.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(stamp)
$(BANK)/scan.odb: $(BANK)/scan.stamp
	$(call layout,fqr_bank,flow/scan_replace.tcl,scan)

$(BANK)/global.stamp: $(BANK)/scan.odb flow/place.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/global.odb: $(BANK)/global.stamp
	$(call layout,fqr_bank,flow/place.tcl,global,STEP=global)

$(BANK)/stitch.stamp: $(BANK)/global.odb flow/scan_stitch.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/stitch.odb: $(BANK)/stitch.stamp
	$(call layout,fqr_bank,flow/scan_stitch.tcl,stitch)

$(BANK)/placed.stamp: $(BANK)/stitch.odb flow/place.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/placed.odb: $(BANK)/placed.stamp
	$(call layout,fqr_bank,flow/place.tcl,placed,STEP=final)

# ------------------------------------------------------------------ fqr_bank views
# views, one corner a session
abstract-bank: $(VIEWS)/fqr_bank.lef $(VIEW_LIBS)

$(VIEWS)/abstract.stamp: $(BANK)/placed.odb flow/abstract.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(VIEWS)/fqr_bank.lef $(VIEW_LIBS) &: $(VIEWS)/abstract.stamp
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_SS,CORNER=SS)
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_TT,CORNER=TT)
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_FF,CORNER=FF)

# ------------------------------------------------------------------ fqr_top
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb

$(TOP)/synth.stamp: $(TOP_RTL) tools/synthesize.tcl $(TOP_SDC) $(VIEWS)/fqr_bank_SS.lib FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesis,fqr_top,$(TOP_RTL),$(TOP_SDC),fakeram7_64x256,fqr_bank,$(VIEWS)/fqr_bank_SS.lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(VIEWS)/fqr_bank.lef $(VIEWS)/fqr_bank_SS.lib \
                        flow/floorplan_top.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,fqr_top,flow/floorplan_top.tcl,floorplan)

$(TOP)/grid.stamp: $(TOP)/floorplan.odb flow/pdn_top.tcl $(SETTINGS) FORCE
	$(stamp)
$(TOP)/grid.odb: $(TOP)/grid.stamp
	$(call layout,fqr_top,flow/pdn_top.tcl,grid)

$(TOP)/scan.stamp: $(TOP)/grid.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(stamp)
$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call layout,fqr_top,flow/scan_replace.tcl,scan)

$(TOP)/global.stamp: $(TOP)/scan.odb flow/place.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/global.odb: $(TOP)/global.stamp
	$(call layout,fqr_top,flow/place.tcl,global,STEP=global)

$(TOP)/stitch.stamp: $(TOP)/global.odb flow/scan_stitch.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/stitch.odb: $(TOP)/stitch.stamp
	$(call layout,fqr_top,flow/scan_stitch.tcl,stitch)

$(TOP)/placed.stamp: $(TOP)/stitch.odb flow/place.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call layout,fqr_top,flow/place.tcl,placed,STEP=final)

# Bump feed points for the sign-off drop analysis, kept beside their generator.
bumps: $(TOP)/grid.odb
	$(call layout,fqr_top,flow/bumps.tcl,bumps)
	cp $(TOP)/bumps.toml flow/fqr_top_bumps.toml

# ------------------------------------------------------------------ pictures
pictures: $(BANK)/placed.png $(TOP)/placed.png

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/picture.tcl $(SETTINGS)
	@echo "picture $*"
	@DESIGN=$* RESULTS=$(BUILD)/$* STAGE=placed PARTITION_VIEWS="$(PARTITION)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# ------------------------------------------------------------------ checks
# floorplan and scan targets
check-floorplan: $(BANK)/placed.odb $(TOP)/placed.odb
	@for level in fqr_bank fqr_top; do \
	    DESIGN=$$level RESULTS=$(BUILD)/$$level PARTITION_VIEWS="$(PARTITION)" \
	        FLOORPLAN_DEF=$(BUILD)/$$level/placed.def openroad -exit scripts/check_floorplan.tcl \
	        || exit 1; \
	done

# sign-off early run
early: $(BANK)/placed.odb $(TOP)/placed.odb
	signoff run signoff/fqr_bank.toml --early $(BANK)/placed.def
	signoff run signoff/fqr_top.toml --early $(TOP)/placed.def

# Partition through the first placement and scan stitch, with the flow's own checks
# and an equivalence check of its netlist against the RTL.
ci-flow: check-stitch equivalence-bank

check-stitch: $(BANK)/stitch.odb flow/check.tcl
	$(call layout,fqr_bank,flow/check.tcl,check_stitch,STAGE=stitch)

$(BANK)/stitch_functional.v: $(BANK)/stitch.odb flow/netlist.tcl
	$(call layout,fqr_bank,flow/netlist.tcl,netlist_stitch,STAGE=stitch)

# ------------------------------------------------------------------ clean
clean:
	rm -rf $(BANK) $(TOP)
