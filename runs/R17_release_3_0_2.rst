.. ============================================================================
.. R17_release_3_0_2.rst : release 3.0.2, the 1.2 GHz grade
.. ============================================================================

=========================================
R17 Release 3.0.2: The 1.2 GHz Grade
=========================================

Release 3.0.2 closes both levels at 833 ps and signs the same layout off at
1.1 GHz and at 1.2 GHz (Design Specification, section 16). The clean run of
this record is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 81df897, with build/ linked to a new empty folder. It rebuilt both
levels from the RTL, signed off ``fqr_bank``, ``fqr_bank_1200``, ``fqr_top``
and ``fqr_top_1200``, and ran the own checks on the final netlists, flat
timing at both periods.

Runs
====

The runs below decided the release. Working layouts were built by make in
one working folder, each from the commit or change named.

.. table:: Runs of record R17

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   gap                   4f615b3   the 3.0.1 layouts of record R16 timed at 833 ps by the
                                   sign-off command: partition -2.8 ps (7 ends), top -1.4 ps
                                   (1 end) and ``min_period`` -3.6 ps on the partitions' pins
                                   (runs/R17_gap_table.txt)
   working A             07bddeb   flow at 833 ps with setup margins 15/20 ps: partition
                                   +45.3 ps, +17.7 ps, 1,213 um2; top +21.1 ps, +10.6 ps, but
                                   port skew 43.7 ps on two request crossbar registers, over
                                   the 41.65 ps window; drop 1.84% (VSS) at the 1.2 GHz peak
   working B             (none)    late leaves moved up the tree past 30 ps: on placement
                                   wires only one leaf read 32.8 ps late, none moved, the
                                   layout of A again
   working C             (none)    limit 20 ps and a BUFx24 for the leaves' driver, gated
                                   trees too: the BUFx24 behind clock gates made those
                                   trees 70 to 130 ps late; stopped at routing
   working D             21dcf14   the same, ungated trees only, and the ECO's hold repair
                                   pads only ends that miss: top +22.5 ps, +10.0 ps, port
                                   skew passes, 2,651 hold buffers (A: 3,576), flat timing
                                   passes at both periods
   working E             (none)    the late-leaf rule before the first stage and port
                                   register rules: no leaf is late there, port skew fails as
                                   in A; the rule stays last
   clean run             81df897   ``SIGNOFF PASS`` at all four configurations, every own
                                   check passing; the 1.1 GHz top counted the partitions at
                                   their 1.2 GHz power
   top again             ecd2440   ``fqr_top`` on the clean run's layouts with the partition
                                   run of its own grade named: ``SIGNOFF PASS``, 366.5 mW
   release runs          d4ba435   ``signoff run --release`` on the four configurations from
                                   a clean checkout, build/ linked to the clean run's build:
                                   ``SIGNOFF PASS`` at all four
   ===================== ========= ============================================================

Gap
===

The 3.0.1 layouts were timed at 833 ps before anything changed, with the
constraints of 4f615b3 (runs/R17_gap_table.txt). Two groups failed. In the
partition, seven write-data inputs of the path macros missed by up to 2.8 ps:

::

    fail setup/func/SS: -0.002847 ns (at least 0), u_path.stage9_select[2]$_SDFF_PP0_/QN
         to g_way[5].u_path.u_macro/wdata_in[48]; 7 of 3855 endpoints miss

The path launches from stage 9's gated clock at 253 ps and is captured by the
path macro's write clock at 217 ps, 36 ps earlier. At the top one path of
the clock divider missed, and the partitions' view carried the update loop
into ``min_period``:

::

    fail setup/func/SS: -0.001441 ns (at least 0), u_clock_divider.divided_clock$_DFF_P_/QN
         to u_clock_divider.domain_reset_early$_DFFE_PP_/D; 1 of 10172 endpoints miss
    fail min_period/func/SS: -0.003626 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss

Every other group met at 833 ps: the control port at +347.4 ps and internal
``ctl_clk`` paths at +134.7 ps, against +431.1 and +210.7 ps at 1.1 GHz. The
flow, synthesizing and repairing at 833 ps with setup margins of 15 and
20 ps, closed both failing groups in working layout A without an RTL change:
the partition at +45.3 ps and the divider's path with the rest of the top.

Port Skew
=========

Working layout A failed the port skew window of 41.65 ps:

::

    fail port_skew/func/SS/clk: 0.043674 ns (at most 0.04165),
         u_request_xbar.gen_bank[3].request_ctx[6]$_DFF_P_/CLK at 0.444, mean 0.4003;
         2 of 1509 port registers over

About 250 registers over the spine, of the request crossbar, the epoch checks
and ``bist_top``, came 37 to 46 ps after the mean at SS. Their 13 leaf
buffers hung on one BUFx8, ``clkbuf_6_1__f_clk``, whose input saw the clock
at 324.9 ps and whose leaves saw it at 407 to 410 ps. On placement wires the
same leaves read only 20 to 33 ps late, so a rule at 30 ps (working B) found
one leaf and moved none. At 20 ps with a BUFx24 for the leaves' driver the
rule also took trees behind clock gates, where the larger buffer loaded the
gate and made them 70 to 130 ps late (working C). Limited to ungated trees,
and run after the first-stage and port-register rules, whose moves make the
leaves late (working E ran it before them and found none), it resized two
drivers and moved 17 leaves (working D). On the clean run the latest port
register comes 34.8 ps after the mean at SS:

::

    pass port_skew/func/SS/clk: 0.034784 ns (at most 0.04165),
         u_passthrough.stage_one_data[249]$_DFF_P_/CLK at 0.3534, mean 0.3881;
         0 of 1509 port registers over

The first stage lies 29.6 to 34.8 ps ahead of the mean at SS and 13.8 to
18.0 ps at FF. The header registers of ingress 0, 1 and 2 lie 13.4 to 17.8 ps
ahead at SS and those of ingress 3 2.3 to 5.8 ps.

Hold Buffers
============

The internal hold buffers of 3.0.1 were traced on working layout A, which
had 956 of them and 3,576 in all (Design Specification, section 16.7). Both
hold repairs padded ends that already met their margin: the ECO had five ends
under its 10 ps margin, all pass-through ends kept from it, and added 1,042
buffers, every one on an end 13 ps or more over the margin. In trials from
working A's clock tree stage, padding only the ends that miss cut the count
to 1,393 when both repairs did so, but the global route's repair then left
the control port's write data at +2.3 ps of flat hold in shift mode and the
pass-through rule took 346 buffers; with the option in the ECO alone, as
released, the clean run's top has 2,651.

.. table:: Hold buffers of the top by group (``make hold-buffers``)

   ================== ========= ========= =========
   Group              3.0.1     working A clean run
   ================== ========= ========= =========
   ``txp_in_``        37        79        284
   ``hdr*_``          631       569       716
   other inputs       38        16        13
   scan paths         1,589     1,956     955
   internal paths     1,301     956       683
   all                3,596     3,576     2,651
   ================== ========= ========= =========

The pass-through inputs' 284 come from the ECO's rule, which pads to the flat
bar plus the difference of the top's and the flat design's means, 20.3 ps at
SS on this layout (``eco: SS, top mean 388.2 ps, flat mean 367.9 ps,
pass-through hold padded to 33.2 ps``).

Drop
====

The 3.0.1 layout, timed for power at 833 ps with the partitions at their
1.2 GHz power (88.59 mW each), reads over the top's share:

::

    1.979 % (at most 2), 13.9 mV at output1394 (154.899, 163.62)
    2.0127 % (at most 2), 14.1 mV at output1449 (154.953, 162.27)

The clean run's ``fqr_top_1200`` reads, at the same 400 mW:

::

    1.718 % (at most 2), 12 mV at u_bank0 (91.091, 204.948)
    1.778 % (at most 2), 12.4 mV at output1437 (154.413, 162.27)

The worst VSS node is the same, beside the north epoch macros among the
second stage and the ``txp_out_`` port buffers. A 20 um square about it held
808 cells, 88 of them hold buffers, in 3.0.1 and holds 730, 56 of them hold
buffers, in 3.0.2. The grid is unchanged (Design Specification, section
16.6).

Results
=======

The clean run gave ``SIGNOFF PASS`` at all four configurations (``fqr_bank``
and ``fqr_bank_1200`` 28 checks each, ``fqr_top`` and ``fqr_top_1200`` 29) in
54 minutes, and every own check passed, flat timing at both periods
(R17_signoff_excerpts.txt). The 1.1 GHz top of that run counted each
partition at 88.5 mW, its 1.2 GHz power, since its configuration named no
partition run and the latest one was the 1.2 GHz run; it read 396.1 mW and
1.717% of drop. With the partition run of its own grade named (ecd2440) it
was signed off again on the same layouts: ``SIGNOFF PASS``, 366.5 mW,
1.629%.

.. table:: Sign-off figures of the clean run

   ============================== ============ ============ ============ ============
   Figure                         fqr_bank     fqr_bank     fqr_top      fqr_top
                                  1.1 GHz      1.2 GHz      1.1 GHz      1.2 GHz
   ============================== ============ ============ ============ ============
   Setup, worst, SS               +105.6 ps    +45.5 ps     +56.7 ps     +22.5 ps
   Hold, worst, FF, func/shift    +10.6 ps     +10.6 ps     +10.0 ps     +10.0 ps
   Port registers from the mean   14.2 ps      14.2 ps      34.8 ps      34.8 ps
   Drop, worst rail               0.275%       0.299%       1.629%       1.778%
   Power at peak                  81.2 mW      88.5 mW      366.5 mW     400.0 mW
   Placed cell area               1,192.2 um2  1,192.2 um2  3,229.3 um2  3,229.3 um2
   Lookup rate, workload          2,200.2 M/s  2,401.0 M/s  2,200.2 M/s  2,401.0 M/s
   ============================== ============ ============ ============ ============

Every group of path of both levels meets at 833 ps (R17_path_groups.txt);
the top's tightest are the pass-through group (+22.5 ps) and the clock
divider (+24.6 ps). The worst paths of the four runs are in
R17_worst_paths.txt. The top's worst setup path at both grades is
``txp_in_valid`` into the enable of the seventh first-stage gate, and its
worst hold path in both modes a scan hop inside ``ingress0``. Flat timing
holds ``txp_in_`` to +14.5 ps at FF and +16.0 ps at SS in func mode and
+14.6 ps and +16.3 ps in shift mode, at both periods.

``make handoff`` in the clean run's clone, at ecd2440, built the 3.0.2
views with the constraints of both grades (``LEVEL_func_1100.sdc`` and the
three others) and read each back: views, link, flat timing of both levels in
both modes at SS and FF at 909 and 833 ps (16 sessions), GDS and spare
tables, and each file table names the sign-off runs of both grades
(R17_handoff_readback.txt).

The recorded figures were committed at d4ba435, and ``signoff run
--release`` passed there for ``fqr_bank`` and ``fqr_bank_1200`` (29 checks
each) and ``fqr_top`` and ``fqr_top_1200`` (30 each), from a clean checkout
with build/ linked to the clean run's build (R17_release_excerpts.txt).
Release 3.0.2 is commit d4ba435.

``make port-reference`` on the final top reads the flow's hold on every
``txp_in_`` and ``hdr*_`` input 2.1 to 2.2 ps over sign-off's at SS and
0.5 ps over it at FF. The flow's reference register lies 0.6 ps after the
mean at SS and 0.2 ps before it at FF.

A reading of the released top after its release runs found that the two
drivers resized by the late-leaf rule, ``clkbuf_7_0__f_clk`` and
``clkbuf_7_1__f_clk`` (BUFx24), drive no load, since all 17 of their leaves
moved up the tree. They pass every check and cost 0.87 um2 and the power of
two clock buffers that switch with no load; the rule should take out such a
driver, which is left for the next layout.

Not run: a denser lower grid in the spine (the layout met the drop aim
without it), and clocking the partition's stage 9 ahead of the path macros.
The hold repair option was tried in the global route's repair as well, on
copies of the flow only, and left out (section Hold Buffers).
