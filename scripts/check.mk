# ------------------------------------------------------------------------------
# check.mk : the checks that continuous integration runs
# ------------------------------------------------------------------------------

CHECKS := $(BUILD)/signoff/check

.PHONY: check check-function check-early

check: check-function ci-flow check-early check-floorplan

# ------------------------------------------------------------------ function
# The testbench on the RTL of both levels, its mutants, and coverage from RTL freeze on.
check-function:
	signoff run signoff/fqr_bank.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CHECKS)/fqr_bank
	signoff run signoff/fqr_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CHECKS)/fqr_top

# ------------------------------------------------------------------ early
# Constraints and taps of both placed levels. The top is placed against the
# routed partition's views, which the flow builds on the way.
check-early: $(BANK)/placed.odb $(TOP)/placed.odb
	signoff run signoff/fqr_bank.toml --early $(BANK)/placed.def -j $(THREADS) --out $(CHECKS)/fqr_bank.early
	signoff run signoff/fqr_top.toml --early $(TOP)/placed.def -j $(THREADS) --out $(CHECKS)/fqr_top.early
