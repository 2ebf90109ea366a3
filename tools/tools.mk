# ------------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ synthesis
SYNTHESIZE  = gatesyn tools/synthesize.tcl

# ------------------------------------------------------------------ layout
LAYOUT      = laypnr -exit
export LAYOUT_HOOKS := tools/layout.tcl

# ------------------------------------------------------------------ equivalence
# The libraries of the slow corner, which the netlist was mapped to, macros last.
NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS   := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                   $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
               $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
BANK_LIBS   := $(CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equivalence-bank

# eqcheck refuses a path through a link and inputs in its working folder, so the job
# runs in the real build folder with its inputs one folder below. The scan outputs
# leave both sides, and the scan enable is held low.
equivalence-bank: $(BANK)/stitch_functional.v
	@echo "equivalence fqr_bank"
	@run=$$(realpath $(BANK))/equivalence; rm -rf $$run; mkdir -p $$run/in; \
	gatesyn ref --top fqr_bank $(addprefix --lib ,$(BANK_LIBS)) --remove-port scan_out \
	    -o $$run/in/reference.v $(BANK_RTL) > $$run/reference.log 2>&1 \
	    || { tail -20 $$run/reference.log; exit 1; }; \
	cp $(BANK)/stitch_functional.v $$run/in/netlist.v; \
	cp -r $(BANK)/stages $$run/in/stages; \
	sed -e "s|@TOP@|fqr_bank|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBRARIES@|'$(subst $(space),'$(comma) ',$(strip $(BANK_LIBS)))'|" \
	    tools/equivalence.yaml > $$run/job.yaml; \
	cd $$run && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep "Verdict" eqcheck.log; exit $$status

# ------------------------------------------------------------------ simulation
# Zero-delay runs from unknowns, with the timing of the cell models left out.
# TWO_STATE starts from random values in place of unknowns.
SIMULATE    = poppy sim -nospecify --timescale 1ns/1ps --seed $(SEED)
TWO_STATE   = --two-state=random:$(SEED)

# run of a test bench: top module, file list, further arguments, log
simulate    = $(SIMULATE) --top $(1) -f $(2) $(3) > $(4) 2>&1

# ------------------------------------------------------------------ timing
TIMING      = laypnr -exit
