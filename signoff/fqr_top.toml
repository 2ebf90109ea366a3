# ------------------------------------------------------------------------------
# fqr_top.toml : sign-off configuration of the resolver top level
# ------------------------------------------------------------------------------

include = ["signoff/fqr_top.limits.toml", "flow/fqr_top_bumps.toml"]
design  = "design.json"

# The partition's views: the routed ones, or those of its placement for early runs.
[vars]
bank_views = "build/fqr_bank/final"

[files]
synth = "build/fqr_top/synth.v"
def   = "build/fqr_top/final.def"
gds   = "build/fqr_top/final/fqr_top.gds"

# ------------------------------------------------------------------ macros
[[macro]]
name = "fqr_bank"
lef  = "$bank_views/fqr_bank.lef"
gds  = "$bank_views/fqr_bank.gds"
lib  = { slow = "$bank_views/fqr_bank_SS.lib", typical = "$bank_views/fqr_bank_TT.lib", fast = "$bank_views/fqr_bank_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first placement"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_top_shift.sdc"]
