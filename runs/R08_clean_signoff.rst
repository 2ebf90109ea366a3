.. ============================================================================
.. R08_clean_signoff.rst : whole sign-off at six ways from a clean checkout
.. ============================================================================

=================================================
R08 Whole Sign-Off at Six Ways, Clean Checkout
=================================================

Each run of this record is one ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of the repository beside the locked limits, with build/ linked
to a new empty folder, so that synthesis, layout, sign-off and the project's
own checks were all made from committed files.

First Clean Run
===============

The first run (commit bdbed2a) ended with ``SIGNOFF PASS fqr_bank`` and
``SIGNOFF FAIL fqr_top`` on one check:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 408 s
           fail drop/VDD: 2.2047 % (at most 2), 15.4 mV at u_bank0 (92.481, 204.954)
   SIGNOFF FAIL fqr_top (not signed off): 28 passed; failed: ir

VSS read 1.99%, 14.0 mV at ``u_bank2``. The runs of record R07 had read
1.44% at the top, because the command then took each partition's power from
the four-way record (53.6 mW). With the partition's own run at 79.7 mW, the
top's drop rose by half.

The worst point of both rails lay on a partition's pins. The currents that
the analysis wrote for VDD show why: the analysis takes a partition's current
at the middle of each of its M7 pin shapes, so the current runs along each
pin from the top's M8 straps toward the partition's middle row, and the
straps nearest that row carry most of it. The flow's own drop estimate could not
judge this, since it read 7.41% at the top and 0.92% in the partition on the
same layouts, three to four times the sign-off figures, with the layer
resistances that the flow sets for its timing estimates in place of the
kit's. The sign-off
analysis was therefore repeated by hand on the same database with one
layer's resistance halved at a time:

.. table:: Drop on VDD with one resistance halved, same database

   ================================ ==========
   Change                           Worst drop
   ================================ ==========
   none                             15.4 mV
   M8 and M9 at half                11.4 mV
   M7 at half                       11.3 mV
   vias V6 to V8 at half            14.8 mV
   no partition current             10.1 mV
   ================================ ==========

M8 and M9 were already at the layer's largest width (2.0 um, with the 1.0 um
spacing that the rules need at that width), and the M7 pins at the widest
entry of the layer's width table (0.544 um). The partition's M7 is used only
by its supply, so the pins went from every 5.4 um to every 2.7 um, 36 pairs
in place of 18 (commit 6730ff7). The partition rebuilt with no router
violation. A first check of the top's drop on that layout read 1.59%, but
it was made without the partition's own run on the new layout, so the
partitions' current was left out, and the message of commit 6730ff7 repeats
that figure. The second clean run below, with all currents, reads 1.70% on
VDD and 1.79% on VSS, with the worst point on the top's own cells in the
spine.

That run's bench took 15 minutes a level, most of it in compiling one
function that held every test. The testbench now starts each test from an
initial block of its own (commit ea86d5c), which compiles in under a minute,
and every test's output was compared with the earlier build and is the same.

Second Clean Run
================

The second run (commit 6730ff7) ended with both levels signed off:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, and the goals with it: die areas of
12,765 um2 (12,500 to 13,500) and 69,051 um2 (at most 72,000), 2,200.0 M
lookups/s and 15 cycles of latency. Its figures stand in runs/signoff.csv,
the check lines in R08_signoff_excerpts.txt and the worst paths in
R08_worst_paths.txt. The layouts of this run and of the working build at
the same commit were the same file for file (the top's final DEF compared
equal), so the flow repeats exactly with its pinned thread counts.

.. table:: Both levels, record R08

   ============ ========= ========= ================ ========= ============ ==========
   Level        Setup     Hold      Drop VDD / VSS   Share     Power        Verdict
   ============ ========= ========= ================ ========= ============ ==========
   ``fqr_bank`` +73.8 ps  +16.7 ps  0.319% / 0.275%  0.4%      79.7 mW      PASS
   ``fqr_top``  +32.0 ps  +11.0 ps  1.70% / 1.79%    2.0%      361.8 mW     PASS
   ============ ========= ========= ================ ========= ============ ==========

Hold is the fast corner's, the same in both modes. The top's power counts
the four partitions at the 79.7 mW of the partition's run. The partition
holds 6,358 cells with 1,270 registers (8,150 placed cells with buffers and
clock tree, taps and fill aside), and the top 16,331 of its own with 4,297
registers (25,042 placed, and 41,763 cells with the partitions). The worst setup path of the top runs from ``txp_in_valid`` to
the clock gate of the pass-through stage (+32.0 ps), and the worst hold path
of the top from an ingress header register to the scan input of the next
register in its chain, on gated clocks of two ports (+11.0 ps).

The project's own checks ran on the same final netlists in the same make
call:

.. code-block:: text

   SCAN CHAINS PASS: fqr_bank, 4 chains, 1270 flops
   SCAN SHIFT PASS: 4 chains, 1310 bits compared (fqr_bank build/fqr_bank/final/fqr_bank.v)
   SCAN CHAINS PASS: fqr_top, 16 chains, 9369 flops
   SCAN SHIFT PASS: 16 chains, 9527 bits compared (fqr_top build/fqr_top/final/fqr_top.v)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (RTL)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (build/fqr_top/final/fqr_top.v)
   BENCH PASS (+test=bist on build/fqr_bank/final/fqr_bank.v build/fqr_top/final/fqr_top.v)
   FLAT TIMING PASS: mode func, setup and hold met at SS and FF (propagated clocks)
   FLAT TIMING PASS: mode shift, setup and hold met at SS and FF (propagated clocks)
   level        cells     RVT     LVT    SLVT  SLVT share
   fqr_bank      8150    7836     248      66        0.8%
   fqr_top      25042   22069    1848    1125        4.5%
   SLVT SHARE PASS: at most 4.5% at any level, limit 32%
   floorplan check: utilization 55.5% against the 54% start, aspect 1:1.316, tallest column 127.71 um of the 130.33 um outline at the start
   FLOORPLAN PASS: fqr_bank placed.def
   FLOORPLAN PASS: fqr_top placed.def

Closure by Class
================

The table compares the first layouts at six ways (record R07, round 1) with
the layouts signed off here.

.. table:: Before and after, by class

   ================================ ======================== ========================
   Class                            First layouts (R07)      Signed off (R08)
   ================================ ======================== ========================
   Setup, SS (partition / top)      +43.5 / +38.2 ps         +73.8 / +32.0 ps
   Hold, FF, func (partition / top) +12.2 / +5.8 ps          +16.7 / +11.0 ps
   Hold, FF, shift (top)            +5.8 ps                  +11.0 ps
   Slew, capacitance, fanout        pass                     pass
   Port skew, SS (top, clk)         not run                  26.7 of 45.5 ps
   Global route overflow, top       3 tracks over            0
   Router violations, top           0                        0
   DRC, LVS                         not run                  pass at both levels
   Drop, worst rail (partition)     0.360%                   0.319%
   Drop, worst rail (top)           2.20% (R08, first run)   1.79%
   ================================ ======================== ========================

Not run or not judged here: the command reads the SRAMs through their typical
views only, so macro timing, power and drop are estimates, and its DRC deck
ran on a sample of windows (36 of 130 in the partition, 141 of 702 at the
top), as it does by default. The testbench cases added after this run
(commit 97164a5) were run by the function checks of continuous integration
and, on this run's final netlists, by the command's netlist simulation alone
(``--only gatesim``, runs ``gatesim_bank`` and ``gatesim_top``, 24 of 24
items passed at each level), not by a whole sign-off.
