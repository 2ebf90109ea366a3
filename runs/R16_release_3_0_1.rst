.. ============================================================================
.. R16_release_3_0_1.rst : release 3.0.1, hold and area recovery
.. ============================================================================

=================================================
R16 Release 3.0.1: Hold and Area Recovery
=================================================

Release 3.0.1 lays out both levels again with the function of 3.0, to take
back the setup margin and cell area that 3.0 spent on the pass-through
inputs' hold (Design Specification, section 15). The clean run of this
record is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 565e4c0, with build/ linked to a new empty folder. It rebuilt both
levels from the RTL, signed off ``fqr_bank`` and ``fqr_top``, and ran the own
checks on the final netlists.

Runs
====

The runs below decided the release. The working builds are top layouts of
the flow at the time, in folders of their own, on the same partition views
unless the row says otherwise; their figures are the flow's final report,
whose extraction is sign-off's from the second row on.

.. table:: Runs of record R16

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   3.0 read again        fdfa8ed   the flow against sign-off on the 3.0 ECO stage and final
                                   layout (section Cause); the first stage's clock table
   working A             (none)    flow fixed, 16 gates on the tree builder's buffers: stage
                                   +2 to +20 ps after the mean at SS, 433 hold buffers on
                                   ``txp_in_``, sign-off setup not run
   working B             (none)    gates on buffers of their own and one clock driver: stage
                                   within 7 ps at SS; enable setup +24.5 ps at the clock tree
                                   stage, the setup repair's hold pass had put a buffer on
                                   the enable's trunk
   working C             (none)    port buffer of ``txp_in_valid`` moved to the pin and kept
                                   from repair: enable +29.5 ps, the repair rebuffered the
                                   port wire and took the buffer back to the gates; dropped
   working D             (none)    enable through two buffers of its own, setup repair to
                                   45 ps at the top: setup +62.9 ps, hold +9.9 ps, 4,365 hold
                                   buffers, 3,441.1 um2
   working E (build)     7f1ecda   both levels by make: partition with buffers of its own
                                   under the request gate read +60.4 ps (3.0: +72.4 ps),
                                   top 5,462 hold buffers, 3,529.2 um2
   working F             (none)    HB delay cells in the top's hold repair: 3,647 hold
                                   buffers, 3,296.2 um2, setup +46.6 ps
   working G             (none)    clock driver on the best tree net, fixed bars of 3.0
                                   (14.5 ps SS, 5.0 ps FF): flat timing ``txp_in_`` +6.9 ps
                                   at FF, under the bar; bars are reckoned from the means
   clean run             565e4c0   ``SIGNOFF PASS`` at both levels, every own check passing
   ===================== ========= ============================================================

Cause
=====

Each flow session read its constraints before any parasitics, so the
register from which the port budgets count was chosen on clock nets
without wires. On the routed 3.0 top it lay 16.2 ps ahead of the mean at SS
and 9.0 ps at FF:

.. code-block:: text

   reference  SS  u_command.ctx[11]$_DFF_P_/CLK  391.9  mean  408.1
   reference  FF  u_command.ctx[11]$_DFF_P_/CLK  208.3  mean  217.3

The router's own extraction, which the ECO and final stages used, gave the
pass-through wires less capacitance than sign-off's, OpenROAD's with the
platform's via resistances. On the final 3.0 top, from sign-off's reference,
``txp_in_data[21]`` read:

.. code-block:: text

   router's extraction   FF  +66.1 ps   SS  +149.4 ps
   sign-off extraction   FF  +79.2 ps   SS  +167.6 ps   (sign-off: +79.2 ps at FF)

``make port-reference`` (scripts/port_reference.tcl, one session each as the
3.0 flow, the fixed flow and sign-off read a database) gives the table of the
Design Specification, section 15.2. The 3.0 flow read every ``txp_in_`` path
15.8 ps (FF) and 23.6 ps (SS) under sign-off on average at the ECO stage, and
up to 35.0 ps, and the ``hdr*_`` paths up to 24.2 ps. The fixed flow reads
the 3.0.1 layout 0.8 to 0.9 ps over sign-off on every one of the 845 paths,
at the ECO stage and on the final layout; on the 3.0 final layout its one
reference register for both corners read 3.7 ps under at SS, the only case
over 3 ps.

First stage clock
=================

Flat timing and the top on the partition's views (sign-off's reading), each
mode and corner a session, on the final layouts with sign-off's parasitics:

.. code-block:: text

   3.0    func  SS  registers 412.7 to 430.9, gate 247.9, mean 410.7 (flat 398.6), enable +47.8 ps
   3.0    func  FF  registers 215.6 to 228.5, gate 132.7, mean 219.6 (flat 216.2)
   3.0.1  func  SS  registers 381.4 to 387.0, gates 312.8 to 315.3, mean 409.8 (flat 400.6), enable +61.7 ps
   3.0.1  func  FF  registers 204.8 to 209.6, gates 169.4 to 171.9, mean 218.9 (flat 216.2)
   3.0.1  shift SS  registers 381.4 to 387.0, mean 410.8 (flat 401.2)
   3.0.1  shift FF  registers 204.8 to 209.6, mean 219.4 (flat 216.4)

The clock tree stage of the clean run:

.. code-block:: text

   stage one: 16 gates drive their registers through buffers of their own, 16 tree buffers replaced
   stage one: enable through stage_one_enable_west3698 and stage_one_enable_east3699, 1 buffers replaced, 1 other loads
   stage one: clock from clknet_4_6__f_clk, 7.0 ps from the target
   stage one, pass 1: 576 registers from 386.1 to 386.1 ps, target 383.1, moved 0.0 ps, 0 delay buffers

and its ECO's bars:

.. code-block:: text

   eco: SS, top mean 409.7 ps, flat mean 396.3 ps, pass-through hold padded to 26.5 ps
   eco: FF, top mean 218.9 ps, flat mean 215.2 ps, pass-through hold padded to 16.7 ps
   eco: 32 hold buffers on the pass-through inputs

Hold buffers
============

``make hold-buffers`` on the final layouts (scripts/hold_buffers.tcl):

.. code-block:: text

                      2.0     3.0   3.0.1
   txp_in_            698   2,012      37
   hdr*_            1,063   1,554     631
   other inputs         4       7      38
   scan paths       1,557   2,002   1,589
   internal paths     884   1,083   1,301
   total            4,206   6,658   3,596

The internal paths' buffers of 3.0.1 end at ``response_xbar`` (327, 120 in
2.0), ``command`` (191, 281), ``passthrough`` (174, none), ``ingress`` (211,
306), ``bist_top`` (96, 14) and ``control`` (58, 16). The other inputs are
``cfg_wdata`` (37) and ``cfg_araddr`` (1). The causes are in the Design
Specification, section 15.6.

Drop
====

Sign-off's voltages give the top's worst VSS node of each release, and the
drop at the node of the others:

.. code-block:: text

                 node (46.1, 137.4 um)   node (155.0, 162.3 um)   worst
   2.0 (R12)     1.670%                  1.702%                   1.702%
   3.0 (R15)     1.808%                  1.578%                   1.808%
   3.0.1         1.272%                  1.844%                   1.844%

The 3.0 node held three leaf buffers of the ingress header gates' trees,
which the tree builder had stacked at the east end of the ingress fence,
where the rows end. In 3.0.1 each header gate drives buffers of its own
among its registers, and that node reads 1.27%. The worst node is now at the
east end of the rows beside the north epoch macros, as in 2.0, among 76 of
the pass-through's output buffers and the second stage: 427 of the top's
port buffers are SLVT against 71 in 3.0, swapped by the setup repair at its
45 ps margin, which took ``txp_out_`` to +100.1 ps of setup. The grid is as
sized, and the drop is within the top's 2.0% share.

Results
=======

The clean run gave ``SIGNOFF PASS`` for both levels (``fqr_bank`` 28 checks
passed, ``fqr_top`` 29, with the record check not compared since the run
wrote the record) and every own check, in 46 minutes; the excerpts are in
R16_signoff_excerpts.txt:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BENCH PASS (+test=bist on build/fqr_bank/final/fqr_bank.v build/fqr_top/final/fqr_top.v)
   FLAT TIMING PASS: fqr_top, mode func, corner SS, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode func, corner FF, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, corner SS, setup and hold met (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, corner FF, setup and hold met (propagated clocks)
   SLVT SHARE PASS: at most 10.0% at any level, limit 32%
   SPARES PASS fqr_bank 19 clusters, 342 spares, 3.34% of cell area, worst reach 24.16 um, ...
     densest cluster bin 58.5% (c02), target 60.0%
   SPARES PASS fqr_top 27 clusters, 486 spares, 1.75% of cell area, worst reach 23.76 um, ...
     densest cluster bin 58.7% (c12), target 60.0%
   METAL REVISION PASS: 8 tie pairs, value 0x00, each bit from its pair to u_control.read_data

The flat timing check's bars on ``txp_in_`` were +13.6 ps (func FF), +27.1 ps
(func SS), +14.3 ps (shift FF) and +27.1 ps (shift SS). ``make handoff`` built
the 3.0.1 views and read each back (R16_handoff_readback.txt); its first run
stopped in the flat timing script's new first-stage line, which needed the
sign-off procedures that the written SDC does not use, and the read-back
passed with the script of commit 4e96a4f, which prints the same lines under
the project's SDCs. The figures beside 2.0 and 3.0 are in the Design
Specification, section 15.8, and the worst paths of both levels, and those
through the first stage, its gates and the ready and enable registers, in
R16_worst_paths.txt. The pictures in doc/images were drawn from this build.

Release
=======

The recorded figures were committed at 0bcca93 with the pictures. From a
fresh clone of that commit, with build/ linked to the clean run's build,
``signoff run --release`` passed on both configurations, the record check
comparing the figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration (``.ci/run``, a clean clone of 0bcca93 with an empty
home folder) passed in 562 s.

A review of the change afterwards found that commit 4e96a4f, the fix of the
hand-off read-back, had also written its block into the flat timing script's
pass-through hold table, where it called the first-stage arrival procedure
before its definition: every flat timing check under the project's SDCs
stopped there, at 0bcca93 too, while the clean run's own checks had run the
script of 565e4c0 before it. Commit 1776474 takes that block out again, and
c76b908 puts the hold repair of the global route and the ECO, and the
buffer walks of the clock tree stage, into shared procedures. A rebuild of
both levels with the flow of c76b908 in a new build folder gave final DEFs,
netlists, views, latency files and SDC byte for byte equal to the clean
run's, and SPEF equal but for the date line; the four flat timing checks,
the spare report, the metal revision check and the hand-off read-back's flat
timing pass on it. The release runs were repeated at c76b908, which is
release 3.0.1:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration passed at c76b908 in 630 s.

Not run
=======

The first three working layouts were not signed off; their figures are the
flow's. The H-2 table's sign-off readings are sessions of
scripts/port_reference.tcl as the sign-off command times, which on the 3.0
final layout with its sign-off parasitics gave +79.2 ps on ``txp_in_data[21]``
at FF, the sign-off run's own figure. The ECO stage has no sign-off run, so
its sign-off reading is such a session on that stage's DEF extracted as
sign-off extracts it. The causes of the internal paths' growth past the
first stage (``response_xbar``, ``bist_top``, ``control``) and of the
``cfg_wdata`` buffers were not traced. The second stage was not clocked
ahead, which would take back most of the 174 buffers between the stages.
The fixed flow was not run on the 3.0 RTL, so its table rows on the 3.0
layouts are readings of the 3.0 databases, not layouts of the fixed flow.
