# ------------------------------------------------------------------------------
# own_checks.mk : scan, four-state, BIST, timing, SLVT and floorplan checks
# ------------------------------------------------------------------------------

VERIFY        := $(BUILD)/verification
SEED          ?= 1
SLVT_LIMIT    := 32

.PHONY: own-checks scan-shift scan-shift-bank scan-shift-top four-state four-state-rtl \
        four-state-netlist netlist-bist flat-timing flat-timing-func flat-timing-shift flat-timing-capture \
        vt-share placed-views spare-report metal-revision

# The floorplan check of continuous integration reads the placed databases of the
# same build.
own-checks: scan-shift four-state netlist-bist flat-timing vt-share check-floorplan spare-report metal-revision

# ------------------------------------------------------------------ netlists
# The checks read the final netlists and parasitics of both levels. With
# NETLIST_STAGE=placed they read those of the placement, with estimated
# parasitics and ideal clocks. A missing file fails the check that needs it.
NETLIST_STAGE ?= final

ifeq ($(NETLIST_STAGE),final)
BANK_NETLIST  ?= $(BANK)/final/fqr_bank.v
TOP_NETLIST   ?= $(TOP)/final/fqr_top.v
BANK_SPEF_SS  ?= $(BANK)/final/fqr_bank.spef
BANK_SPEF_FF  ?= $(BANK)/final/fqr_bank.spef
TOP_SPEF_SS   ?= $(TOP)/final/fqr_top.spef
TOP_SPEF_FF   ?= $(TOP)/final/fqr_top.spef
CLOCK_MODEL   := propagated
else ifeq ($(NETLIST_STAGE),placed)
BANK_NETLIST  ?= $(VERIFY)/placed/fqr_bank.v
TOP_NETLIST   ?= $(VERIFY)/placed/fqr_top.v
BANK_SPEF_SS  ?= $(VERIFY)/placed/fqr_bank.spef
BANK_SPEF_FF  ?= $(VERIFY)/placed/fqr_bank.spef
TOP_SPEF_SS   ?= $(VERIFY)/placed/fqr_top.spef
TOP_SPEF_FF   ?= $(VERIFY)/placed/fqr_top.spef
CLOCK_MODEL   := ideal
else
$(error NETLIST_STAGE must be final or placed)
endif

NETLISTS      := $(BANK_NETLIST) $(TOP_NETLIST)
PARASITICS    := $(BANK_SPEF_SS) $(BANK_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF)

# The placed views, which a rule below makes, are always prerequisites. Other
# inputs are prerequisites when they exist, so that a stale one is rebuilt by
# its rule, and a missing one is left to the recipe, which fails on it by name.
inputs = $(filter $(VERIFY)/placed/%,$(1)) $(wildcard $(filter-out $(VERIFY)/placed/%,$(1)))

define require
@for file in $(2); do [ -f $$file ] || { echo "$(1) FAIL: no $$file"; exit 1; }; done
endef

# A run passes on a zero exit status and its PASS line.
define judge
status=$$?; \
if [ $$status -eq 0 ] && grep -q "^$(1) PASS" $(2); then \
    grep "^$(1) PASS" $(2) | sed "s|\$$| ($(strip $(3)))|"; \
else \
    tail -n 15 $(2); echo "$(1) FAIL: $(3), exit status $$status, log $(2)"; exit 1; \
fi
endef

# ------------------------------------------------------------------ placed views
placed-views: $(VERIFY)/placed/fqr_bank.v $(VERIFY)/placed/fqr_top.v

# The top's netlist is written with the partition's timing view loaded.
$(VERIFY)/placed/fqr_top.v: $(VIEW_LIBS)

$(VERIFY)/placed/%.v $(VERIFY)/placed/%.spef: $(BUILD)/%/placed.odb scripts/placed_views.tcl
	@mkdir -p $(VERIFY)/placed
	@echo "placed views $*"
	@DESIGN=$* RESULTS=$(BUILD)/$* VIEWS=$(VERIFY)/placed PARTITION_VIEWS="$(PARTITION)" \
	    $(LAYOUT) scripts/placed_views.tcl > $(VERIFY)/placed/$*.log 2>&1 \
	    || { tail -20 $(VERIFY)/placed/$*.log; exit 1; }

# ------------------------------------------------------------------ simulation models
# The kit's models come in the regular flavour only. The low and super-low
# flavours have the same functions, so their models are copies with the
# flavour's cell names, made at run time.
CELL_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
FLAVOUR_MODELS := $(VERIFY)/cells/asap7_L.v $(VERIFY)/cells/asap7_SL.v
MACRO_MODELS  := models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram7_64x256.v
GATE_MODELS   := $(CELL_MODELS) $(FLAVOUR_MODELS) $(MACRO_MODELS)

$(VERIFY)/cells/asap7_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@[ -n "$(CELL_MODELS)" ] || { echo "no cell models in the kit"; exit 1; }
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

# ------------------------------------------------------------------ scan shift
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(GATE_MODELS) $(call inputs,$(BANK_NETLIST)) tests/scan/scan_shift.sv tests/scan/scan_bank_tb.sv
	$(call require,SCAN SHIFT,$(BANK_NETLIST))
	@mkdir -p $(VERIFY)/scan
	@python3 -B scripts/scan_chains.py --top fqr_bank --output $(VERIFY)/scan/fqr_bank_chains.txt $(BANK_NETLIST)
	@printf '%s\n' $(GATE_MODELS) $(BANK_NETLIST) tests/scan/scan_shift.sv tests/scan/scan_bank_tb.sv \
	    > $(VERIFY)/scan/fqr_bank.f
	@$(call simulate,scan_bank_tb,$(VERIFY)/scan/fqr_bank.f,+chains=$(VERIFY)/scan/fqr_bank_chains.txt, \
	    $(VERIFY)/scan/fqr_bank.log); \
	$(call judge,SCAN SHIFT,$(VERIFY)/scan/fqr_bank.log,fqr_bank $(BANK_NETLIST))

# The top's chains run through the partition, whose netlist serves all four copies.
scan-shift-top: $(GATE_MODELS) $(call inputs,$(NETLISTS)) tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv
	$(call require,SCAN SHIFT,$(NETLISTS))
	@mkdir -p $(VERIFY)/scan
	@python3 -B scripts/scan_chains.py --top fqr_top --output $(VERIFY)/scan/fqr_top_chains.txt $(NETLISTS)
	@printf '%s\n' $(GATE_MODELS) $(NETLISTS) tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv \
	    > $(VERIFY)/scan/fqr_top.f
	@$(call simulate,scan_top_tb,$(VERIFY)/scan/fqr_top.f,+chains=$(VERIFY)/scan/fqr_top_chains.txt, \
	    $(VERIFY)/scan/fqr_top.log); \
	$(call judge,SCAN SHIFT,$(VERIFY)/scan/fqr_top.log,fqr_top $(TOP_NETLIST))

# ------------------------------------------------------------------ four-state
four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS) tests/fourstate/fourstate_tb.sv
	@mkdir -p $(VERIFY)/fourstate
	@printf '%s\n' $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS) tests/fourstate/fourstate_tb.sv \
	    > $(VERIFY)/fourstate/rtl.f
	@$(call simulate,fourstate_tb,$(VERIFY)/fourstate/rtl.f,,$(VERIFY)/fourstate/rtl.log); \
	$(call judge,FOUR-STATE,$(VERIFY)/fourstate/rtl.log,RTL)

four-state-netlist: $(GATE_MODELS) $(call inputs,$(NETLISTS)) tests/fourstate/fourstate_tb.sv
	$(call require,FOUR-STATE,$(NETLISTS))
	@mkdir -p $(VERIFY)/fourstate
	@printf '%s\n' $(GATE_MODELS) $(NETLISTS) tests/fourstate/fourstate_tb.sv > $(VERIFY)/fourstate/netlist.f
	@$(call simulate,fourstate_tb,$(VERIFY)/fourstate/netlist.f,,$(VERIFY)/fourstate/netlist.log); \
	$(call judge,FOUR-STATE,$(VERIFY)/fourstate/netlist.log,$(TOP_NETLIST))

# ------------------------------------------------------------------ BIST
# The project bench checks the control outputs from power-up on, as its sign-off
# run does, so it starts from random values in place of unknowns.
netlist-bist: $(GATE_MODELS) $(call inputs,$(NETLISTS)) tb/fqr_model.sv tb/fqr_tb.sv
	$(call require,BENCH,$(NETLISTS))
	@mkdir -p $(VERIFY)/bist
	@printf '%s\n' $(GATE_MODELS) $(NETLISTS) tb/fqr_model.sv tb/fqr_tb.sv > $(VERIFY)/bist/netlist.f
	@$(call simulate,fqr_tb,$(VERIFY)/bist/netlist.f,$(TWO_STATE) +test=bist,$(VERIFY)/bist/netlist.log); \
	$(call judge,BENCH,$(VERIFY)/bist/netlist.log,+test=bist on $(NETLISTS))

# ------------------------------------------------------------------ flat timing
# One session a mode, corner and speed grade, as at sign-off. The grade is given
# by its core period in ps.
PERIODS     := 909 833
FLAT_TIMING := $(foreach period,$(PERIODS),$(foreach mode,func shift capture,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)-$(period))))
.PHONY: $(FLAT_TIMING)

flat-timing: $(FLAT_TIMING)
flat-timing-func: $(filter flat-timing-func-%,$(FLAT_TIMING))
flat-timing-shift: $(filter flat-timing-shift-%,$(FLAT_TIMING))
flat-timing-capture: $(filter flat-timing-capture-%,$(FLAT_TIMING))

$(FLAT_TIMING): flat-timing-%: $(call inputs,$(NETLISTS) $(PARASITICS)) scripts/flat_timing.tcl \
                               constraints/fqr_top_func.sdc constraints/fqr_top_shift.sdc constraints/fqr_top_capture.sdc
	@mkdir -p $(VERIFY)/timing
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); period=$(word 3,$(subst -, ,$*)); \
	rm -f $(VERIFY)/timing/flat_timing_$(subst -,_,$*).txt; \
	MODE=$$mode CORNER=$$corner CLK_PERIOD_PS=$$period REPORTS=$(VERIFY)/timing CLOCKS=$(CLOCK_MODEL) \
	    BANK_NETLIST=$(BANK_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	    BANK_SPEF_SS=$(BANK_SPEF_SS) BANK_SPEF_FF=$(BANK_SPEF_FF) \
	    TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
	    $(TIMING) scripts/flat_timing.tcl > $(VERIFY)/timing/$*.log 2>&1; \
	status=$$?; [ -f $(VERIFY)/timing/flat_timing_$(subst -,_,$*).txt ] && cat $(VERIFY)/timing/flat_timing_$(subst -,_,$*).txt; \
	(exit $$status); $(call judge,FLAT TIMING,$(VERIFY)/timing/$*.log,$(CLOCK_MODEL) clocks at $$period ps)

# ------------------------------------------------------------------ threshold flavours
vt-share: $(call inputs,$(NETLISTS))
	@python3 -B scripts/vt_share.py --limit $(SLVT_LIMIT) \
	    --macros "fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fqr_bank" \
	    fqr_bank=$(BANK_NETLIST) fqr_top=$(TOP_NETLIST)

# ------------------------------------------------------------------ spare cells
# Each level's routed spares against the record of the stage that placed them.
spare-report: $(BANK)/final.odb $(TOP)/final.odb $(BANK)/placed.odb $(TOP)/placed.odb scripts/check_spares.tcl
	@mkdir -p $(VERIFY)/spares
	@for level in fqr_bank fqr_top; do \
	    results=$(BUILD)/$$level; \
	    DESIGN=$$level RESULTS=$$results PARTITION_VIEWS="$(PARTITION)" SPARES_DEF=$$results/final.def SPARES_PLACED=$$results/placed.def \
	        SPARES_RECORD=$$results/spares.tsv SPARES_CLUSTERS=$$results/spare_clusters.tsv \
	        SPARES_REPORT=$(VERIFY)/spares/$$level.txt \
	        openroad -exit scripts/check_spares.tcl > $(VERIFY)/spares/$$level.log 2>&1; \
	    $(call judge,SPARES,$(VERIFY)/spares/$$level.log,$$level $$results/final.def); \
	done

# ------------------------------------------------------------------ metal revision
# The eight tie pairs of the metal revision in the top's final netlist, each bit
# from one cell of its pair to its read data register, and each pair together.
metal-revision: $(call inputs,$(TOP_NETLIST)) $(TOP)/final.odb rtl/top/control.v scripts/metal_revision.py
	$(call require,METAL REVISION,$(TOP_NETLIST) $(TOP)/final.def)
	@mkdir -p $(VERIFY)/revision
	@python3 -B scripts/metal_revision.py --netlist $(TOP_NETLIST) --rtl rtl/top/control.v \
	    --models "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v" \
	    --def $(TOP)/final.def > $(VERIFY)/revision/fqr_top.log 2>&1; \
	$(call judge,METAL REVISION,$(VERIFY)/revision/fqr_top.log,$(TOP_NETLIST))

# ------------------------------------------------------------------ register paths
# Worst paths into and out of the ready registers, the port enables and the
# registers of the enable write, for the records; no verdict.
REGISTER_PATTERNS := u_ingress*.ready* u_port_enable.enabled* u_control.port_enable_* u_bist_top.ready* \
                     u_bist_top.settled*

.PHONY: register-paths
register-paths: $(call inputs,$(TOP_NETLIST) $(TOP_SPEF_SS)) $(VIEW_LIBS) scripts/register_paths.tcl
	@mkdir -p $(VERIFY)/timing
	@for corner in SS FF; do \
	    CORNER=$$corner VIEWS=$(VIEWS) REGISTERS="$(REGISTER_PATTERNS)" TOP_NETLIST=$(TOP_NETLIST) \
	        TOP_SPEF=$(TOP_SPEF_SS) $(TIMING) scripts/register_paths.tcl \
	        > $(VERIFY)/timing/register_paths_$$corner.log 2>&1 || { tail -5 $(VERIFY)/timing/register_paths_$$corner.log; exit 1; }; \
	    sed -n '/^worst paths of named/,$$p' $(VERIFY)/timing/register_paths_$$corner.log; \
	done

# ------------------------------------------------------------------ port reference and hold buffers
# For the records, no verdict: the flow's reading of each pass-through and header
# input's hold beside sign-off's on the final top, one session a corner, and the
# top's hold buffers by path group.
.PHONY: port-reference hold-buffers path-groups
port-reference: $(TOP)/final.odb $(TOP_SPEF_SS) $(VIEW_LIBS) scripts/port_reference.tcl scripts/port_reference_table.py
	@mkdir -p $(VERIFY)/timing
	@run() { DESIGN=fqr_top RESULTS=$(TOP) PARTITION_VIEWS="$(PARTITION)" DATABASE=$(TOP)/final.odb \
	        SPEF=$(TOP_SPEF_SS) SESSION=$$1 CORNER=$$2 OUTPUT=$(VERIFY)/timing/port_reference_$$1$$2.tsv \
	        $(TIMING) scripts/port_reference.tcl > $(VERIFY)/timing/port_reference_$$1$$2.log 2>&1 \
	        || { tail -5 $(VERIFY)/timing/port_reference_$$1$$2.log; exit 1; }; }; \
	run flow "" && run signoff SS && run signoff FF && \
	python3 -B scripts/port_reference_table.py --label final $(VERIFY)/timing/port_reference_flow.tsv \
	    $(VERIFY)/timing/port_reference_signoffSS.tsv $(VERIFY)/timing/port_reference_signoffFF.tsv

hold-buffers: $(TOP)/final.odb scripts/hold_buffers.tcl
	@set -o pipefail; DATABASE=$(TOP)/final.odb $(TIMING) scripts/hold_buffers.tcl 2>&1 | sed -n '/^hold buffers of/,$$p'

# Worst slack and failing ends by path group of the last sign-off run of each
# configuration. A configuration without a timing folder fails.
path-groups: scripts/path_groups.py
	@mkdir -p $(VERIFY)/timing
	@for config in fqr_bank fqr_bank_1200 fqr_top fqr_top_1200; do \
	    level=$${config%_1200}; \
	    python3 -B scripts/path_groups.py --level $$level --title "$$config" \
	        --output $(VERIFY)/timing/path_groups_$$config.tsv $(BUILD)/signoff/$$config/timing || exit 1; \
	done
