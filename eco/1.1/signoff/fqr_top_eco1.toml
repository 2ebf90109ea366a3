# ------------------------------------------------------------------------------
# fqr_top_eco1.toml : sign-off configuration of the top after the ECC count clear
# ------------------------------------------------------------------------------

include = ["signoff/fqr_top_eco1.limits.toml", "flow/fqr_top_bumps.toml"]
design  = "eco/fqr_top_eco1.json"

# The partition's views: the routed ones, or those of its placement for early runs.
[vars]
bank_views = "build/fqr_bank/final"

[files]
synth = "build/fqr_top_eco1/synth.v"
def   = "build/fqr_top_eco1/final.def"
gds   = "build/fqr_top_eco1/final/fqr_top.gds"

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

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/fqr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fqr_top_shift.sdc"]

# ------------------------------------------------------------------ frozen
# The release 1.0 top is the start. Only the changed registers' cones, the new
# registers and their timing repair are added, and no release cell moves.
[frozen]
start = "build/fqr_top/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.clear_corrected_request$_SDFF_PP0_", "u_control.clear_uncorrectable_request$_SDFF_PP0_",
          "u_ecc_corrected.clear_seen$_SDFF_PP0_", "u_ecc_uncorrectable.clear_seen$_SDFF_PP0_"]
reason = "the change adds these four registers, the two clear requests on ctl_clk and one first-edge register per count on clk, each clocked from a leaf net of a register of its own module"

# The patch of scripts/eco_cones.py adds 94 cells, 88 gates, 2 port buffers and
# 4 registers, and changes the pins of 187 nets (build/fqr_top_eco1/cones.txt
# and eco.log). Timing repair may add a quarter more of each, and the router may
# rewire about one neighbour for each net that it routes again.
[[goal]]
figure = "cells_added"
max    = 118

[[goal]]
figure = "nets_rerouted"
max    = 470
