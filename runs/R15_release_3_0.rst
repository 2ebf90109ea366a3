.. ============================================================================
.. R15_release_3_0.rst : release 3.0, port enable in the RTL on a new base
.. ============================================================================

=====================================================
R15 Release 3.0: Port Enable in the RTL on a New Base
=====================================================

Release 3.0 writes the 2.1 change into the RTL and lays out both levels again
(Design Specification, section 14). The clean run of this record is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit df157f5,
with build/ linked to a new empty folder. It rebuilt both levels from the
RTL, signed off ``fqr_bank`` and ``fqr_top``, and ran the own checks on the
final netlists.

Runs
====

The runs below decided the release. The working builds are layouts of main's
flow at the time, in build folders of their own; the 2.0 and 2.1 rows are the
released layouts, read again with the new checks.

.. table:: Runs of record R15

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   2.1 rebuild           42287be   ``make signoff`` and ``signoff run --release`` of
                                   ``fqr_top_eco2`` pass as they stand (below)
   2.0 spare density     f8f6a6e   new spare report on the released 2.0 layout: fails on
                                   clusters c03, c07, c08 of the partition (up to 66.8%) and
                                   c11, c14, c17, c18 of the top (up to 62.2%)
   2.1 flat hold         2a6da6f   flat timing one corner a session, with the +10 ps bar on
                                   ``txp_in_``: fails in shift mode at FF (+9.9 ps)
   working A             (none)    spares after repair, density limit 55%: densest cluster
                                   bins 52.4% and 59.5%; the metal revision's idle tie cells
                                   85 to 119 um from their twins, the revision check fails
   clean, first          005cf03   density limit 50%: cluster c16 of the top at 60.1%, the
                                   spare report fails
   working B             (none)    the strip beside the epoch macros at 59.3% to 61% before
                                   any cluster: two clusters there take bin 9,12 to 62.9%
   working C             (none)    halos around the clusters: densest bins 58.5% and 57.4%,
                                   tie pairs 0.16 to 0.76 um apart; with -10 ps minimum input
                                   delay on ``txp_in_`` the top failed sign-off's port skew
                                   (47.8 ps against 45.45) and its record check
   working D             (none)    delay buffers until an early gate is within 30 ps: clocks
                                   pass, but sign-off setup +2.1 ps on ``txp_in_``
   working E             (none)    minimum input delay 0 as in 2.0: 223 hold buffers fewer,
                                   flat ``txp_in_`` hold +15.1 ps at FF and +29.4 ps at SS
   clean run             df157f5   ``SIGNOFF PASS`` at both levels, every own check passing;
                                   the release runs at fdfa8ed passed (Results, below)
   ===================== ========= ============================================================

The RTL was frozen at a34b4ee. Its bench (the twelve sign-off runs, Verilator)
passed at both levels, with the mutant and coverage checks of continuous
integration.

Release 2.1 as it stands
========================

Commit 2a6da6f, the 2.1 release commit, lacks the figures of
``fqr_top_eco2`` that its clean run recorded, so its release run cannot pass
its record check from a clean checkout. At 42287be, the last commit of main
with the ECO, ``make signoff`` in a fresh clone, with build/ linked to the
build of the R14 clean run, reran the cone stage (its script had changed, and
its patch and report came out byte for byte the same), left every layout
stage as it was, signed off all three configurations and ran every own check;
``signoff run signoff/fqr_top_eco2.toml --release`` then passed:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fqr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SPARES PASS fqr_top changed level, spares used 103, remaining 383, complete clusters 15, ...
   make signoff status 0
   SIGNOFF PASS fqr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   release eco2 status 0

Port enable in the RTL
======================

The 3.0 bench checks the core reset near a ``PORT_ENABLE`` write at every
offset from *A* - 3 to *A* + 4 in both ``ctl_clk`` phases. On the RTL of
commit caff99a, the 2.1 patch as written, it failed at two offsets in both
phases:

.. code-block:: text

   MISMATCH edge 7989: write of 0c with 0000000d answered 2, expected 0
   PORT_ENABLE reads 0000000f at A+2, expected 7

The divided control clock comes from a register, so in zero-delay simulation
the control registers saw, at an edge that raises ``ctl_clk``, the new value
of ``core_ready`` and of the enables where the layout gives the old one. Both
now change only at edges that do not raise ``ctl_clk`` (commit a34b4ee), and
all twelve runs pass with the rules of the Interface Specification, section
4.4. A copy of the RTL with the control clock from a clock gate, which rises
with ``clk``, passed the same runs unchanged, which confirms the cause.

Spares and bin density
======================

The spare report reads each cluster's densest bin of 10.8 um after detailed
placement. On the released 2.0 layout, whose stage took the density from the
global placement before the timing-driven one:

.. code-block:: text

   SPARES FAIL fqr_bank: cluster c03 lifts bin 4,1 to 63.6%, over the placement density of 60.0%;
     cluster c07 lifts bin 7,4 to 61.7%, ...; cluster c08 lifts bin 4,5 to 66.8%, ...
   SPARES FAIL fqr_top: cluster c11 lifts bin 9,12 to 60.6%, ...; cluster c14 lifts bin 10,12 to 62.2%, ...;
     cluster c17 lifts bin 11,13 to 62.1%, ...; cluster c18 lifts bin 11,13 to 62.1%, ...

Moving the stage after repair, where the bins hold their cells, did not
serve: the strip of the top beside the epoch macros is placed at the target
itself (bins of 59.3% to 61% before any cluster, working B), and the reach
needs clusters there. The halos of the final stage keep that room free until
detailed placement. Clean run, spare stage and report:

.. code-block:: text

   spares: 19 clusters, 342 cells, 40.4 um2, 3.94% of 1026.9 um2 of cells at global placement, worst reach 23.8 um
   spares: 27 clusters, 486 cells, 57.5 um2, 2.09% of 2744.0 um2 of cells at global placement, worst reach 23.8 um
   SPARES PASS fqr_bank 19 clusters, 342 spares, 3.36% of cell area, worst reach 24.16 um, hold1810 to c14,
     densest cluster bin 58.5% (c02), target 60.0%
   SPARES PASS fqr_top 27 clusters, 486 spares, 1.58% of cell area, worst reach 23.92 um, output1478 to c20,
     densest cluster bin 57.4% (c16), target 60.0%

Four clusters of the top stand where the first placement had their bins over
50%, since no site under it reaches their row sites; with their halos they
end at 57.4% at most. The metal revision's tie pairs were placed together
after repair: ``METAL REVISION PASS: 8 tie pairs, value 0x00, each bit from
its pair to u_control.read_data``. In working A, before that step, the idle
cells stood 85 to 119 um from their twins and the check failed on all eight.

Pass-through input hold
=======================

The difference between the top's sign-off and flat timing was measured on
every ``txp_in_`` path with ``scripts/flat_timing.tcl``, once flat and once on
the partition's timing views as sign-off times the top, on the released 2.1
layout. It is the same on every path to 0.1 ps, so it lies in the register
from which the budgets count, not in the paths:

.. table:: Flat against partition views on the 2.1 layout, hold of ``txp_in_`` (ps)

   ================================ ======= ======= =================== =================
   Sessions                         Mode    Corner  Flat minus views    Flat worst
   ================================ ======= ======= =================== =================
   both corners in one              func    SS      -5.8 to -5.9        +18.0
   both corners in one              func    FF      +0.2 to +0.3        +9.9
   one corner each                  func    SS      -5.7 to -5.6        +18.0
   one corner each                  func    FF      +1.4 to +1.5        +11.1
   one corner each                  shift   SS      -2.6 to -2.5        +18.1
   one corner each                  shift   FF      +0.9 to +1.0        +9.9
   ================================ ======= ======= =================== =================

With both corners in one session the budgets count from the register nearest
the mean at both corners at once (``u_passthrough.stage_one_data[42]`` flat,
``u_response_xbar.ctx[40]`` on the views). With one corner each, as sign-off
times, they count from the register nearest the mean at that corner, and the
remaining difference is the partitions' registers in the flat mean (SS 379.8
against 380.6 ps, FF 206.0 against 203.4 ps). A hold check starts the input at
the reference register's early arrival, which differs from register to
register near the mean by several picoseconds, and in R12 the difference at SS
was 17 ps.

Before and after, worst ``txp_in_`` path at FF (flat, one corner a session):

.. code-block:: text

   2.1  shift FF  hold bar txp_in_*   9.9 ps, least 10.0 ps   FLAT TIMING FAIL
   3.0  func  FF  hold bar txp_in_*  15.1 ps, least 10.0 ps   FLAT TIMING PASS
   3.0  func  SS  hold bar txp_in_*  29.4 ps, least 10.0 ps   FLAT TIMING PASS
   3.0  shift FF  hold bar txp_in_*  15.1 ps, least 10.0 ps   FLAT TIMING PASS
   3.0  shift SS  hold bar txp_in_*  29.5 ps, least 10.0 ps   FLAT TIMING PASS

On the 3.0 layout, flat against views with one corner a session, the
difference is the partitions' registers in the flat mean alone, again the
same on every path:

.. table:: Flat against partition views on the 3.0 layout, hold of ``txp_in_`` (ps)

   ======= ======= =================== ============ ============ ===============================
   Mode    Corner  Flat minus views    Flat worst   Views worst  Means, flat and views
   ======= ======= =================== ============ ============ ===============================
   func    SS      -11.2 to -11.1      +29.4        +40.5        396.7, 408.2
   func    FF      -3.6 to -3.5        +15.1        +18.7        214.2, 217.3
   shift   SS      -14.4 to -14.3      +29.5        +43.9        396.9, 408.0
   shift   FF      -2.4 to -2.3        +15.1        +17.5        214.2, 217.2
   ======= ======= =================== ============ ============ ===============================

A minimum input delay of -10 ps on ``txp_in_`` in both top SDCs was tried
first (working C and D). The flow times with both corners in one session, in
which the budgets counted from a register about 25 ps early at SS; before its
routed repair it read ``txp_in_data[0]`` at -49.7 ps of hold at SS:

.. code-block:: text

   Corner: SS
    361.4  361.4   clock network delay (propagated)
    -10.0  351.4 v input external delay
     61.1  430.5 v input338/Y (BUFx2_ASAP7_75t_R)
    460.1  460.1   clock network delay (propagated)
     12.2  480.3   library hold time
           -49.7   slack (VIOLATED)

It gave the 577 paths 5.2 cells each on average, port buffer included, and
sign-off setup fell to +2.1 ps on ``txp_in_data[440]`` (working D). With the
budgets of 2.0 (working E, the clean run) the top has 223 hold buffers fewer,
4.5 cells a path, and +18.2 ps of setup at sign-off. The hold buffers
of the top are 6,658 against 4,206 in 2.0, most of the difference on these
inputs, and its placed cell area is 3,626.6 against 3,401.4 um2. Timed on
the partition's views at SS in func mode, ``txp_in_`` keeps +19.6 ps of setup
against +48.4 ps on the 2.0 layout, and ``txp_out_`` +66.8 ps against
+48.6 ps. Advancing the first stage's gate, which the clock tree stage does for
port registers that miss hold, found no room: its enable from
``txp_in_valid`` missed setup by 5 ps at that stage.

Drop estimate
=============

The flow's drop estimate of commit 6c4f9a2, the last with it, which takes the
kit's sheet and cut resistances, was run on the final layouts of the clean
run, each in a copy of its database, beside the sign-off figures of the same
layouts and the flow's figures with the platform's timing values on the 2.0
layout (record R12):

.. code-block:: text

   fqr_bank  VDD  drop   4.93 mV   0.70 %  from 864 sources     sign-off 0.31 %
   fqr_bank  VSS  drop   4.75 mV   0.68 %  from 864 sources     sign-off 0.31 %
   fqr_top   VDD  drop  27.20 mV   3.89 %  from 285 sources     sign-off 1.58 %
   fqr_top   VSS  drop  31.80 mV   4.54 %  from 240 sources     sign-off 1.81 %

The estimate reads 2.2 to 2.5 times the sign-off figure, outside 20%, and the
kit's resistances moved it by 2% at most (2.0 layout with timing values: 0.69,
0.66, 3.84 and 4.49%). Its power is half the workload's (33.5 and 188.3 mW
against 81.2 and 368.0 mW) and it feeds each bump at one point. It has left
the flow (commit 005cf03).

Results
=======

The clean run gave ``SIGNOFF PASS`` for both levels (``fqr_bank`` 28 checks
passed, ``fqr_top`` 29, with the record check not compared since the run
wrote the record) and every own check, the excerpts of which are in
R15_signoff_excerpts.txt:

.. code-block:: text

   FLAT TIMING PASS: fqr_top, mode func, corner SS, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode func, corner FF, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, corner SS, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, corner FF, setup and hold met (propagated clocks)
   SLVT SHARE PASS: at most 2.9% at any level, limit 32%
   METAL REVISION PASS: 8 tie pairs, value 0x00, each bit from its pair to u_control.read_data
   make signoff status 0

Against releases 2.0 and 2.1:

.. table:: Figures of the R15 clean run beside R12 and R14

   ============================== ================ ================ ================
   Figure                         2.0 (R12)        2.1 (R14)        3.0 (R15)
   ============================== ================ ================ ================
   Setup, worst, SS, partition    +68.6 ps         +68.6 ps         +73.1 ps
   Hold, worst, FF, partition     +16.1 ps         +16.1 ps         +14.7 ps
   Setup, worst, SS, top          +46.1 ps         +43.2 ps         +18.2 ps
   Hold, worst, FF, top           +8.4 ps          +8.4 ps          +9.2 ps
   Drop, worst rail, partition    0.340%           0.340%           0.313%
   Drop, worst rail, top          1.702%           1.702%           1.808%
   Power at peak, top             367.2 mW         367.3 mW         368.0 mW
   SLVT share, partition, top     1.8%, 4.2%       1.8%, 4.2%       0.9%, 2.9%
   Placed cell area, top          3,401.4 um2      3,401.4 um2      3,626.6 um2
   Hold buffers, top              4,206            n/a              6,658
   Wire length, top               377,867 um       381,326 um       380,274 um
   ============================== ================ ================ ================

The top's setup and cell area moved with the hold buffers of the pass-through
inputs (above); its worst setup path is ``txp_in_data[21]`` into the first
stage at +18.2 ps, and its worst hold path an ingress header register's scan
input at +9.2 ps, as in 2.0. The top's worst drop node moved from (154.9,
162.8 um) east of the epoch macros to (46.1, 137.4 um) at the east end of the
ingress fence, a clock leaf buffer, which was not traced further. Worst paths
of both levels and of each ready and enable register are in
R15_worst_paths.txt. ``make handoff`` built and read back the 3.0 views
(R15_handoff_readback.txt). The pictures in doc/images were drawn from this
build by ``make doc-images``, and stand at fdfa8ed; from release 3.0.1 on they
are those of record R16.

Release
=======

Commit fdfa8ed adds the figures that the clean run recorded (runs/signoff.csv)
and the script of ``make register-paths``; between it and df157f5 no input of
a layout stage or sign-off configuration differs. The own checks' files
changed only by a fix of scripts/flat_timing.tcl that the hand-off read-back
needed (13338b6) and the new target in scripts/own_checks.mk. In a fresh clone of fdfa8ed with build/
linked to the clean run's build, ``signoff run --release`` passed on both
levels, the record check included (03:48 to 04:07 UTC):

.. code-block:: text

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release fqr_bank status 0
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release fqr_top status 0

Not run
=======

* ``make handoff`` of release 2.1 was not run again at 42287be; its inputs are
  those of 2a6da6f, where record R14 ran it.
* The flat against views table of the 2.1 layout with both corners in one
  session was made in func mode only.
* The workload at the second period (1.25 ns) ran in the simulator with seed
  1, not in the sign-off command's Verilator runs, and the run at 0.909 ns
  from the same simulator reads 2200.2 M lookups/s and a capacity of 2569.9.
* The copy of the RTL with the control clock from a clock gate, which
  confirmed the cause of the zero-delay race, was a scratch build and is not
  kept.
* No capture-mode constraints are signed off (Integration Notes, section 11).
* The working builds' figures are the flow's own, but for the top alone of
  working C (whole sign-off) and working D (clocks and slack only).
