# ------------------------------------------------------------------------------
# fqr_top_layout.toml : top layout and checks shared by both speed grades
# ------------------------------------------------------------------------------

include = "flow/fqr_top_bumps.toml"

# The partition's views: the routed ones, or those of its placement for early runs.
[vars]
bank_views = "build/fqr_bank/final"

[files]
synth = "build/fqr_top/synth.v"
def   = "build/fqr_top/final.def"
gds   = "build/fqr_top/final/fqr_top.gds"

# ------------------------------------------------------------------ macros
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------ resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_core.synchronizer"]
reason = "outside pin, synchronized by reset_sync with asynchronous assertion"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_reset_sync_control.synchronizer"]
reason = "outside pin, synchronized by reset_sync with asynchronous assertion"

# ------------------------------------------------------------------ structure
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the port answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[1]", "cfg_wstrb[3]"]
reason = "registers are whole 32-bit words: address bits 1:0 are ignored, and only ECC_COUNT reads strobes 0 and 2"

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first placement"

# ------------------------------------------------------------------ power
# Peak power is taken over the workload's window at the specified offer, with every
# port streaming hits, scrub jobs running and random data on the pass-through bus.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
