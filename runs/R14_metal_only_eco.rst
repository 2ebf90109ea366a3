.. ============================================================================
.. R14_metal_only_eco.rst : release 2.1, port enable as a metal-only ECO
.. ============================================================================

=====================================================
R14 Release 2.1: Port Enable as a Metal-Only ECO
=====================================================

Release 2.1 adds ``PORT_ENABLE`` and ``REVISION`` (Interface Specification,
section 4.4) to the routed release 2.0 top, wired from its spare cells in
metal and via layers only (Design Specification, section 13). The clean run
of this record is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 2a6da6f, with build/ linked to a new empty folder. It rebuilt both
2.0 levels from the RTL, ran the ECO on the 2.0 top, signed off
``fqr_bank``, ``fqr_top`` and ``fqr_top_eco2``, and ran the own checks of the
2.0 levels and of the ECO.

Runs
====

The working builds below decided the ECO's method. Each is the same patched
RTL on the same 2.0 database, so only the cone script's choices differ.

.. table:: Runs of record R14

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   cones, first          (none)    selects at the D pin from random patterns: 142 gates; the
                                   proof refused three of the selects
   cones, neighbours     (none)    neighbour patterns and selects inside the cone: 61 gates;
                                   ``write_response_error`` copied whole, 110 spares
   layout, no buffers    (none)    setup -128.3 ps at SS over 24 endpoints, hold -2.9 ps at
                                   the data registers (flow's timing)
   layout, taps at 15 um (none)    every far tap buffered, buffers taken in net-name order:
                                   one at 125 um from its driver, setup -134.8 ps
   layout, taps nearest  (none)    nearest buffers first and within 12 um, copy with the
                                   database's nets before an exact copy: setup +40.9 ps, but
                                   sign-off's slew check failed on 6 pins (up to 400 ps)
   layout, long at 40 um (none)    19 long nets buffered: setup -115.6 ps on ``ctl_clk``
   clean run             2a6da6f   long nets at 70 um: ``SIGNOFF PASS`` for all three
                                   configurations and every own check
   ===================== ========= ============================================================

Cones and proof
===============

The first cone script chose selects at the register's input from random
patterns alone. For ``read_data[1]`` and ``write_response_error`` it picked
conditions that met every pattern but lacked address bits, so the SAT proof
refused them, and the fallback copied whole cones: 142 gates against the
plan's 30 to 40. Two changes followed. The second pattern set is now made of
neighbours, each a pattern on which a register's next state differs with one
input flipped, which holds the cases that tell a full decode from a partial
one, and the change may sit at a net inside the register's own cone with a
condition of port and register literals. The script's choices in the clean
run (``build/fqr_top_eco2/cones.txt``):

.. code-block:: text

   u_control.read_data[1]: net _12784_ at _24995_/A (depth 3), 0 where ~cfg_araddr[7] & ~cfg_araddr[6]
       & ~cfg_araddr[5] & ~_02248_ & ~cfg_araddr[4] & cfg_araddr[3] & cfg_araddr[2]
   u_control.read_response_error: net _12793_ at _29031_/A (depth 3), 0 where ~cfg_araddr[7]
       & ~cfg_araddr[5] & ~cfg_araddr[4]
   u_control.write_response_error: D pin, next state from the new cone
   u_ingress0.ready: net net4126 at _29121_/A1, _29121_/B1 (depth 1), and with ~_02247_ of the new netlist
   attempt 1: not proved u_control.read_data[3]
   attempt 2: not proved u_control.write_response_error
   attempt 3: not proved u_control.write_response_error
   attempt 4: every register proved

Each ready register is changed at its enable term, ``net4126`` at the A1 and
B1 pins of the AO33 that drives it, ANDed with the port's enable (review row
M-1). ``write_response_error`` is still copied from the new netlist, with the
database's nets of equal value: its selects were refused by the proof, whose
free register values include states that the control port never reaches
(a pending command beside an accepted write). The patch has 94 gates and 9
registers on 103 spares; 52 database nets feed it and 15 input pins of 2.0
cells move onto it.

Timing of the spares
====================

Routed at first with the gates where the wire length put them, the top
missed setup by 128.3 ps. The worst paths ran from
``u_clock_divider.domain_reset_early``, an SDFHx1 whose output the patch
tapped about 45 um away: its own output net grew to 12 fF and its slew to
193 ps, which took 270 ps from the BIST controller's paths. The data
registers, fed from ``cfg_wdata`` through the port buffer and one spare
buffer, missed hold by 2.9 ps at SS. A spare buffer at each far tap, taken in
the order of net names, then put one buffer 125 um from its driver and made
setup worse (-134.8 ps). Taken nearest first, and only within 12 um of the
driver, the buffers closed setup (+40.9 ps by the flow's timing), and a
second buffer on each register fed from a port closed hold. Sign-off's slew
check then failed on six pins at up to 400 ps, where the NOR2x1 and OAI21x1
spares drive nets of 90 um, so patch nets longer than a limit now start with a
strong spare buffer beside their driver. At 40 um 19 nets took one, and the
chain from ``cfg_awaddr`` to the write request crossed the spine four times
and missed setup by 116 ps on ``ctl_clk``. At 70 um 10 nets took one, setup
was met and the worst slew was 253 ps against 320 ps.

Where the enables stand
=======================

Before routing, the 2.0 top was read as the Design Specification, section
13.3, gives. The enable term ``net4126`` runs about 13 um from its inverter at
(105, 135) to the four AO33 gates, on M2 to M5, with 299 ps of setup slack
at SS. ``control``'s registers sit about 45 um south, around (111, 92).
Global routing of 2.0 had no overflow, and its tightest area, (115, 66) to
(117, 68) at 112%, is beside ``control``. The enables were therefore put in
the spine centre, and the wire-length assignment put them there too:
``enabled[0]`` to ``[3]`` on clusters c17, c11, c09 and c14. The picture
below (``doc/images/fqr_top_eco2.png``, ``make eco-picture``) shows the nets
routed again in yellow, in the spine's south half and centre.

.. image:: ../doc/images/fqr_top_eco2.png
   :width: 360px

Slack into and out of each changed register, in ps, from the flow's
extraction of the final layout (``make eco-paths``):

.. code-block:: text

   register                       instance                             in, SS    out, SS   hold, FF
   u_control.port_enable_data[1]  spare_c05_sdfhx1_2                    761.8      512.0       13.9
   u_control.port_enable_request  spare_c06_sdfhx1_1                    172.9      349.6      128.1
   u_control.port_enable_data[2]  spare_c08_sdfhx1_1                    602.0      584.9       75.6
   u_port_enable.enabled[2]       spare_c09_sdfhx1_1                    382.1      448.3       39.2
   u_control.port_enable_data[0]  spare_c09_sdfhx1_2                    652.1      538.9       63.4
   u_port_enable.enabled[1]       spare_c11_sdfhx1_2                    398.3      493.8       58.4
   u_control.port_enable_data[3]  spare_c14_sdfhx1_1                    700.4      503.3       31.3
   u_port_enable.enabled[3]       spare_c14_sdfhx1_2                    409.4      473.5       38.0
   u_port_enable.enabled[0]       spare_c17_sdfhx1_2                    329.9      538.7       55.8
   u_ingress0.ready               u_ingress0.ready$_SDFF_PP0_            61.3       77.9       60.0
   u_ingress1.ready               u_ingress1.ready$_SDFF_PP0_            63.4       70.9       62.0
   u_ingress2.ready               u_ingress2.ready$_SDFF_PP0_            79.8       74.8       60.7
   u_ingress3.ready               u_ingress3.ready$_SDFF_PP0_            94.1       61.0       56.6

On the 2.0 layout the same extraction gave the ready registers 60.1, 63.8,
79.7 and 93.9 ps in and 78.4, 71.0, 75.0 and 61.0 ps out, so the change moved
them by 1.2 ps at most. The worst paths into each register are in
runs/R14_worst_paths.txt.

Layout and masks
================

The connect stage used 103 spares and changed the pins of 193 nets, and the
route stage held every other net and routed those alone:

.. code-block:: text

   eco:  147 patch nets
   eco:   24 tie nets
   eco:   15 scan nets
   eco:    7 clock nets
   router violations: 0 on changed nets, 3416 between held wires
   antenna violations: 0
   router violations: 0
   components: 60755 in the base, 60755 now, 0 added, 0 removed, 0 changed, fill 33469 and 33469
   held layers M8 V8 M9: 11254 shapes in the base, 11254 now, 0 gone, 0 new
   ECO COMPARE PASS: 193 nets rerouted, all else as in build/fqr_top/final.def

The scratch session counts 3,416 violations between the held special wires,
at widened clock shapes and where held wires meet the partitions' own
shapes. None of them is in the spliced layout, whose read-back found no
violation, and sign-off's routing, DRC and LVS checks passed. The layers
whose shapes differ from the 2.0 GDS (``make eco-masks``) are the routing
metals and vias M1 to M7 and V1 to V6; every base layer is unchanged:

.. code-block:: text

   layer/datatype  name           differing polygons  area (um2)  cells
      19/0         M1 drawing                    854       0.338  fqr_top
      20/0         M2 drawing                   1267       8.288  fqr_top
      21/0         V1 drawing                    854       0.277  fqr_top
      25/0         V2 drawing                   1737       0.563  fqr_top
      30/0         M3 drawing                   1111      25.831  fqr_top
      35/0         V3 drawing                    873       0.377  fqr_top
      40/0         M4 drawing                    671      19.510  fqr_top
      45/0         V4 drawing                    554       0.319  fqr_top
      50/0         M5 drawing                    389      61.042  fqr_top
      55/0         V5 drawing                    262       0.201  fqr_top
      60/0         M6 drawing                    202       7.746  fqr_top
      65/0         V6 drawing                    161       0.165  fqr_top
      70/0         M7 drawing                     78      21.821  fqr_top
   MASKS DONE: 13 layers differ

M1 changes where the new vias land on the cells' pins. The mask comparison
fails on a changed instance or on any layer below the routing metals: with a
gate shape added to a copy of the ECO's GDS it gave ``MASKS FAIL: 14 layers
differ`` and ``fault: layer 7/0 (Gate drawing) is not a metal or via layer``.

Spares used
===========

The spares used, by master and cluster (``used_spares.tsv``, hand-off table
``fqr_top_used_spares.tsv``):

.. code-block:: text

   master     used  function
   NAND2x1      20  patch gates
   NOR2x1       18  patch gates, the four port-enable ANDs of the ready registers among them
   INVx1        17  patch gates
   OA21x2       10  patch gates, the enables' load-or-hold
   AO21x1        6  patch gates
   OAI21x1       1  patch gate
   XOR2x2        1  patch gate
   BUFx2        11  4 copies of cfg_wdata into the data registers, 4 hold pads, 3 far taps
   BUFx4        10  drivers of the 10 patch nets longer than 70 um
   SDFHx1        9  the port-enable request, data and enable registers
   clusters: c01 7, c02 9, c03 8, c04 10, c05 11, c06 12, c07 10, c08 9, c09 6,
             c11 8, c14 10, c17 3

The used spare registers take the clock leaf of the nearest register of their
clock and follow it in its scan chain:

.. code-block:: text

   eco: register u_port_enable.enabled[0] on spare_c17_sdfhx1_2, behind
        u_request_xbar.gen_bank\[2\].request_set\[3\]$_DFF_P_, clock clknet_leaf_61_clk
   eco: register u_control.port_enable_request on spare_c06_sdfhx1_1, behind
        u_control.read_data\[12\]$_DFFE_PP_, clock clknet_leaf_4__05532_

The spare report in its mode for a changed level passed on the final DEF,
and failed on two bad inputs made from it: an unused spare's input moved to a
signal net, and the record without one of the used registers.

.. code-block:: text

   SPARES PASS fqr_top changed level, spares used 103, remaining 383, complete clusters 15, 1.69% of
       cell area, worst reach 155.28 um, rebuffer3325 to c10
   SPARES FAIL fqr_top: used spare outside the used record, spare input spare_c20_nor2x1_1/A is tied
       to net4126, not to the low tie of c20
   SPARES FAIL fqr_top: used spare outside the used record, spare input spare_c17_sdfhx1_2/CLK is
       tied to clknet_leaf_61_clk, not to the low tie of c17, spare output spare_c17_sdfhx1_2/QN drives
       eco2_u_port_enable_enabled_0_q, ...

Sign-off
========

The clean run (22:27 to 23:45 UTC on 2026-12-22, eight threads, 78 minutes
with status 0; its two BIST runs on the final netlists took about 30 minutes
each beside the release runs below) signed off
all three configurations with ``--record``, which wrote the 24 figures of
``fqr_top_eco2`` into runs/signoff.csv; those of ``fqr_bank`` and
``fqr_top`` came out as recorded in R12 (runs/R14_signoff_excerpts.txt):

.. code-block:: text

   SIGNOFF PASS fqr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       11 of 11 items passed, 92 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS fqr_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's figures: cells added, removed, moved and resized 0, nets routed
again 193, setup +43.2 ps, hold +8.4 ps, drop 1.70%, power 367.29 mW
(estimate), 99.78% of lines and 99.74% of branches covered, and the mutant
survivors of the 2.0 top (1, 29, 95, 96 and 109; Design Specification,
section 10.1). The bench's new cases passed on the RTL and, in the gatesim
check, on the ECO's final netlist. The own checks of the 2.0 levels passed as
in record R13, and those of the ECO (``make eco-own-checks``) on its final
netlist. Flat timing of the 2.1 top with its four partitions read setup
+40.9 ps at SS and hold +9.9 ps at FF in mode func (2.0: +40.9 ps and +10.1
ps, record R13):

.. code-block:: text

   SCAN CHAINS PASS: fqr_bank, 4 chains, 1270 flops, spare registers excluded: 34 fqr_bank
   SCAN SHIFT PASS: 4 chains, 1310 bits compared (fqr_bank build/fqr_bank/final/fqr_bank.v)
   SCAN CHAINS PASS: fqr_top, 16 chains, 9383 flops, spare registers excluded: 34 fqr_bank, 45 fqr_top
   SCAN SHIFT PASS: 16 chains, 9577 bits compared (fqr_top build/fqr_top_eco2/final/fqr_top.v)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (RTL)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown
       (build/fqr_top_eco2/final/fqr_top.v)
   BENCH PASS (+test=bist on build/fqr_bank/final/fqr_bank.v build/fqr_top_eco2/final/fqr_top.v)
   FLAT TIMING PASS: fqr_top, mode func, setup and hold met at SS and FF (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, setup and hold met at SS and FF (propagated clocks)
   SLVT SHARE PASS: at most 4.2% at any level, limit 32%
   FLOORPLAN PASS: fqr_top final.def
   SPARES PASS fqr_top changed level, spares used 103, remaining 383, complete clusters 15, 1.69%
       of cell area, worst reach 155.28 um, rebuffer3325 to c10 (fqr_top build/fqr_top_eco2/final.def)

In the same checkout the three configurations were then run whole with
``--release``, one after the other (fqr_bank 5 minutes, fqr_top 10,
fqr_top_eco2 10). Each passed, its record check included:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fqr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then built the release 2.1 views, the top from the ECO
with 12 files including the table of used spares and the partition of 2.0
with 11, and read each back in 55 seconds (runs/R14_handoff_readback.txt,
Integration Notes, section 9). Every read-back passed, the top's spare table
in the spare report's mode for a changed level. The top's hand-off LEF has
every pin of 2.0, and its obstructions differ near the south edge where new
wires run; the SDC's port budgets name another register at the clock tree's
mean arrival.

Against record R12
==================

The figures of the 2.0 top (record R12, the same in the 2.0 run of this
clean run) and of the ECO's top, from the sign-off runs of this record:

.. table:: Top before and after the metal-only ECO

   ============================== ===================== =====================
   Figure                         ``fqr_top`` (2.0)     ``fqr_top_eco2`` (2.1)
   ============================== ===================== =====================
   Setup, worst, SS               +46.1 ps              +43.2 ps
   Hold, worst, FF                +8.4 ps               +8.4 ps
   Drop, worst rail               1.702%                1.702%
   Power at peak (estimate)       367.25 mW             367.29 mW
   Wire length                    377,867 um            381,326 um
   Cells added, removed, moved,   n/a                   0, 0, 0, 0
   resized
   Nets routed again              n/a                   193
   ============================== ===================== =====================

The worst setup path is the same in both, ``txp_in_valid`` into the
pass-through's first clock gate, 2.9 ps tighter after the ECO. Its cells and
wires are unchanged, and its clock leaf was not routed again. The nine new
sinks moved the mean clock arrival at SS by 0.9 ps, which sets where the
port budget counts from; the rest was not traced and is taken to be the
extraction's coupling to new wires beside the path. The ready registers'
inputs from ``hdrN_valid`` moved by 1.9 ps or less.

The release runs read runs/signoff.csv as the clean run had written it in
that checkout. The rows of ``fqr_top_eco2`` were committed with this record
(commit 027d68f), so a checkout of 2a6da6f alone lacks them. The report
script of ``make eco-paths`` changed after 2a6da6f so that its paths are
written into its file; no layout stage or check reads it.

Not run
=======

The release 1.0, 1.1 and 2.0 configurations were not run at this commit
beyond the 2.0 levels that ``make signoff`` builds. No timing repair by the
flow's repair commands was run on the ECO, which takes other spares or spare
buffers only by the cone script's rules; none was needed. The bench was not
run on a netlist with SDF delays; the gate-level runs are those of the
sign-off command.
