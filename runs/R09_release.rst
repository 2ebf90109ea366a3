.. ============================================================================
.. R09_release.rst : release runs of both levels
.. ============================================================================

=====================================
R09 Release Runs of Both Levels
=====================================

Release 1.0 was judged at commit a70009b, after the hand-off views, the added
testbench cases and a change of order in the flow's settings that moves no
value. The checkout of record R08 was brought to that commit, and make
rebuilt both levels, since the settings file had changed. The final DEF, GDS
and netlists of both levels came out byte for byte the same as those of
record R08, so the own checks of R08 stand for them.

Both levels were then run whole with ``--release``, which also compares the
figures with those recorded in runs/signoff.csv by the R08 run:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fqr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of R08: setup +73.8 ps and hold +16.7 ps in the
partition, +32.0 ps and +11.0 ps at the top, drops of 0.319% and 1.79% on
the worse rail, 2,200.0 M lookups/s and 15 cycles. The bench of commit
97164a5 ran in these runs, on the RTL and the netlists, with mutants at
29 of 30 and 19 of 20 in the partition and 28 of 30 and 16 of 20 at the top.
All check lines stand in R09_release_excerpts.txt.

``make handoff`` on the same build wrote both hand-off folders and read every
view back (R08_handoff_readback.txt, made at commit ad42b72 on the same
databases).

Not run here: the own checks, whose netlists are those of R08, and the DRC
deck beyond its default sample of windows.
