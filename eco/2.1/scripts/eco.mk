# ------------------------------------------------------------------------------
# eco.mk : release 2.1 metal-only change on the release 2.0 top
# ------------------------------------------------------------------------------

# rtl/ stays the 2.0 base. The patch is applied to a copy under the ECO's folder,
# whose RTL is synthesized and compared with the routed 2.0 netlist. The changed
# cones are mapped onto the 2.0 top's spare cells and wired in metal and via
# layers only.
ECO          := $(BUILD)/fqr_top_eco2
ECO_SOURCE   := $(ECO)/source
ECO_PATCH    := eco/port_enable.patch
ECO_INPUTS   := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.f models/*.v)) $(ECO_PATCH)
ECO_LIBS     := $(CELL_LIBS) $(NLDM)/fakeram7_64x256.lib $(VIEWS)/fqr_bank_SS.lib

ECO_RTL       = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.v $(ECO_SOURCE)/rtl/top/*.v $(ECO_SOURCE)/rtl/bank/*.v))
ECO_VERIFY   := $(BUILD)/verification/fqr_top_eco2

.PHONY: eco-source eco-synth eco-cones eco-route eco-gds eco eco-own-checks eco-check-floorplan eco-picture eco-masks eco-paths \
        eco-spare-report

eco: eco-gds

# ECO layout step: script, log name, further variables
define eco_layout
	@echo "layout fqr_top ECO: $(2)"
	@DESIGN=fqr_top RESULTS=$(ECO) BASE=$(TOP) PARTITION_VIEWS="$(PARTITION)" $(3) \
	    $(LAYOUT) $(1) > $(ECO)/$(2).log 2>&1 \
	    || { tail -30 $(ECO)/$(2).log; exit 1; }
endef

# ------------------------------------------------------------------ patched sources
eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.stamp: $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	@echo "patch $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb models $(ECO_SOURCE)/
	@patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

# ------------------------------------------------------------------ synthesis
# This netlist is the ECO's synthesized design, which equivalence compares with
# the final netlist.
eco-synth: $(ECO)/synth.v

$(ECO)/synth.stamp: $(ECO_SOURCE)/applied tools/synthesize.tcl $(TOP_SDC) $(VIEWS)/fqr_bank_SS.lib FORCE
	@mkdir -p $(@D)
	@find $(ECO_SOURCE)/rtl -name '*.v' | sort | xargs sha256sum > $@.files
	@sha256sum $(filter-out FORCE $(ECO_SOURCE)/applied,$^) $@.files | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/synth.v: $(ECO)/synth.stamp
	@echo "synthesis fqr_top ECO"
	@DESIGN=fqr_top RESULTS=$(ECO) RTL="$(ECO_RTL)" \
	    SDC=$(TOP_SDC) MACROS="fakeram7_64x256" BLACKBOXES="fqr_bank" BLOCK_LIBS="$(VIEWS)/fqr_bank_SS.lib" \
	    $(SYNTHESIZE) > $(ECO)/synth.log 2>&1 \
	    || { tail -30 $(ECO)/synth.log; exit 1; }

# ------------------------------------------------------------------ cones on spares
eco-cones: $(ECO)/patch.tcl

$(ECO)/cones.stamp: $(ECO)/synth.v $(TOP)/final.odb scripts/eco_spares.py scripts/eco_cones.py \
                    scripts/netlist.py FORCE
	$(stamp)
$(ECO)/patch.tcl: $(ECO)/cones.stamp
	@echo "cones of the changed registers on spare cells"
	@python3 -B scripts/eco_spares.py --old $(TOP)/final/fqr_top.v --new $(ECO)/synth.v --top fqr_top \
	    --def $(TOP)/final.def --spares $(TOP)/spares.tsv --liberty $(ECO_LIBS) \
	    --patch $@ --report $(ECO)/cones.txt --work $(ECO)/cones > $(ECO)/cones.log 2>&1 \
	    || { tail -20 $(ECO)/cones.log; exit 1; }

# ------------------------------------------------------------------ layout
# The patch connects spares on the routed 2.0 top. The changed nets are routed in
# a session where every other net is held as special wiring, and their routes are
# spliced into the patched DEF, so that no other wire moves. The fill stays.
eco-route: $(ECO)/final.odb

$(ECO)/connect.stamp: $(ECO)/patch.tcl $(TOP)/final.odb flow/eco_spares.tcl $(SETTINGS) FORCE
	$(stamp)
$(ECO)/patched.odb: $(ECO)/connect.stamp
	$(call eco_layout,flow/eco_spares.tcl,connect,PATCH=$(ECO)/patch.tcl)

$(ECO)/route.stamp: $(ECO)/patched.odb flow/eco_route.tcl scripts/eco_def.py $(SETTINGS) FORCE
	$(stamp)
$(ECO)/spliced.def: $(ECO)/route.stamp
	$(call eco_layout,flow/eco_route.tcl,route)

$(ECO)/check.stamp: $(ECO)/spliced.def flow/eco_check.tcl $(SETTINGS) FORCE
	$(stamp)
$(ECO)/routed.odb: $(ECO)/check.stamp
	$(call eco_layout,flow/eco_check.tcl,check)

$(ECO)/final.stamp: $(ECO)/routed.odb flow/eco_finish.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/final.odb $(ECO)/final/fqr_top.spef &: $(ECO)/final.stamp
	$(call eco_layout,flow/eco_finish.tcl,finish)
	@python3 -B scripts/eco_def.py compare --base $(TOP)/final.def --eco $(ECO)/final.def \
	    --nets $(ECO)/eco_nets.tsv --lef $(TECH_LEF) --layers M8 V8 M9 > $(ECO)/compare.txt 2>&1 \
	    || { cat $(ECO)/compare.txt; exit 1; }

eco-gds: $(ECO)/final/fqr_top.gds

$(ECO)/final/gds.stamp: $(ECO)/final.odb $(VIEWS)/fqr_bank.gds flow/stream.py FORCE
	$(stamp)
$(ECO)/final/fqr_top.gds: $(ECO)/final/gds.stamp
	$(call stream,$(ECO)/final.def,fqr_top,$(PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS)/fqr_bank.lef,$(VIEWS)/fqr_bank.gds)

# ------------------------------------------------------------------ own checks
# The project's checks on the ECO's final netlist with the 2.0 partition, the
# patched RTL and bench, in a folder of their own. The floorplan check reads the
# ECO's final DEF, whose placement is that of 2.0, and the spare report runs in its
# mode for a changed level.
eco-own-checks: $(ECO)/final/fqr_top.spef $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory scan-shift four-state netlist-bist flat-timing vt-share \
	    VERIFY=$(ECO_VERIFY) TOP_NETLIST=$(ECO)/final/fqr_top.v \
	    TOP_SPEF_SS=$(ECO)/final/fqr_top.spef TOP_SPEF_FF=$(ECO)/final/fqr_top.spef \
	    FOUR_STATE_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_SOURCE)/tb/fqr_model.sv $(ECO_SOURCE)/tb/fqr_tb.sv"
	@$(MAKE) --no-print-directory eco-check-floorplan eco-spare-report

eco-check-floorplan: $(ECO)/final.odb
	@DESIGN=fqr_top RESULTS=$(ECO) PARTITION_VIEWS="$(PARTITION)" \
	    FLOORPLAN_DEF=$(ECO)/final.def openroad -exit scripts/check_floorplan.tcl

eco-spare-report: $(ECO)/final.odb scripts/check_spares.tcl
	@mkdir -p $(ECO_VERIFY)/spares
	@DESIGN=fqr_top RESULTS=$(ECO) PARTITION_VIEWS="$(PARTITION)" SPARES_USED=$(ECO)/used_spares.tsv \
	    SPARES_DEF=$(ECO)/final.def SPARES_RECORD=$(TOP)/spares.tsv SPARES_CLUSTERS=$(TOP)/spare_clusters.tsv \
	    SPARES_REPORT=$(ECO_VERIFY)/spares/fqr_top.txt \
	    openroad -exit scripts/check_spares.tcl > $(ECO_VERIFY)/spares/fqr_top.log 2>&1; \
	$(call judge,SPARES,$(ECO_VERIFY)/spares/fqr_top.log,fqr_top $(ECO)/final.def)

# ------------------------------------------------------------------ picture
# The used spares and the nets routed again, for the documents.
eco-picture: $(ECO)/final.odb flow/picture.tcl
	@mkdir -p doc/images
	@echo "picture fqr_top ECO: spares and new wires"
	@DESIGN=fqr_top RESULTS=$(ECO) STAGE=final VIEW=eco IMAGE=eco.png RESOLUTION=0.25 \
	    IMAGE_PATH=doc/images/fqr_top_eco2.png PARTITION_VIEWS="$(PARTITION)" \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(ECO)/picture_eco.log 2>&1 \
	    || { tail -20 $(ECO)/picture_eco.log; exit 1; }

# ------------------------------------------------------------------ masks
# The layers whose shapes differ from the 2.0 GDS, for the record. The script
# fails on a changed instance or a changed layer below the first metal.
eco-masks: $(ECO)/masks.txt

$(ECO)/masks.txt: $(ECO)/final/fqr_top.gds $(TOP)/final/fqr_top.gds scripts/mask_diff.py
	@echo "masks of the ECO against 2.0"
	@python3 -B scripts/mask_diff.py $(TOP)/final/fqr_top.gds $(ECO)/final/fqr_top.gds \
	    $(PLATFORM)/KLayout/asap7.lyp $@ > $(ECO)/masks.log 2>&1 || { tail -20 $(ECO)/masks.log; exit 1; }

# ------------------------------------------------------------------ paths
# Slack into and out of each used spare register and each ready register.
eco-paths: $(ECO)/eco_paths.txt

$(ECO)/eco_paths.txt: $(ECO)/final.odb scripts/eco_paths.tcl
	$(call eco_layout,scripts/eco_paths.tcl,paths)
