.. ============================================================================
.. R11_release.rst : release runs of release 1.1
.. ============================================================================

===============================
R11 Release Runs of Release 1.1
===============================

Release 1.1 was judged at commit b5d7800, which adds to the commit of the
final clean run of record R10 (f010ce3) the figures that run recorded in
runs/signoff.csv, the documents and the hand-off table's labels, and changes
no input of a layout stage. The checkout of that run was brought to commit
b5d7800, and make found every stage up to date.

The three configurations were then run whole with ``--release``, which also
compares the figures with those of runs/signoff.csv:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 92 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fqr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal those of record R10: setup +73.8 ps and hold +16.7 ps in
the partition, +32.0 ps and +11.0 ps at both tops, drops of 0.319% and
1.79% on the worse rail, 2,200.0 M lookups/s and 15 cycles, and for the ECO
106 cells added and 304 nets routed again. The release 1.0 configurations
pass at this commit as they did at commit a70009b (record R09).

``make handoff`` then built the release 1.1 views in the same checkout, the
top's from the ECO's database and the partition's from release 1.0, and
read each back once. Every read-back passed (runs/R11_handoff_readback.txt,
Integration Notes, section 9).

The runs read the layouts of the final clean run of record R10, so the own
checks of that run stand for them and were not repeated.

A later commit folds the two copies of the ECO stage's legalization step in
flow/eco_function.tcl into one procedure. Make ran the ECO stage again on the
working build, and its database came out byte for byte the same as that of
the final clean run of record R10 (``eco.def`` and ``final.def`` compared).
