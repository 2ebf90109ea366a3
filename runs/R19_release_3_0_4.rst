.. ============================================================================
.. R19_release_3_0_4.rst : release 3.0.4, writes taken in a control reset
.. ============================================================================

==================================================
R19 Release 3.0.4: Writes Taken in a Control Reset
==================================================

Release 3.0.4 mends one fault of release 3.0.3 (Design Specification,
section 18) and lays out the top again. The clean run of this record is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ef1f5e5,
with build/ linked to a new empty folder. It rebuilt both levels from the
RTL, signed off ``fqr_bank``, ``fqr_bank_1200``, ``fqr_top`` and
``fqr_top_1200``, the tops in the modes func, shift and capture, and ran the
own checks on the final netlists.

Runs
====

The runs below decided the release. Working layouts were built by make in
one working folder, each from the commit named.

.. table:: Runs of record R19

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   bench, working A      9b066a2   the RTL change with the 3.0.3 testbench: ``core_reset`` and
                                   ``ctl_reset`` fail on the two checks that expect a
                                   ``PORT_ENABLE`` write and an ``ECC_COUNT`` clear at *A* - 2
                                   of a control reset to have no effect; the other ten pass
   working A             9b066a2   the top laid out again (the partition's stamps unchanged):
                                   ``fqr_top_1200`` passed slack and electrical (+27.9 ps,
                                   +10.5 ps) and failed port skew, 43.3 ps against 41.65 ps at
                                   ``u_epoch_check0.read_group[5]``, the end of scan chain 10
   working B             1ce01ed   late clock gates move up the tree: ``fqr_top_1200`` passes
                                   slack, clocks and electrical (+30.9 ps, +10.0 ps); the
                                   partition's tree stage ran again and its DEF is unchanged
   function checks       f1c8a54   the testbench with the write sweep: bench, coverage and
                                   mutants of ``fqr_top`` pass
   clean run 1           f1c8a54   ``SIGNOFF PASS`` at all four configurations; the spare
                                   report failed on the top, cluster c09 lifting bin 11,10 to
                                   60.4% against 60%; the metal revision check did not run
   working C             (none)    the clusters placed on the timing-driven placement, their
                                   bins relieved there: the top passes the spare report, the
                                   partition fails it (c05 at 60.7%); dropped
   working D             98de372   every cluster bin over 56% relieved after the
                                   timing-driven placement: the spare report passes at both
                                   levels (59.9%, 58.0%); ``fqr_bank_1200`` and
                                   ``fqr_top_1200`` pass slack, clocks and electrical
                                   (+64.7 ps, +9.7 ps; +20.3 ps, +10.3 ps)
   clean run 2           98de372   ``fqr_bank`` failed static drop, 0.471% on VSS against its
                                   0.4% share at ``clkbuf_5_0__f_clk`` and
                                   ``clkbuf_leaf_28_clk``, stacked at a row end beside a
                                   macro; stopped
   working E             a6a14f4   only bins over the placement density relieved: the
                                   partition as in 3.0.3, the top's bin 11,10 from 60.1% to
                                   56.0%; ``fqr_top_1200`` failed port skew, 42.8 ps at
                                   ``u_ingress0.head_word[51]``, the gated end of chain 15
   working F             ef1f5e5   top chains end on ungated flops: ``fqr_top_1200`` passes
                                   slack, clocks, electrical, power and drop (+26.0 ps,
                                   +10.1 ps); the spare report passes (59.9%, 58.1%)
   clean run 3           ef1f5e5   ``SIGNOFF PASS`` at all four configurations, every own check
                                   passed
   release runs          57a20d0   ``signoff run --release`` on the four configurations from
                                   a clean checkout, build/ linked to the build of clean run 3:
                                   ``SIGNOFF PASS`` at all four
   ===================== ========= ============================================================

Test Before the Change
======================

The write sweep of the ``ctl_reset`` test offers each of five writes
(``PORT_ENABLE`` = 0x5, an ``ECC_COUNT`` clear, ``BIST_CTRL`` = 0x1, a
``CMD_OP`` insert and a ``MIGRATE`` to the next epoch) so that its handshake
comes at each edge *a* to *a* + 4 of a control reset, with ``ctl_clk``
rising at *a* for the even offsets and at *a* + 1 for the odd ones, and
checks the action, the owed OKAY and that every response is OKAY. On the
RTL of release 3.0.3 (f65497d) 15 of the 25 cases fail, every write at
*a* + 2, *a* + 3 and *a* + 4, among them ``PORT_ENABLE write taken at a+3
had no effect: reads 0xf, expected 0x5`` and ``CMD_OP insert taken at a+2
had no effect: lookup gave hit 0 ... expected a hit on context 882``. All 25
pass on the changed RTL. Two existing checks, which stated the old outcome
of a ``PORT_ENABLE`` write and an ``ECC_COUNT`` clear at *A* - 2 of a
control reset, now expect the write to act; commit c2c810e lists them with
their old and new values. The ``ctl_reset`` run grew from 13,576 to 17,024
edges.

Flow
====

The new synthesis gave the top another tree, 310 buffers in working layout A
against 452 for 3.0.3, and six clock gates whose registers came more than
20 ps after the mean on placement wires, where the latest of 3.0.3 came
18.5 ps late. The rule for late leaves leaves the trees behind gates alone,
and working A failed port skew at 833 ps on the last flop of scan chain 10,
which hangs behind the read gate of ``u_epoch_check0`` (43.8 ps late) and
whose path to ``scan_out[10]`` is a port path. A gate whose registers come
more than 20 ps late now moves up the tree towards the mean as far as its
setup keeps 20 ps: in working B the read gates of ``u_epoch_check0`` and
``u_epoch_check1`` moved 40.6 and 40.3 ps, and four ingress gates, 24.7 to
28.2 ps late, found no room.

Clean run 1 then failed the spare report at the top. Bin 11,10, which holds
cluster c09, stood at 49.5% at the spare stage and the timing-driven
placement took it to 60.1%; repair and detailed placement added 0.3 points.
Between those two placements the cluster bins moved by up to 38 points
either way, so no limit at the spare stage holds them. Placing the clusters
on the timing-driven placement instead (working C) passed the top and failed
the partition, whose only sites for some row sites lie in a column where
every neighbouring bin is at 60%. Relieving every cluster bin over 56% after
the timing-driven placement (working D) passed both levels, but it moved 13
cells of the partition, whose tree then came out anew, and clean run 2 failed
the partition's drop at two clock buffers stacked at a row end beside a
macro; its densest cluster bin still ended at 59.9%. The relief now acts
only on a bin over the placement density, which leaves the partition as in
3.0.3 and moved 44 cells out of the top's bin 11,10 (60.1% to 56.0%).

That top (working E) failed port skew with 42.8 ps at
``u_ingress0.head_word[51]``, the end of chain 15, behind a gate 43.7 ps late
that had no setup room to move. A top chain now ends on the flop nearest its
end that no gate drives; chain 1 has none and keeps its end. Working F and
the clean run pass.

.. table:: Port skew of the top at 833 ps

   ======================= ============ ===============================================
   Layout                  Port skew    Latest port register
   ======================= ============ ===============================================
   working A               43.3 ps      ``u_epoch_check0.read_group[5]``, chain 10 (fail)
   working B, clean run 1  30.4 ps      (pass)
   working E               42.8 ps      ``u_ingress0.head_word[51]``, chain 15 (fail)
   working F, clean run 3  29.8 ps      (pass)
   ======================= ============ ===============================================

Results
=======

Clean run 3 gave ``SIGNOFF PASS`` at all four configurations (``fqr_bank``
and ``fqr_bank_1200`` 28 checks each, ``fqr_top`` and ``fqr_top_1200`` 29),
and every own check passed, in 45 minutes (R19_signoff_excerpts.txt). The
partition's DEF equals that of 3.0.3, and the top's final DEF that of working
layout F.

.. table:: Sign-off figures of clean run 3

   ============================== ============ ============ ============ ============
   Figure                         fqr_bank     fqr_bank     fqr_top      fqr_top
                                  1.1 GHz      1.2 GHz      1.1 GHz      1.2 GHz
   ============================== ============ ============ ============ ============
   Setup, worst, SS               +105.6 ps    +45.5 ps     +60.2 ps     +26.0 ps
   Hold, worst, FF, every mode    +10.6 ps     +10.6 ps     +10.1 ps     +10.1 ps
   Port skew                      14.2 ps      14.2 ps      29.8 ps      29.8 ps
   Drop, worst rail               0.275%       0.299%       1.632%       1.781%
   Power at peak                  81.2 mW      88.5 mW      366.2 mW     399.6 mW
   Placed cell area               1,192.2 um2  1,192.2 um2  3,215.2 um2  3,215.2 um2
   Lookup rate, workload          2,200.2 M/s  2,401.0 M/s  2,200.2 M/s  2,401.0 M/s
   ============================== ============ ============ ============ ============

Every group of paths of both levels meets in every mode (R19_path_groups.txt).
The top's worst setup at 833 ps is the enable of the pass-through's
first-stage gates from ``txp_in_valid`` (+26.0 ps), and its tightest hold at
FF is the ingress (+10.1 ps) in all three modes. In mode capture ``ctl_clk``
registers to ``clk`` read +11.7 ps at FF (3.0.3: +12.0 ps). The worst paths
of the four runs are in R19_worst_paths.txt. ``txp_out_`` has +110.2 ps of
setup at 1.1 GHz and +76.0 ps at 1.2 GHz (3.0.3: +129.4 and +95.2 ps), and
flat timing holds ``txp_in_`` at +14.2 ps at FF and +17.7 ps at SS in func
mode, +13.9 and +18.2 ps in shift and capture.

The function checks of the top give 99.13% of lines and 99.48% of branches,
and 28 of 30 mutants over all modules and 17 of 20 in control logic. The
survivors are those of 3.0.3: 1 and 29 over all modules, 95, 96 and 109 in
control logic at the top and 108 at the partition, none on the changed lines.

The top's hold buffers number 2,287 (3.0.3: 3,582): 1,112 on scan paths, 512
on the header inputs, 532 internal, 103 on the pass-through inputs and 28 on
other inputs (``make hold-buffers``). ``make port-reference`` reads the
flow's hold on the ``txp_in_`` and ``hdr*_`` inputs within 0.2 ps of
sign-off's at SS and FF, with the mean at 391.1 ps at SS and 212.3 ps at FF.
Both ran on the build of working layout F, whose final DEFs are those of the
clean run. The spare report's densest cluster bins are 59.9% (c02) in the
partition and 58.1% (c09) at the top.

The tree stage left two leaf buffers, ``clkbuf_leaf_14_clk`` (BUFx12f) and
``clkbuf_leaf_18_clk`` (BUFx6f), with no load. No gate came late enough for
the late-gate rule on this layout, and the ECO's legalization moved no cell.

``make handoff`` in the clone of clean run 3 built the 3.0.4 views and read
each back: views, link, flat timing of the partition in two modes and of the
top in three at SS and FF at 909 and 833 ps, GDS and spare tables
(R19_handoff_readback.txt).

The recorded figures were committed at 57a20d0, and ``signoff run
--release`` passed there for ``fqr_bank`` and ``fqr_bank_1200`` (29 checks
each) and ``fqr_top`` and ``fqr_top_1200`` (30 each), from a clean checkout
with build/ linked to the build of clean run 3 (R19_release_excerpts.txt).
Release 3.0.4 is commit 57a20d0.

Not run: a trace of the hold buffers to the modes that asked for them, and a
simulation of the bound of the first ``CMD_OP`` response after a control
reset (*A* + 41), which is derived.
