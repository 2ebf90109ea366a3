# ------------------------------------------------------------------------------
# fqr_top_eco2.toml : sign-off configuration of the top after the metal-only ECO
# ------------------------------------------------------------------------------

include = ["signoff/fqr_top_eco2.limits.toml", "flow/fqr_top_bumps.toml"]
design  = "eco/fqr_top_eco2.json"

# The partition's views: the routed ones, or those of its placement for early runs.
[vars]
bank_views = "build/fqr_bank/final"

[files]
synth = "build/fqr_top_eco2/synth.v"
def   = "build/fqr_top_eco2/final.def"
gds   = "build/fqr_top_eco2/final/fqr_top.gds"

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
# The release 2.0 top is the start. The change is made in metal and via layers
# only: the base layers, the placement and the supply-only layers stay as they are.
# The used spare registers join the clock tree as new sinks.
[frozen]
start  = "build/fqr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["spare_c05_sdfhx1_2", "spare_c06_sdfhx1_1", "spare_c08_sdfhx1_1", "spare_c09_sdfhx1_1",
          "spare_c09_sdfhx1_2", "spare_c11_sdfhx1_2", "spare_c14_sdfhx1_1", "spare_c14_sdfhx1_2",
          "spare_c17_sdfhx1_2"]
reason = "the change uses nine spare registers, tied and outside the tree in 2.0, as the new registers of the port enable (four data registers and the write request on ctl_clk, four enables on clk), each clocked from the leaf net of the nearest register of its clock"

# No cell may be added, removed, moved or resized. The patch of scripts/eco_spares.py
# connects 279 spare pins, joins nine spare registers to clock leaf nets and scan
# chains, and moves 15 input pins of 2.0 cells, which changes the pins of 193
# nets (build/fqr_top_eco2/eco_nets.tsv). Every other net is held while these are
# routed, so none moves beside them. A tenth more covers a round of timing repair
# with further spare buffers.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 212
