# ------------------------------------------------------------------------------
# fqr_bank_1200.toml : hash bank partition at 1.2 GHz
# ------------------------------------------------------------------------------

include = ["signoff/fqr_bank_1200.limits.toml", "signoff/fqr_bank_layout.toml"]
design  = "designs/fqr_bank_1200.json"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_bank_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }
