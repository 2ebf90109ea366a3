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

# The flow closes both levels at the 1.2 GHz grade's period, and the same layouts
# are signed off at 1.1 GHz as well. The constraints take the period in ps.
CLK_PERIOD_PS ?= 833
export CLK_PERIOD_PS
$(if $(FLOW_HOME),,$(error FLOW_HOME must name the folder of the OpenROAD flow scripts))

# doc-images writes into doc/images, whose pictures are committed.
.PHONY: doc-images
.PHONY: all synth-bank place-bank abstract-bank route-bank views-bank gds-bank power-bank \
        synth-top place-top route-top gds-top power-top pictures bumps \
        check-floorplan early signoff ci-flow check-stitch clean FORCE

all: gds-bank gds-top

# ------------------------------------------------------------------ sources
BANK_RTL    := rtl/common/clock_gate.v $(sort $(wildcard rtl/bank/*.v))
TOP_RTL     := $(sort $(wildcard rtl/common/*.v rtl/top/*.v rtl/bank/*.v))
BANK_SDC    := constraints/fqr_bank_func.sdc
TOP_SDC     := constraints/fqr_top_func.sdc
SETTINGS    := flow/settings.tcl

# The top is built on the routed partition's views, a Liberty file a corner. An
# early top (TOP_VIEWS=$(BANK)/abstract, in a folder of its own) is placed on the
# views of the placed partition.
VIEWS       := $(BANK)/final
TOP_VIEWS   ?= $(VIEWS)
VIEW_LIBS   := $(VIEWS)/fqr_bank_SS.lib $(VIEWS)/fqr_bank_TT.lib $(VIEWS)/fqr_bank_FF.lib
VIEW_LATENCY := $(VIEWS)/fqr_bank_latency_SS.txt $(VIEWS)/fqr_bank_latency_FF.txt
PARTITION   := lef $(TOP_VIEWS)/fqr_bank.lef SS $(TOP_VIEWS)/fqr_bank_SS.lib \
               TT $(TOP_VIEWS)/fqr_bank_TT.lib FF $(TOP_VIEWS)/fqr_bank_FF.lib power $(TOP_VIEWS)/fqr_bank_power.txt \
               latency_SS $(TOP_VIEWS)/fqr_bank_latency_SS.txt latency_FF $(TOP_VIEWS)/fqr_bank_latency_FF.txt

# cell views of the GDS merge
PLATFORM    := $(FLOW_HOME)/platforms/asap7
TECH_LEF    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP   := $(PLATFORM)/KLayout/asap7.lyt

include tools/tools.mk
-include protocol/model.mk

SETTINGS    += $(LAYOUT_HOOKS)

# ------------------------------------------------------------------ content stamps
# A stage is redone when the content of its inputs changes, whatever their dates.
# Its stamp holds a hash of the input files, and is rewritten only when that hash
# changes. The inputs are the stamp's prerequisites, so earlier stages come first.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# results folder of each level
RESULTS_fqr_bank = $(BANK)
RESULTS_fqr_top  = $(TOP)

# layout step
define layout
	@echo "layout $(1): $(3)"
	@DESIGN=$(1) RESULTS=$(RESULTS_$(1)) PARTITION_VIEWS="$(PARTITION)" $(4) \
	    $(LAYOUT) $(2) > $(RESULTS_$(1))/$(3).log 2>&1 \
	    || { tail -30 $(RESULTS_$(1))/$(3).log; exit 1; }
endef

# Routed parasitics of a stage's DEF, by OpenROAD's extractor as at sign-off, since
# the router's own read the top's pass-through hold 13 ps short (record R16).
define extraction
	@echo "extraction $(1): $(2)"
	@DESIGN=$(1) RESULTS=$(RESULTS_$(1)) PARTITION_VIEWS="$(PARTITION)" LAYOUT_HOOKS= \
	    LAYOUT_DEF=$(RESULTS_$(1))/$(2).def SPEF=$(3) \
	    openroad -exit flow/extract.tcl > $(RESULTS_$(1))/extract_$(2).log 2>&1 \
	    || { tail -30 $(RESULTS_$(1))/extract_$(2).log; exit 1; }
endef

# synthesis run
define synthesis
	@echo "synthesis $(1)"
	@DESIGN=$(1) RESULTS=$(RESULTS_$(1)) RTL="$(2)" SDC=$(3) MACROS="$(4)" \
	    BLACKBOXES="$(5)" BLOCK_LIBS="$(6)" \
	    $(SYNTHESIZE) > $(RESULTS_$(1))/synth.log 2>&1 \
	    || { tail -30 $(RESULTS_$(1))/synth.log; exit 1; }
endef

# GDS merge: design, cell name, extra LEF files, block GDS files
define stream
	@echo "stream $(2)"
	@klayout -zz -r flow/stream.py -rd tech=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(3)" \
	    -rd design=$(1) -rd top=$(2) -rd cells="$(CELL_GDS)" -rd blocks="$(4)" -rd empty='fake.*' \
	    -rd output=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
endef

# picture: design, stage, view, image
define picture
	@echo "picture $(1): $(4)"
	@DESIGN=$(1) RESULTS=$(BUILD)/$(1) STAGE=$(2) VIEW=$(3) IMAGE=$(4) PARTITION_VIEWS="$(PARTITION)" $(5) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(BUILD)/$(1)/picture_$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture_$(3).log; exit 1; }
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

$(BANK)/spares.stamp: $(BANK)/stitch.odb flow/spares.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/spares.odb: $(BANK)/spares.stamp
	$(call layout,fqr_bank,flow/spares.tcl,spares)

$(BANK)/repair.stamp: $(BANK)/spares.odb flow/place.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/repair.odb: $(BANK)/repair.stamp
	$(call layout,fqr_bank,flow/place.tcl,repair,STEP=timing)

$(BANK)/placed.stamp: $(BANK)/repair.odb flow/place.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/placed.odb: $(BANK)/placed.stamp
	$(call layout,fqr_bank,flow/place.tcl,placed,STEP=final)

# ------------------------------------------------------------------ fqr_bank routing
route-bank: $(BANK)/final.odb

$(BANK)/cts.stamp: $(BANK)/placed.odb flow/cts.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/cts.odb: $(BANK)/cts.stamp
	$(call layout,fqr_bank,flow/cts.tcl,cts)

$(BANK)/groute.stamp: $(BANK)/cts.odb flow/global_route.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/groute.odb: $(BANK)/groute.stamp
	$(call layout,fqr_bank,flow/global_route.tcl,groute)

$(BANK)/routed.stamp: $(BANK)/groute.odb flow/detail_route.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/routed.odb: $(BANK)/routed.stamp
	$(call layout,fqr_bank,flow/detail_route.tcl,route)

$(BANK)/eco.stamp: $(BANK)/routed.odb flow/extract.tcl flow/eco.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/eco.odb: $(BANK)/eco.stamp
	$(call extraction,fqr_bank,routed,$(BANK)/routed.spef)
	$(call layout,fqr_bank,flow/eco.tcl,eco)

$(BANK)/final.stamp: $(BANK)/eco.odb flow/finish.tcl flow/extract.tcl flow/report.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/final.odb $(VIEWS)/fqr_bank.spef &: $(BANK)/final.stamp
	$(call layout,fqr_bank,flow/finish.tcl,finish)
	$(call extraction,fqr_bank,final,$(VIEWS)/fqr_bank.spef)
	$(call layout,fqr_bank,flow/report.tcl,report)

# ------------------------------------------------------------------ fqr_bank views
# Views of the placed partition serve early work on the top. Those of the routed
# partition are written one corner a session.
abstract-bank: $(BANK)/abstract/fqr_bank.lef

$(BANK)/abstract/abstract.stamp: $(BANK)/placed.odb flow/abstract.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/abstract/fqr_bank.lef: $(BANK)/abstract/abstract.stamp
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_SS,CORNER=SS STAGE=placed VIEWS=$(BANK)/abstract)
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_TT,CORNER=TT STAGE=placed VIEWS=$(BANK)/abstract)
	$(call layout,fqr_bank,flow/abstract.tcl,abstract_FF,CORNER=FF STAGE=placed VIEWS=$(BANK)/abstract)

views-bank: $(VIEWS)/fqr_bank.lef $(VIEW_LIBS)

$(VIEWS)/views.stamp: $(BANK)/final.odb $(VIEWS)/fqr_bank.spef flow/abstract.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(VIEWS)/fqr_bank.lef $(VIEW_LIBS) $(VIEW_LATENCY) &: $(VIEWS)/views.stamp
	$(call layout,fqr_bank,flow/abstract.tcl,views_SS,CORNER=SS STAGE=final VIEWS=$(VIEWS))
	$(call layout,fqr_bank,flow/abstract.tcl,views_TT,CORNER=TT STAGE=final VIEWS=$(VIEWS))
	$(call layout,fqr_bank,flow/abstract.tcl,views_FF,CORNER=FF STAGE=final VIEWS=$(VIEWS))

gds-bank: $(VIEWS)/fqr_bank.gds

$(VIEWS)/gds.stamp: $(BANK)/final.odb flow/stream.py FORCE
	$(stamp)
$(VIEWS)/fqr_bank.gds: $(VIEWS)/gds.stamp
	$(call stream,$(BANK)/final.def,fqr_bank,$(foreach master,fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(master).lef))

# ------------------------------------------------------------------ fqr_bank power
power-bank: $(BANK)/power.txt

$(BANK)/power.stamp: $(BANK)/final.odb $(VIEWS)/fqr_bank.spef flow/power.tcl $(SETTINGS) $(BANK_SDC) FORCE
	$(stamp)
$(BANK)/power.txt $(VIEWS)/fqr_bank_power.txt &: $(BANK)/power.stamp
	$(call layout,fqr_bank,flow/power.tcl,power)

# ------------------------------------------------------------------ fqr_top
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb

$(TOP)/synth.stamp: $(TOP_RTL) tools/synthesize.tcl $(TOP_SDC) $(TOP_VIEWS)/fqr_bank_SS.lib FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesis,fqr_top,$(TOP_RTL),$(TOP_SDC),fakeram7_64x256,fqr_bank,$(TOP_VIEWS)/fqr_bank_SS.lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_VIEWS)/fqr_bank.lef $(TOP_VIEWS)/fqr_bank_SS.lib \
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

$(TOP)/spares.stamp: $(TOP)/stitch.odb flow/spares.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/spares.odb: $(TOP)/spares.stamp
	$(call layout,fqr_top,flow/spares.tcl,spares)

$(TOP)/repair.stamp: $(TOP)/spares.odb flow/place.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/repair.odb: $(TOP)/repair.stamp
	$(call layout,fqr_top,flow/place.tcl,repair,STEP=timing)

$(TOP)/placed.stamp: $(TOP)/repair.odb flow/place.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call layout,fqr_top,flow/place.tcl,placed,STEP=final)

# ------------------------------------------------------------------ fqr_top routing
route-top: $(TOP)/final.odb

$(TOP)/cts.stamp: $(TOP)/placed.odb flow/cts.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call layout,fqr_top,flow/cts.tcl,cts)

$(TOP)/groute.stamp: $(TOP)/cts.odb flow/global_route.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call layout,fqr_top,flow/global_route.tcl,groute)

$(TOP)/routed.stamp: $(TOP)/groute.odb flow/detail_route.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/routed.odb: $(TOP)/routed.stamp
	$(call layout,fqr_top,flow/detail_route.tcl,route)

$(TOP)/eco.stamp: $(TOP)/routed.odb $(VIEW_LATENCY) flow/extract.tcl flow/eco.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call extraction,fqr_top,routed,$(TOP)/routed.spef)
	$(call layout,fqr_top,flow/eco.tcl,eco)

$(TOP)/final.stamp: $(TOP)/eco.odb flow/finish.tcl flow/extract.tcl flow/report.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final/fqr_top.spef &: $(TOP)/final.stamp
	$(call layout,fqr_top,flow/finish.tcl,finish)
	$(call extraction,fqr_top,final,$(TOP)/final/fqr_top.spef)
	$(call layout,fqr_top,flow/report.tcl,report)

# The partition's own GDS goes into the top's.
gds-top: $(TOP)/final/fqr_top.gds

$(TOP)/final/gds.stamp: $(TOP)/final.odb $(VIEWS)/fqr_bank.gds flow/stream.py FORCE
	$(stamp)
$(TOP)/final/fqr_top.gds: $(TOP)/final/gds.stamp
	$(call stream,$(TOP)/final.def,fqr_top,$(PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS)/fqr_bank.lef,$(VIEWS)/fqr_bank.gds)

power-top: $(TOP)/power.txt

$(TOP)/power.stamp: $(TOP)/final.odb $(TOP)/final/fqr_top.spef $(VIEWS)/fqr_bank_power.txt flow/power.tcl \
                    $(SETTINGS) $(TOP_SDC) flow/fqr_top_bumps.toml FORCE
	$(stamp)
$(TOP)/power.txt: $(TOP)/power.stamp
	$(call layout,fqr_top,flow/power.tcl,power)

# Bump feed points for the sign-off drop analysis, kept beside their generator.
bumps: $(TOP)/grid.odb
	$(call layout,fqr_top,flow/bumps.tcl,bumps)
	cp $(TOP)/bumps.toml flow/fqr_top_bumps.toml

# ------------------------------------------------------------------ pictures
# The placed and routed layouts, the congestion of the global routes and the spares.
pictures: $(foreach level,$(BANK) $(TOP),$(foreach image,placed final congestion spares,$(level)/$(image).png))

# Small copies of the routed layouts and the drop maps of both levels for the
# documents, drawn from the voltages of each level's last whole sign-off run at
# 1.2 GHz, the higher peak, and the spare clusters among the placed cells of each
# level.

doc-images: $(BANK)/final.odb $(TOP)/final.odb
	@mkdir -p doc/images
	$(call picture,fqr_top,final,routing,doc_routing.png,RESOLUTION=0.5 IMAGE_PATH=doc/images/fqr_top.png)
	$(call picture,fqr_bank,final,routing,doc_routing.png,RESOLUTION=0.25 IMAGE_PATH=doc/images/fqr_bank.png)
	$(call picture,fqr_top,final,spares,doc_spares.png,RESOLUTION=0.25 IMAGE_PATH=doc/images/fqr_top_spares.png)
	$(call picture,fqr_bank,final,spares,doc_spares.png,RESOLUTION=0.2 IMAGE_PATH=doc/images/fqr_bank_spares.png)
	@for level in fqr_bank fqr_top; do \
	    for net in VDD VSS; do \
	        supply=$$([ $$net = VDD ] && echo 0.70 || echo 0.0); \
	        python3 -B scripts/drop_map.py $(BUILD)/signoff/$${level}_1200/ir/$$net.voltage.csv \
	            doc/images/$${level}_drop_$$net.png --supply $$supply --def $(BUILD)/$$level/final.def \
	            || exit 1; \
	    done; \
	done

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/picture.tcl $(SETTINGS)
	$(call picture,$*,placed,placement,placed.png)

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl $(SETTINGS)
	$(call picture,$*,final,routing,final.png)

$(BUILD)/%/congestion.png: $(BUILD)/%/groute.odb flow/picture.tcl $(SETTINGS)
	$(call picture,$*,groute,congestion,congestion.png)


$(BUILD)/%/spares.png: $(BUILD)/%/final.odb flow/picture.tcl $(SETTINGS)
	$(call picture,$*,final,spares,spares.png)

# ------------------------------------------------------------------ checks
# floorplan and scan targets
check-floorplan: $(BANK)/placed.odb $(TOP)/placed.odb
	@for level in fqr_bank fqr_top; do \
	    results=$$([ $$level = fqr_bank ] && echo $(BANK) || echo $(TOP)); \
	    DESIGN=$$level RESULTS=$$results PARTITION_VIEWS="$(PARTITION)" \
	        FLOORPLAN_DEF=$$results/placed.def openroad -exit scripts/check_floorplan.tcl \
	        || exit 1; \
	done

# sign-off early run, the same as continuous integration's
early: check-early

# Both levels from the RTL to GDS, and then sign-off of each at both speed grades,
# the partition first. Every run is made even when an earlier one fails, and make
# fails after them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: all power-bank power-top
	@status=0; \
	for config in fqr_bank fqr_bank_1200 fqr_top fqr_top_1200; do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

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

include scripts/check.mk
include scripts/own_checks.mk
include scripts/handoff.mk
