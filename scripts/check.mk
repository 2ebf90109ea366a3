# ------------------------------------------------------------------------------
# check.mk : the checks that continuous integration runs
# ------------------------------------------------------------------------------

CHECKS           := $(BUILD)/signoff/check
EARLY_TOP        := $(BUILD)/fqr_top_early
FUNCTION_THREADS := 4

.PHONY: check check-function check-function-bank check-function-top check-function-grade check-flow \
        check-early check-early-bank check-early-top

# The function checks of the two levels and the flow checks run side by side, and
# each keeps its own output until it ends.
check:
	$(MAKE) -j 4 --output-sync=target check-function-bank check-function-top check-function-grade check-flow

# ------------------------------------------------------------------ function
# The testbench on the RTL of each level, its mutants, and coverage from RTL freeze on.
check-function: check-function-bank check-function-top check-function-grade

check-function-bank:
	signoff run signoff/fqr_bank.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) \
	    --out $(CHECKS)/fqr_bank

check-function-top:
	signoff run signoff/fqr_top.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) \
	    --out $(CHECKS)/fqr_top

# The 1.2 GHz configurations run the same RTL and bench at 833 ps. Mutants and
# coverage are those of the 1.1 GHz runs.
check-function-grade:
	signoff run signoff/fqr_bank_1200.toml --only lock,design,bench -j $(FUNCTION_THREADS) \
	    --out $(CHECKS)/fqr_bank_1200
	signoff run signoff/fqr_top_1200.toml --only lock,design,bench -j $(FUNCTION_THREADS) \
	    --out $(CHECKS)/fqr_top_1200

# ------------------------------------------------------------------ flow
# The partition through placement with its checks and equivalence proof, then the
# top placed on the views of the placed partition, in a folder of its own, so that
# it needs no routed partition. The floorplan check reads both placed levels.
check-flow: ci-flow check-early-bank $(BANK)/abstract/fqr_bank.lef
	$(MAKE) TOP=$(EARLY_TOP) TOP_VIEWS=$(BANK)/abstract check-early-top check-floorplan

# ------------------------------------------------------------------ early
# Constraints and taps of the placed levels. make early runs the same checks on the
# top placed on the routed partition's views.
check-early: check-early-bank check-early-top

# Both speed grades' constraints are judged on the same placement.
check-early-bank: $(BANK)/placed.odb
	signoff run signoff/fqr_bank.toml --early $(BANK)/placed.def -j $(THREADS) --out $(CHECKS)/fqr_bank.early
	signoff run signoff/fqr_bank_1200.toml --early $(BANK)/placed.def -j $(THREADS) \
	    --out $(CHECKS)/fqr_bank_1200.early

check-early-top: $(TOP)/placed.odb
	signoff run signoff/fqr_top.toml --early $(TOP)/placed.def -D bank_views=$(TOP_VIEWS) -j $(THREADS) \
	    --out $(CHECKS)/fqr_top.early
	signoff run signoff/fqr_top_1200.toml --early $(TOP)/placed.def -D bank_views=$(TOP_VIEWS) -j $(THREADS) \
	    --out $(CHECKS)/fqr_top_1200.early
