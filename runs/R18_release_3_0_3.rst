.. ============================================================================
.. R18_release_3_0_3.rst : release 3.0.3, reset edges, scan and capture
.. ============================================================================

=====================================================
R18 Release 3.0.3: Reset Edges, Scan and Capture
=====================================================

Release 3.0.3 mends four faults of release 3.0.2 (Design Specification,
section 17) and lays out the top again. The clean run of this record is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ae1ccd7,
with build/ linked to a new empty folder. It rebuilt both levels from the
RTL, signed off ``fqr_bank``, ``fqr_bank_1200``, ``fqr_top`` and
``fqr_top_1200``, the tops in the modes func, shift and capture, and ran the
own checks on the final netlists.

Runs
====

The runs below decided the release. Working layouts were built by make in
one working folder, each from the commit or change named.

.. table:: Runs of record R18

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   3.0.2 rebuilt         2b51581   the 3.0.2 flow from its commit on this machine, DEFs as in
                                   R17: the new scan chain check fails on the four plain
                                   retiming flops, the old one passes (16 chains, 9,384 flops);
                                   timed in mode capture (``--only slack``) the top meets hold
                                   at FF with +10.0 ps, ``ctl_clk`` to ``clk`` +10.1 ps
   working A             30c495e   the four changes, the test modes in the ECO's hold repair:
                                   the ECO padded 1,775 ends with 1,054 buffers, top +5.8 ps of
                                   setup at 833 ps (``hdr0_valid`` into ``u_ingress0.ready``)
   working B             ba363a4   the test modes' scenes with their parasitics: the ECO pads
                                   1 end, top +16.9 ps, +10.1 ps, capture +14.9 ps at FF
   clean run 1           ba363a4   ``SIGNOFF PASS`` at ``fqr_bank``, ``fqr_bank_1200`` and
                                   ``fqr_top``; ``fqr_top_1200`` failed port skew, 42.5 ps
                                   against 41.65 ps on 24 of 1,512 port registers, all of the
                                   pass-through's first stage; every own check passed
   working C             e77eeda   the first stage's tap judged against the mean that it
                                   gives: 1.5 ps from its target, port skew 26.4 ps, top
                                   +37.5 ps, +10.1 ps (``--only slack,clocks``)
   clean run 2           e77eeda   both partitions ``SIGNOFF PASS``; both tops failed the
                                   electrical check, 347 and 342 ps of slew at two loads of
                                   100 um nets against 320 ps; stopped
   working D             (none)    a 20% slew margin in the repair on the global routes: one of
                                   the two pins still over (340 ps in the flow's final report)
   working E             ae1ccd7   the ECO holds its unchanged cells in place as well: no slew
                                   violation; ``fqr_top_1200`` slack, clocks and electrical
                                   pass (+38.4 ps, +10.2 ps)
   clean run 3           ae1ccd7   ``SIGNOFF PASS`` at all four configurations
   release runs          f65497d   ``signoff run --release`` on the four configurations from
                                   a clean checkout, build/ linked to the clean run's build:
                                   ``SIGNOFF PASS`` at all four
   ===================== ========= ============================================================

Tests Before the Changes
========================

Each change of the release has a test that fails on the design before it.

* Refused ``CMD_OP`` (3faad33): the refused-command cases of the ``bist``
  test give 38 mismatches on the RTL of 4208a3c, among them ``CMD_OP reads
  012 after a write of 012 while BIST drains, expected 001`` and
  ``CMD_RESULT reads 001 after BIST, expected 003``.
* Reset edges (4208a3c): on the RTL of 2b51581 the held-header cases of the
  ``core_reset`` test fail on every core reset (``hdr0_ready 1 at edge c+2,
  expected 0``) and the held-transfer cases of the ``ctl_reset`` test on 8 of
  28 control resets (``write to 18 accepted at a+3 had no response``).
* Scan (796d778): the scan chain check on the 3.0.2 netlists reads
  ``SCAN CHAINS FAIL: fqr_top: 4 flops or latches that are not scan flops``,
  the four retiming flops of ``u_reset_sync_core`` and
  ``u_reset_sync_control``.
* Capture (30c495e): no mode timed it before. On the 3.0.2 layout it met hold
  with +10.0 ps at FF, so the mode adds checks and repair but found no miss
  there.

Flow
====

Working layout A read the ECO's capture and shift scenes without wire
parasitics: the routed SPEF had been read for the functional corners only.
Their clock trees read the mean 80 ps early at FF, the port budgets counted
from a register far from it, and the ECO padded ends that sign-off found met.
The modes and scenes are now made first and given the stage's parasitics
before their constraints are read, and on the 3.0.2 layout the flow's capture
and shift hold at FF then equal sign-off's (+10.1 ps).

The first stage of the pass-through holds 576 of the 4,152 ``clk``
registers, so its clock tap moves the mean it aims at. Judged against the
mean from before the tap, the stage read 0.2 ps from its target on placement
wires and 7.8 ps ahead of it in the pass after, and on the routed top its
earliest register came 42.5 ps before the mean. Each candidate tap is now
judged against the mean that it gives.

Clean run 2 failed on slew at ``load_slew3685/A`` (347 ps) and
``load_slew3701/A`` (342 ps), the loads of two 100 um nets driven by NOR2x1
gates. On the routed wires the flow had read 232 ps at the second. The ECO's
legalization moved its unchanged load buffer by less than a micron, the net was routed again without its M7 segment, and
extraction read 340 ps. The ECO now locks every cell that its repairs left as
it was around detailed placement (23,286 at the top), so only new and resized
cells move. A 20% slew margin in the repair on the global routes alone left
the second pin over, and stays as the scan enable's margin does.

Results
=======

The clean run gave ``SIGNOFF PASS`` at all four configurations (``fqr_bank``
and ``fqr_bank_1200`` 28 checks each, ``fqr_top`` and ``fqr_top_1200`` 29),
and every own check passed, in 78 minutes (R18_signoff_excerpts.txt). The
partition's DEF equals that of 3.0.2.

.. table:: Sign-off figures of the clean run

   ============================== ============ ============ ============ ============
   Figure                         fqr_bank     fqr_bank     fqr_top      fqr_top
                                  1.1 GHz      1.2 GHz      1.1 GHz      1.2 GHz
   ============================== ============ ============ ============ ============
   Setup, worst, SS               +105.6 ps    +45.5 ps     +79.7 ps     +38.4 ps
   Hold, worst, FF, every mode    +10.6 ps     +10.6 ps     +10.2 ps     +10.2 ps
   Port skew                      14.2 ps      14.2 ps      24.2 ps      24.2 ps
   Drop, worst rail               0.275%       0.299%       1.719%       1.876%
   Power at peak                  81.2 mW      88.5 mW      366.8 mW     400.2 mW
   Placed cell area               1,192.2 um2  1,192.2 um2  3,303.3 um2  3,303.3 um2
   Lookup rate, workload          2,200.2 M/s  2,401.0 M/s  2,200.2 M/s  2,401.0 M/s
   ============================== ============ ============ ============ ============

Every group of paths of both levels meets in every mode (R18_path_groups.txt).
In mode capture the top's tightest hold at FF is the epoch check and ingress
(+10.2 ps); ``ctl_clk`` registers to ``clk`` read +12.0 ps against +18.3 ps
in func mode, and the control port +10.8 ps as in shift. The worst paths of
the four runs, capture hold at FF included, are in R18_worst_paths.txt.

The top's hold buffers number 3,582 (3.0.2: 2,651): 1,405 on scan paths, 854
on the header inputs, 965 internal and 354 on the pass-through inputs
(``make hold-buffers``). ``make port-reference`` reads the flow's hold on the
``txp_in_`` and ``hdr*_`` inputs within 0.1 ps of sign-off's at SS and 0.7 ps
over it at FF. Both ran on the build of working layout E, whose final DEFs are
byte for byte those of the clean run, and the means of the top and the flat
design (395.8 and 377.8 ps at SS, 212.5 and 208.3 ps at FF) are from that
build's ECO log.

The tree stage left two leaf buffers, ``clkbuf_leaf_10_clk`` and
``clkbuf_leaf_17_clk``, with no load; the two BUFx24 drivers without load of
3.0.2 are not in this layout.

``make handoff`` in the clean run's clone built the 3.0.3 views, with the
top's capture constraints of both grades beside those of func and shift, and
read each back: views, link, flat timing of the partition in two modes and of
the top in three at SS and FF at 909 and 833 ps (20 sessions), GDS and spare
tables (R18_handoff_readback.txt).

The recorded figures were committed at f65497d, and ``signoff run --release``
passed there for ``fqr_bank`` and ``fqr_bank_1200`` (29 checks each) and
``fqr_top`` and ``fqr_top_1200`` (30 each), from a clean checkout with build/
linked to the clean run's build (R18_release_excerpts.txt). Release 3.0.3 is
commit f65497d.

Not run: a trace of the new hold buffers to the modes that asked for them.
