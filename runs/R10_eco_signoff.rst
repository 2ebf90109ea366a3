.. ============================================================================
.. R10_eco_signoff.rst : release 1.1 ECO and sign-off of three configurations
.. ============================================================================

==================================================
R10 Release 1.1 ECO, Clean-Checkout Sign-Off
==================================================

Release 1.1 adds the clear of ``ECC_COUNT`` as an ECO on the routed release
1.0 top (Design Specification, section 11). Each clean run of this record is
one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked
limits, with build/ linked to a new empty folder. It rebuilt both release 1.0
levels from the RTL, the ECO from its patch, ran the sign-off command on
``fqr_bank``, ``fqr_top`` and ``fqr_top_eco1``, and then the project's own
checks on the release 1.0 netlists and on the ECO's.

Runs
====

The runs are listed below. The working-build runs came first and found the
faults that the clean runs no longer show.

.. table:: Runs of record R10

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   working build, 1      (none)    ``fqr_top_eco1`` failed equiv (``total[0]`` of both
                                   counts) and electrical (5 ``cfg_awaddr`` ports without a
                                   buffer), with --only on the layout and logic groups
   working build, 2      (none)    failed equiv (``write_response_valid``), electrical
                                   (``cfg_wstrb[0]``, ``cfg_wstrb[2]``) and gatesim
   working build, 3      (none)    passed all but levels and record, which need the
                                   partition's run and a recorded row
   first clean run       910b4f7   ``SIGNOFF PASS`` for all three; a new surviving mutant
                                   in the ECO's bench (below)
   final clean run       f010ce3   ``SIGNOFF PASS`` for all three and every own
                                   check, on release 1.0 and on the ECO
   ===================== ========= ============================================================

Faults of the Working Build
===========================

The first cone script copied each changed register's cone from the new
netlist and took any net of the database whose values on 4,096 uniform
patterns equalled a new net's. Sign-off's equivalence found the bit 0 of
both counts wrong:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 93 s
           fail registers: 2 of 4301 registers' next states differ from the synthesised netlist: u_ecc_corrected.total[0], u_ecc_uncorrectable.total[0]
   FAIL  electrical   12 of 13 items passed, 69 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: cfg_awaddr[3], cfg_awaddr[4], cfg_awaddr[5], cfg_awaddr[6], cfg_awaddr[7] and 4 more

A saturating count differs from a plain one only when 13 bits are all ones,
which uniform patterns seldom reach, and a database net that agreed on every
pattern stood in for one that differs at saturation. A quarter of the
patterns now hold mostly ones and a quarter mostly zeros, and a second set
must confirm every match. The patch had also wired the new decode to the
``cfg_awaddr`` ports ahead of their input buffers. It now takes the buffer's
output. The second run kept the select patches at register inputs but failed
on a rarer case:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 521 s
           fail registers: 1 of 4301 registers' next states differ from the synthesised netlist: u_control.write_response_valid
   FAIL  electrical   12 of 13 items passed, 80 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_wstrb[0], cfg_wstrb[2]
   FAIL  gatesim      20 of 24 items passed, 550 s
           fail final/test=ecc: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH edge 5275: ECC_COUNT clear answered at edge A+2, expected bvalid raised at A+2 and sampled at A+4

Random patterns seldom hold a write to one control address, and matching by
simulation cannot be trusted for it. The cone script therefore proves
each patched register's next state equal to the new netlist's with a SAT
miter in Yosys, and a register that fails loses its select, then its matched
nets, until the proof holds. The third run's proof rejected the select of
``write_response_valid`` at the first attempt and proved the copied cone at
the second, and equivalence then passed. ``cfg_wstrb[0]`` and ``cfg_wstrb[2]``,
which no release cell read, had no input buffer. The patch now adds the
flow's port buffer to any input that has none.

Patch
=====

The cone script found 35 changed and 4 new registers (the report
``build/fqr_top_eco1/cones.txt`` of both clean runs):

.. code-block:: text

   registers changed: 35
   registers added: 4
   registers patched at their input by a select: 27
   registers whose cone is copied exactly: 0
   proof of each register's next state against the new netlist:
     attempt 1: 1 of 39 registers not proved equal: u_control.write_response_valid
     attempt 2: 0 of 39 registers not proved equal
   cells added: 90
   nets added: 96
   database nets taken for nets of equal function: 25
   old cells left without loads: 20

The 27 selects are bits 3 to 15 of both counts, which the clear sets to 0,
and ``write_ready``, which a waiting clear holds low, each one AND gate at the
register's input with the release cone left in place. Bits 0 to 2 of both
counts, which the clear loads with the events of its edge, and
``write_response_valid`` and ``write_response_error`` have cones copied from
the new netlist, with 25 of their nets taken from the database, so the
report counts none of them as copied exactly. The 90 cells are 88 gates and
2 port buffers, to which the 4 registers are added.

The layout stage removed 32,296 fill cells, placed the 94 cells in free
sites with every release cell locked, chained the four new scan flops after
the nearest register of their modules and routed the 187 nets whose pins had
changed, with no router violation. The sign-off command's frozen check
counts 304 nets whose wires differ from release 1.0. These are the 221 nets
that the stage routed again in its two rounds and the neighbours that the
router rewired beside them. The stage's log shows both rounds.

.. code-block:: text

   eco: 32296 fill cells removed
   eco: 90 cells and 4 registers added
   eco: u_control.clear_corrected_request$_SDFF_PP0_ clocked and chained after u_control.read_data\[5\]$_DFFE_PP_, 10.4 um away
   eco: u_ecc_corrected.clear_seen$_SDFF_PP0_ clocked and chained after u_ecc_corrected.total\[12\]$_SDFFE_PP0P_, 14.5 um away
   eco: 187 nets routed again
   router violations: 0
   eco: timing repair added or changed 16 cells
   eco: 34 nets routed again
   router violations: 0

Timing before and after repair, with the flow's own extraction, setup at the
slow corner and hold at the fast one, is listed below.

.. table:: Flow timing of the ECO's top (ps)

   ==================== =========== =========== ========= ==========
   State                Setup WNS   Setup TNS   Hold FF   Endpoints
   ==================== =========== =========== ========= ==========
   release 1.0 final    +40.6       0           +10.1     0
   patched, routed      -57.2       -104.4      +10.1     2
   after repair         +35.5       0           +10.1     0
   ==================== =========== =========== ========= ==========

The two endpoints were ``write_response_valid`` and ``write_response_error``,
reached from ``cfg_awaddr[5]`` through the copied address decode. Setup
repair changed the threshold flavour of 4 new cells, and hold repair added
12 buffers on control port inputs and nets of the patch.

Sign-Off
========

The final clean run gave the verdicts below (runs/R10_signoff_excerpts.txt
holds the check lines, figures and the items of the frozen, goals and ir
checks of ``fqr_top_eco1``):

.. code-block:: text

   SIGNOFF PASS fqr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 107 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fqr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check was not applicable, since the run wrote its figures to
runs/signoff.csv. The release 1.0 rows came out equal to those of record
R08, and the rows of ``fqr_top_eco1`` are new. The release 1.0 databases of
this build are byte for byte those of record R08 (final DEF of both levels
compared), and the ECO's final DEF is the same in both clean runs. The
figures of the two tops are listed below.

.. table:: Sign-off figures of the top before and after the ECO, final clean run

   ============================== ===================== =====================
   Figure                         ``fqr_top``           ``fqr_top_eco1``
   ============================== ===================== =====================
   Setup, worst, SS               +32.0 ps              +32.0 ps
   Hold, worst, FF                +11.0 ps              +11.0 ps
   Drop on VDD                    1.70%, 11.9 mV        1.70%, 11.9 mV
   Drop on VSS                    1.79%, 12.5 mV        1.79%, 12.5 mV
   Power at peak (estimate)       361.77 mW             361.78 mW
   Placed cells                   25,042                25,148
   Cell area                      3,411.8 um2           3,422.2 um2
   Wire length                    373,518 um            374,943 um
   Mutants caught, all / control  28 of 30, 16 of 20    28 of 30, 17 of 20
   Frozen figures                 n/a                   106 cells added, 0 removed, 0 moved,
                                                        0 resized, 304 nets routed again
   ============================== ===================== =====================

The partition run gave the figures of record R08: setup +73.8 ps, hold
+16.7 ps, drop 0.319% on VDD, 79.7 mW.

Own Checks
==========

The own checks of the final clean run passed on the release 1.0 netlists
and on the ECO's, with the release 1.0 partition in both:

.. code-block:: text

   SCAN CHAINS PASS: fqr_top, 16 chains, 9373 flops
   SCAN SHIFT PASS: 16 chains, 9619 bits compared (fqr_top build/fqr_top_eco1/final/fqr_top.v)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (RTL)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (build/fqr_top_eco1/final/fqr_top.v)
   FLAT TIMING PASS: fqr_top, mode func, setup and hold met at SS and FF (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, setup and hold met at SS and FF (propagated clocks)
   SLVT SHARE PASS: at most 4.5% at any level, limit 32%
   BENCH PASS (+test=bist on build/fqr_bank/final/fqr_bank.v build/fqr_top_eco1/final/fqr_top.v)
   FLOORPLAN PASS: fqr_bank placed.def
   FLOORPLAN PASS: fqr_top eco.def

The release 1.0 top has 9,369 flops in its chains and the ECO's 9,373, all
four new flops in chain 14 (589 flops against 585 and 586 in the others).
The RTL of the four-state run is the patched copy. Flat timing is given
below for both tops, with the partition's own parasitics.

.. table:: Flat timing of both tops, final clean run (ps)

   ================= ======== ========= ========= ========= =========
   Top               Mode     Setup SS  Hold SS   Setup FF  Hold FF
   ================= ======== ========= ========= ========= =========
   ``fqr_top``       func     +40.1     +37.3     +209.4    +10.5
   ``fqr_top``       shift    +879.5    +38.2     +895.8    +10.5
   ``fqr_top_eco1``  func     +35.5     +37.2     +209.4    +10.5
   ``fqr_top_eco1``  shift    +879.5    +38.2     +895.8    +10.5
   ================= ======== ========= ========= ========= =========

The ECO's worst flat setup path runs from the control domain reset
(``u_clock_divider.domain_reset``) to a BIST register, whose net now also
gates the two clears, and the next from ``cfg_awaddr[5]`` to
``write_response_valid`` at +36.6 ps. The SLVT share of the ECO's top is
1,125 of 25,148 cells (4.5%). The BIST runs on the final netlists took 25
and 28 minutes, side by side.

Mutants
=======

The first clean run's mutant check of ``fqr_top_eco1`` passed its bars, but
one survivor was new: ``u_bank2.request_set[6]`` stuck at 1. Inserts and
lookups then agree on a wrong set, so no case saw it. The testbench of the
patch gained a case that fills a set of each bank and inserts into each set
one address bit away, which must write (commit 2c4ccda). On a copy of the
RTL with bit 0, 6 or 7 stuck in bank 2, or a bit stuck in each other bank,
the run fails. On the design it passes. The final clean run's survivors are
all among those that the Design Specification, section 10.1, explains.

Not Run
=======

The ECO's floorplan check reads the ECO's database before fill
(``eco.def``), the counterpart of a placed database, since the final one is
full of fill. The release 1.0 own checks of the same run repeat those of
record R08 on databases that came out the same.
