# ------------------------------------------------------------------------------
# fqr_bank.toml : hash bank partition at 1.1 GHz
# ------------------------------------------------------------------------------

include = ["signoff/fqr_bank.limits.toml", "signoff/fqr_bank_layout.toml"]
design  = "designs/fqr_bank.json"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_bank_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }
