.. ============================================================================
.. R13_release.rst : clean run and release runs of release 2.0
.. ============================================================================

=====================================================
R13 Clean Run and Release Runs of Release 2.0
=====================================================

Release 2.0 was judged at commit f8f6a6e, which adds to the commit of the
final clean run of record R12 (53d7c37) only documents and records: no
RTL, constraint, flow, setting or script of a layout stage differs.

Clean run
=========

A new checkout of f8f6a6e, with build/ linked to a new empty folder on a
new machine, ran ``make signoff``. It synthesized and laid out both levels
from the release 2.0 RTL, ran both sign-off configurations and every own
check, and ended with status 0 after 43 minutes (17:38 to 18:21 UTC on
2026-12-22, eight threads). Both levels signed off::

   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of each run compares its figures with runs/signoff.csv,
and both passed, so the figures are those of record R12: setup +68.6 ps
and hold +16.1 ps in the partition, +46.1 ps and +8.4 ps at the top. The
own checks on the final netlists and databases all passed:

.. code-block:: text

   SCAN CHAINS PASS: fqr_bank, 4 chains, 1270 flops, spare registers excluded: 34 fqr_bank
   SCAN SHIFT PASS: 4 chains, 1310 bits compared (fqr_bank build/fqr_bank/final/fqr_bank.v)
   SCAN CHAINS PASS: fqr_top, 16 chains, 9374 flops, spare registers excluded: 34 fqr_bank, 54 fqr_top
   SCAN SHIFT PASS: 16 chains, 9554 bits compared (fqr_top build/fqr_top/final/fqr_top.v)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (RTL)
   FOUR-STATE PASS: 497 edges, 497 samples, no control output unknown (build/fqr_top/final/fqr_top.v)
   BENCH PASS (+test=bist on build/fqr_bank/final/fqr_bank.v build/fqr_top/final/fqr_top.v)
   FLAT TIMING PASS: fqr_top, mode func, setup and hold met at SS and FF (propagated clocks)
   FLAT TIMING PASS: fqr_top, mode shift, setup and hold met at SS and FF (propagated clocks)
   SLVT SHARE PASS: at most 4.2% at any level, limit 32%
   FLOORPLAN PASS: fqr_bank placed.def
   FLOORPLAN PASS: fqr_top placed.def
   SPARES PASS fqr_bank 17 clusters, 306 spares, 3.05% of cell area, worst reach 24.08 um, _09197_ to c10
   SPARES PASS fqr_top 27 clusters, 486 spares, 1.69% of cell area, worst reach 24.00 um,
              u_epoch_check3.read_group\[4\]$_DFF_P_ to c25

The flat timing of the top in mode func read setup +40.9 ps at SS and hold
+10.1 ps at FF, the worst hold on ``txp_in_data`` into the pass-through's
first stage, where the set-aside layout of record R12 missed. The records of
R12 give no flat-timing figures of the layout of 7e42e72 to compare with.

``make doc-images`` in the same checkout then drew the routed levels, the
spare clusters and the drop maps again, and every picture in doc/images came
out byte for byte equal to the committed one, which was drawn from the first
clean run of record R12 (commit 7e42e72). The routed layouts and the drop of
this run are therefore those of that run.

Release runs
============

In the same checkout both configurations were then run whole with
``--release``, one after the other (fqr_bank 4 minutes, fqr_top 9
minutes). Each passed, the record check included
(runs/R13_release_excerpts.txt):

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check reports the same survivors as at commit 53d7c37
(Design Specification, section 10.1).

Hand-off
========

``make handoff`` then built the release 2.0 views of both levels, eleven
files a level with the spare tables, and read each back once, in 38
seconds. Every read-back passed (runs/R13_handoff_readback.txt, Integration
Notes, section 9): the FF view of each level is faster than its SS view in
every clock-to-output arc, the top links its four partitions on the
partition's hand-off views, flat timing of each level in both modes meets
setup and hold at SS and FF, each GDS has one top cell with the die of its
final DEF, and the spare report finds every spare where the spare tables put
it. Each folder's table names commit f8f6a6e and a sign-off run with
verdict PASS whose recorded hashes match the build.

Spare report on bad databases
=============================

The two faults of the spare report that record R12 did not try on a bad
copy were tried on copies of the partition's final DEF of this run, made
with sed and read by scripts/check_spares.tcl with the settings that ``make
spare-report`` gives it: the input A1 of ``spare_c01_ao32x1_1`` moved from
the cluster's high tie net to its low one, and the output Y of the same
spare added to the signal net ``_00001_``. Both failed, and the unchanged
DEF passed in the same way of calling:

.. code-block:: text

   SPARES FAIL fqr_bank: spare input spare_c01_ao32x1_1/A1 is tied to spare_c01_low, not to the high tie of c01; u_lookup.stage7_data\[17\]$_DFF_P_ lies 35.02 um from the nearest complete cluster c06, over 25.0 um
   SPARES FAIL fqr_bank: spare output spare_c01_ao32x1_1/Y drives _00001_; u_lookup.stage7_data\[17\]$_DFF_P_ lies 35.02 um from the nearest complete cluster c06, over 25.0 um
   SPARES PASS fqr_bank 17 clusters, 306 spares, 3.05% of cell area, worst reach 24.08 um, _09197_ to c10

In each case the report also counts cluster c01 as incomplete, so that the
reach of the cells nearest to it is taken to the next complete cluster.

Not run
=======

The release 1.0 and 1.1 configurations were not run at this commit: main
holds neither the ECO nor its configuration any longer, and those releases
are rebuilt at their own commits. No metal-only change was made on the
spares.
