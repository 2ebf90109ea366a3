# ------------------------------------------------------------------------------
# fqr_bank_layout.toml : partition layout and checks shared by both speed grades
# ------------------------------------------------------------------------------

[files]
synth = "build/fqr_bank/synth.v"
def   = "build/fqr_bank/final.def"
gds   = "build/fqr_bank/final/fqr_bank.gds"

# ------------------------------------------------------------------ port budgets
# The top's response register needs about 240 ps after the response pins.
[[timing.port]]
name      = "rsp*"
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------ macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The epoch macro of the top, which the bench simulates around the partition.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first placement"

# ------------------------------------------------------------------ power
# Peak power is taken over the workload's window at the specified offer, with every
# port streaming hits, scrub jobs running and random data on the pass-through bus.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
