# ------------------------------------------------------------------------------
# handoff.mk : views for chip integration, and their read-back
# ------------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_CHECK := $(VERIFY)/handoff
TOP_FINAL     := $(TOP)/final
TOP_VIEW_LIBS := $(TOP_FINAL)/fqr_top_SS.lib $(TOP_FINAL)/fqr_top_TT.lib $(TOP_FINAL)/fqr_top_FF.lib

.PHONY: handoff handoff-check handoff-views handoff-link handoff-timing handoff-gds handoff-spares

# Speed grades of the hand-off constraints, in MHz, each with its core period in ps.
GRADES        := 1100 1200
PERIOD_1100   := 909
PERIOD_1200   := 833
# The partition has one clock, so it has no capture mode of its own.
MODES_fqr_bank := func shift
MODES_fqr_top  := func shift capture
grade_sdc      = $(foreach mode,$(MODES_$(1)),$(foreach grade,$(GRADES),_$(mode)_$(grade).sdc))

# constraints of one level, mode and grade: design, views folder, mode, grade
define handoff_sdc
	$(call layout,$(1),flow/handoff.tcl,handoff_$(3)_$(4),MODE=$(3) GRADE=$(4) CLK_PERIOD_PS=$(PERIOD_$(4)) VIEWS=$(2))
endef

# ------------------------------------------------------------------ top views
# The top's LEF and Liberty, one corner a session, on the partition's views.
$(TOP_FINAL)/views.stamp: $(TOP)/final.odb $(TOP_FINAL)/fqr_top.spef $(VIEW_LIBS) flow/views_top.tcl \
                          $(SETTINGS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_FINAL)/fqr_top.lef $(TOP_VIEW_LIBS) &: $(TOP_FINAL)/views.stamp
	$(call layout,fqr_top,flow/views_top.tcl,views_SS,CORNER=SS VIEWS=$(TOP_FINAL))
	$(call layout,fqr_top,flow/views_top.tcl,views_TT,CORNER=TT VIEWS=$(TOP_FINAL))
	$(call layout,fqr_top,flow/views_top.tcl,views_FF,CORNER=FF VIEWS=$(TOP_FINAL))

# ------------------------------------------------------------------ constraints and physical netlists
$(VIEWS)/handoff.stamp: $(BANK)/final.odb $(VIEWS)/fqr_bank.spef flow/handoff.tcl $(SETTINGS) \
                        constraints/fqr_bank_func.sdc constraints/fqr_bank_shift.sdc FORCE
	$(stamp)
$(addprefix $(VIEWS)/fqr_bank,$(call grade_sdc,fqr_bank)) $(VIEWS)/fqr_bank_physical.v &: $(VIEWS)/handoff.stamp
	$(call handoff_sdc,fqr_bank,$(VIEWS),func,1100)
	$(call handoff_sdc,fqr_bank,$(VIEWS),func,1200)
	$(call handoff_sdc,fqr_bank,$(VIEWS),shift,1100)
	$(call handoff_sdc,fqr_bank,$(VIEWS),shift,1200)

$(TOP_FINAL)/handoff.stamp: $(TOP)/final.odb $(TOP_FINAL)/fqr_top.spef $(VIEW_LIBS) flow/handoff.tcl $(SETTINGS) \
                            constraints/fqr_top_func.sdc constraints/fqr_top_shift.sdc \
                            constraints/fqr_top_capture.sdc FORCE
	$(stamp)
$(addprefix $(TOP_FINAL)/fqr_top,$(call grade_sdc,fqr_top)) $(TOP_FINAL)/fqr_top_physical.v &: $(TOP_FINAL)/handoff.stamp
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),func,1100)
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),func,1200)
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),shift,1100)
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),shift,1200)
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),capture,1100)
	$(call handoff_sdc,fqr_top,$(TOP_FINAL),capture,1200)

# ------------------------------------------------------------------ spare tables
# Instance, master and location of every spare cell, read from the final DEF.
$(VIEWS)/fqr_bank_spares.tsv: $(BANK)/final.odb scripts/spare_table.py
	@python3 -B scripts/spare_table.py --level fqr_bank --output $@ $(BANK)/final.def

$(TOP_FINAL)/fqr_top_spares.tsv: $(TOP)/final.odb scripts/spare_table.py
	@python3 -B scripts/spare_table.py --level fqr_top --output $@ $(TOP)/final.def

# The finishing stage writes the netlists beside the SPEF.
$(VIEWS)/fqr_bank.v: $(VIEWS)/fqr_bank.spef ;
$(TOP_FINAL)/fqr_top.v: $(TOP_FINAL)/fqr_top.spef ;

# ------------------------------------------------------------------ hand-off folders
# Both folders hold the same views by name, each from its level's final folder.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v _physical.v .spef \
                    $(call grade_sdc,$(1)) _spares.tsv)

$(HANDOFF)/fqr_bank/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fqr_top/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# The table is written last, once every view has been read back, and names the
# sign-off runs of both grades.
handoff: $(call handoff_files,fqr_bank) $(call handoff_files,fqr_top) scripts/handoff_table.py
	@rm -f $(HANDOFF)/fqr_bank/views.rst $(HANDOFF)/fqr_top/views.rst
	@$(MAKE) --no-print-directory handoff-check
	@python3 -B scripts/handoff_table.py --level fqr_bank --folder $(HANDOFF)/fqr_bank \
	    --report $(BUILD)/signoff/fqr_bank/report.json $(BUILD)/signoff/fqr_bank_1200/report.json \
	    --signed $(BANK)/final.def $(VIEWS)/fqr_bank.gds
	@python3 -B scripts/handoff_table.py --level fqr_top --folder $(HANDOFF)/fqr_top \
	    --report $(BUILD)/signoff/fqr_top/report.json $(BUILD)/signoff/fqr_top_1200/report.json \
	    --signed $(TOP)/final.def $(TOP_FINAL)/fqr_top.gds $(VIEWS)/fqr_bank.lef $(VIEW_LIBS)

# ------------------------------------------------------------------ read-back
# Each view is read once by the tool that consumes it. The checks read only the
# hand-off folders, so HANDOFF may name a copy of them.
handoff-check: handoff-views handoff-link handoff-timing handoff-gds handoff-spares

# The fast view must not carry the slow corner's clock-to-output.
handoff-views:
	@for level in fqr_bank fqr_top; do \
	    python3 -B scripts/check_views.py --level $$level \
	        $(HANDOFF)/$$level/$${level}_SS.lib $(HANDOFF)/$$level/$${level}_FF.lib || exit 1; \
	done

# The top's own flow code reads the partition's LEF and Liberty and links the top.
handoff-link:
	@mkdir -p $(HANDOFF_CHECK)
	@echo "link fqr_top on $(HANDOFF)/fqr_bank"
	@rm -f $(HANDOFF_CHECK)/link.txt
	@DESIGN=fqr_top RESULTS=$(TOP) NETLIST=$(HANDOFF)/fqr_top/fqr_top.v REPORT=$(HANDOFF_CHECK)/link.txt \
	    PARTITION_VIEWS="lef $(HANDOFF)/fqr_bank/fqr_bank.lef SS $(HANDOFF)/fqr_bank/fqr_bank_SS.lib \
	                     TT $(HANDOFF)/fqr_bank/fqr_bank_TT.lib FF $(HANDOFF)/fqr_bank/fqr_bank_FF.lib" \
	    $(LAYOUT) scripts/handoff_link.tcl > $(HANDOFF_CHECK)/link.log 2>&1; \
	status=$$?; [ -f $(HANDOFF_CHECK)/link.txt ] && cat $(HANDOFF_CHECK)/link.txt; \
	(exit $$status); $(call judge,LINK,$(HANDOFF_CHECK)/link.log,$(HANDOFF)/fqr_top/fqr_top.v)

# Netlist, SPEF and constraints of each level, mode and grade in the timer, the top
# flat with each partition's SPEF read under its instance.
handoff-timing:
	@mkdir -p $(HANDOFF_CHECK)
	@for level in fqr_bank fqr_top; do \
	    modes="$(MODES_fqr_bank)"; [ $$level = fqr_top ] && modes="$(MODES_fqr_top)"; \
	    for run in $(foreach grade,$(GRADES),$(foreach corner,SS FF,MODE-$(corner)-$(grade)-$(PERIOD_$(grade)))); do \
	      for mode in $$modes; do \
	        job=$${run/MODE/$$mode}; corner=$$(echo $$job | cut -d- -f2); \
	        grade=$$(echo $$job | cut -d- -f3); period=$$(echo $$job | cut -d- -f4); \
	        reports=$(HANDOFF_CHECK)/$$level; log=$$reports/$$job.log; \
	        mkdir -p $$reports; rm -f $$reports/flat_timing_$${mode}_$${corner}_$$period.txt; \
	        DESIGN=$$level MODE=$$mode CORNER=$$corner CLK_PERIOD_PS=$$period REPORTS=$$reports CLOCKS=propagated \
	            SDC=$(HANDOFF)/$$level/$${level}_$${mode}_$$grade.sdc \
	            BANK_NETLIST=$(HANDOFF)/fqr_bank/fqr_bank.v TOP_NETLIST=$(HANDOFF)/fqr_top/fqr_top.v \
	            BANK_SPEF_SS=$(HANDOFF)/fqr_bank/fqr_bank.spef BANK_SPEF_FF=$(HANDOFF)/fqr_bank/fqr_bank.spef \
	            TOP_SPEF_SS=$(HANDOFF)/fqr_top/fqr_top.spef TOP_SPEF_FF=$(HANDOFF)/fqr_top/fqr_top.spef \
	            $(TIMING) scripts/flat_timing.tcl > $$log 2>&1; \
	        status=$$?; [ -f $$reports/flat_timing_$${mode}_$${corner}_$$period.txt ] && \
	            sed '/^worst paths/,$$d' $$reports/flat_timing_$${mode}_$${corner}_$$period.txt; \
	        (exit $$status); $(call judge,FLAT TIMING,$$log,$(HANDOFF)/$$level); \
	      done; \
	    done; \
	done

# KLayout reads each GDS and compares its outline with the die of the final DEF.
handoff-gds:
	@mkdir -p $(HANDOFF_CHECK)
	@for level in fqr_bank fqr_top; do \
	    block=$$([ $$level = fqr_top ] && echo fqr_bank); \
	    klayout -zz -r scripts/check_gds.py -rd gds=$(HANDOFF)/$$level/$$level.gds -rd top=$$level \
	        -rd die_def=$(BUILD)/$$level/final.def -rd block=$$block -rd copies=4 \
	        > $(HANDOFF_CHECK)/gds_$$level.log 2>&1; \
	    $(call judge,GDS,$(HANDOFF_CHECK)/gds_$$level.log,$(HANDOFF)/$$level/$$level.gds); \
	done

# Each spare table, in place of the layout stage's record, against the final DEF.
handoff-spares:
	@mkdir -p $(HANDOFF_CHECK)
	@for level in fqr_bank fqr_top; do \
	    results=$(BUILD)/$$level; \
	    DESIGN=$$level RESULTS=$$results PARTITION_VIEWS="$(PARTITION)" SPARES_DEF=$$results/final.def \
	        SPARES_PLACED=$$results/placed.def \
	        SPARES_RECORD=$(HANDOFF)/$$level/$${level}_spares.tsv SPARES_CLUSTERS=$$results/spare_clusters.tsv \
	        SPARES_REPORT=$(HANDOFF_CHECK)/spares_$$level.txt \
	        openroad -exit scripts/check_spares.tcl > $(HANDOFF_CHECK)/spares_$$level.log 2>&1; \
	    $(call judge,SPARES,$(HANDOFF_CHECK)/spares_$$level.log,$(HANDOFF)/$$level/$${level}_spares.tsv); \
	done
