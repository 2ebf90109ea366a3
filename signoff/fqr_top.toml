# ------------------------------------------------------------------------------
# fqr_top.toml : resolver top level at 1.1 GHz
# ------------------------------------------------------------------------------

include = ["signoff/fqr_top.limits.toml", "signoff/fqr_top_layout.toml"]
design  = "design.json"

# ------------------------------------------------------------------ partition
# Each copy counts with the power of the partition's own run at this grade.
[[macro]]
name   = "fqr_bank"
lef    = "$bank_views/fqr_bank.lef"
gds    = "$bank_views/fqr_bank.gds"
lib    = { slow = "$bank_views/fqr_bank_SS.lib", typical = "$bank_views/fqr_bank_TT.lib", fast = "$bank_views/fqr_bank_FF.lib" }
report = "build/signoff/fqr_bank/report.json"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_top_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc  = ["constraints/fqr_top_capture.sdc"]
vars = { CLK_PERIOD_PS = "909" }
