# ------------------------------------------------------------------------------
# eco.mk : release 1.1 change as an ECO on the release 1.0 top
# ------------------------------------------------------------------------------

# The frozen sources stay as they are. The patch is applied to a copy under the
# ECO's folder, whose RTL is synthesized and whose changed register cones are
# copied into the routed release 1.0 database of the top.
ECO          := $(BUILD)/fqr_top_eco1
ECO_SOURCE   := $(ECO)/source
ECO_PATCH    := eco/ecc_count_clear.patch
ECO_INPUTS   := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.f models/*.v)) $(ECO_PATCH)
ECO_LIBS     := $(CELL_LIBS) $(NLDM)/fakeram7_64x256.lib $(VIEWS)/fqr_bank_SS.lib

ECO_RTL       = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.v $(ECO_SOURCE)/rtl/top/*.v $(ECO_SOURCE)/rtl/bank/*.v))
ECO_VERIFY   := $(BUILD)/verification/fqr_top_eco1

.PHONY: eco-source eco-synth eco-route eco-gds eco eco-own-checks eco-check-floorplan

eco: eco-gds

# ECO layout step: design, script, log name, further variables
define eco_layout
	@echo "layout fqr_top ECO: $(2)"
	@DESIGN=fqr_top RESULTS=$(ECO) PARTITION_VIEWS="$(PARTITION)" $(3) \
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

# ------------------------------------------------------------------ cones
$(ECO)/cones.stamp: $(ECO)/synth.v $(TOP)/final.odb scripts/eco_cones.py scripts/netlist.py FORCE
	$(stamp)
$(ECO)/patch.tcl: $(ECO)/cones.stamp
	@echo "cones of the changed registers"
	@python3 -B scripts/eco_cones.py --old $(TOP)/final/fqr_top.v --new $(ECO)/synth.v --top fqr_top \
	    --liberty $(ECO_LIBS) \
	    --patch $@ --report $(ECO)/cones.txt --work $(ECO)/proof > $(ECO)/cones.log 2>&1 \
	    || { tail -20 $(ECO)/cones.log; exit 1; }

# ------------------------------------------------------------------ layout
eco-route: $(ECO)/final.odb

$(ECO)/eco.stamp: $(ECO)/patch.tcl $(TOP)/final.odb flow/eco_function.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/eco.odb: $(ECO)/eco.stamp
	$(call eco_layout,flow/eco_function.tcl,eco,START_DB=$(TOP)/final.odb PATCH=$(ECO)/patch.tcl)

$(ECO)/final.stamp: $(ECO)/eco.odb flow/finish.tcl $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/final.odb $(ECO)/final/fqr_top.spef &: $(ECO)/final.stamp
	$(call eco_layout,flow/finish.tcl,finish)

eco-gds: $(ECO)/final/fqr_top.gds

$(ECO)/final/gds.stamp: $(ECO)/final.odb $(VIEWS)/fqr_bank.gds flow/stream.py FORCE
	$(stamp)
$(ECO)/final/fqr_top.gds: $(ECO)/final/gds.stamp
	$(call stream,$(ECO)/final.def,fqr_top,$(PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS)/fqr_bank.lef,$(VIEWS)/fqr_bank.gds)

# ------------------------------------------------------------------ own checks
# The project's checks on the ECO's final netlist with the release 1.0 partition,
# the patched RTL and bench, in a folder of their own. The floorplan check reads
# the ECO's database before fill, the counterpart of a placed database.
eco-own-checks: $(ECO)/final/fqr_top.spef $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory scan-shift four-state netlist-bist flat-timing vt-share \
	    VERIFY=$(ECO_VERIFY) TOP_NETLIST=$(ECO)/final/fqr_top.v \
	    TOP_SPEF_SS=$(ECO)/final/fqr_top.spef TOP_SPEF_FF=$(ECO)/final/fqr_top.spef \
	    FOUR_STATE_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_SOURCE)/tb/fqr_model.sv $(ECO_SOURCE)/tb/fqr_tb.sv"
	@$(MAKE) --no-print-directory eco-check-floorplan

eco-check-floorplan: $(ECO)/eco.odb $(BANK)/placed.odb
	@DESIGN=fqr_bank RESULTS=$(BANK) PARTITION_VIEWS="$(PARTITION)" \
	    FLOORPLAN_DEF=$(BANK)/placed.def openroad -exit scripts/check_floorplan.tcl
	@DESIGN=fqr_top RESULTS=$(ECO) PARTITION_VIEWS="$(PARTITION)" \
	    FLOORPLAN_DEF=$(ECO)/eco.def openroad -exit scripts/check_floorplan.tcl
