# ------------------------------------------------------------------------------
# fqr_top_1200.toml : resolver top level at 1.2 GHz
# ------------------------------------------------------------------------------

include = ["signoff/fqr_top_1200.limits.toml", "signoff/fqr_top_layout.toml"]
design  = "design_1200.json"

# ------------------------------------------------------------------ partition
# Each copy counts with the power of the partition's own run at this grade.
[[macro]]
name   = "fqr_bank"
lef    = "$bank_views/fqr_bank.lef"
gds    = "$bank_views/fqr_bank.gds"
lib    = { slow = "$bank_views/fqr_bank_SS.lib", typical = "$bank_views/fqr_bank_TT.lib", fast = "$bank_views/fqr_bank_FF.lib" }
report = "build/signoff/fqr_bank_1200/report.json"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_top_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc  = ["constraints/fqr_top_capture.sdc"]
vars = { CLK_PERIOD_PS = "833" }
