.. ============================================================================
.. R12_spare_cells.rst : release 2.0, spare cells at both levels, sign-off
.. ============================================================================

=====================================================
R12 Release 2.0: Spare Cells, Clean-Checkout Sign-Off
=====================================================

Release 2.0 rolls the ``ECC_COUNT`` clear of release 1.1 into the RTL and adds
clusters of spare cells to both levels (Design Specification, section 12).
Both levels were laid out again from the new RTL with the outlines, grids,
pins and constraints of release 1.0. Each clean run of this record is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked
limits, with build/ linked to a new empty folder. It rebuilds both levels from
the RTL, runs the sign-off command on ``fqr_bank`` and ``fqr_top``, and then
the project's own checks on the final netlists.

Runs
====

.. table:: Runs of record R12

   ===================== ========= ============================================================
   Run                   Commit    Outcome
   ===================== ========= ============================================================
   working builds        (none)    spare stage and spare report brought up; the partition's
                                   ECO margin raised to 60 ps (below)
   first clean run       7e42e72   ``SIGNOFF PASS`` for both levels and every own check
   release runs          54a7f71   ``--release`` passed on both levels, on the build of the
                                   first clean run
   clean runs, 2         31d00ce   ``SIGNOFF PASS`` for both levels; own flat timing failed
                                   hold at the top in both modes (below); the same figures on
                                   two machines
   final clean run       53d7c37   ``SIGNOFF PASS`` for both levels with the
                                   figures of 7e42e72, and every own check
   ===================== ========= ============================================================

Commit 53d7c37 takes the spare stage back to its state at 7e42e72. Between
the two, the layout's inputs (RTL, constraints, flow, settings and scripts)
are the same file for file, and commit 54a7f71 added only figures and
pictures. The logs of the release runs at 54a7f71 and of the first clean run's
hand-off build were lost with the build machine before they were copied into
this folder, so no excerpt of them stands here, and they are not counted for
release 2.0: the release runs are repeated on the final commit (record R13).

Spares
======

The spare stage runs after the first global placement and scan stitching. It
covers every free row site within 24 um (the reach of 25 um less a margin of
1 um) of a cluster of 16 spares and two ties, adds clusters until the spares
take 1.6% of the cell area of record R10, and places them FIXED (Design
Specification, sections 12.3 and 12.4). The stage's log at each level, in
the final clean run:

.. code-block:: text

   fqr_bank  spares: 17 clusters reach every row site
   fqr_bank  spares: 17 clusters, 306 cells, 36.2 um2, 3.54% of 1022.6 um2 of cells at global placement, worst reach 23.8 um
   fqr_top   spares: 21 clusters reach every row site
   fqr_top   spares: 27 clusters, 486 cells, 57.5 um2, 2.10% of 2733.3 um2 of cells at global placement, worst reach 23.9 um

The spare report reads each routed level against the stage's record (first
clean run, commit 7e42e72):

.. code-block:: text

   SPARES PASS fqr_bank 17 clusters, 306 spares, 3.05% of cell area, worst reach 24.08 um, _09197_ to c10
   SPARES PASS fqr_top 27 clusters, 486 spares, 1.69% of cell area, worst reach 24.00 um, u_epoch_check3.read_group\[4\]$_DFF_P_ to c25

.. table:: Spares of release 2.0

   ============================== ================ ================
   Figure                         ``fqr_bank``     ``fqr_top``
   ============================== ================ ================
   Clusters                       17               27
   Spare cells with their ties    306              486
   Spare registers                34               54
   Spare area                     36.2 um2         57.5 um2
   Share of the cell area         3.05%            1.69%
   Worst reach                    24.08 um         24.00 um
   ============================== ================ ================

The partition's 17 clusters are those that the reach needs, 3.05% of its cell
area. At the top 21 clusters reach every row site, which would be 1.3%, so
six more go where one cluster alone reaches the most cells of the function.
The share of the cell area is read on the routed level, whose repair and
tree cells the stage's figure at global placement does not yet hold. The
scan check lists 34 spare registers in each partition and 54 at the top as
excluded from the chains, and fails on any other register outside them.

The report was seen to fail on three bad copies of the partition's final DEF
of the final clean run (made with sed, read by scripts/check_spares.tcl as
``make spare-report`` calls it): a spare moved by one site, a spare given
another master, and a spare's component line deleted. The deleted spare
stops the DEF reader, since its nets still name it, so that case fails
before the report's own rule:

.. code-block:: text

   SPARES FAIL fqr_bank: spare_c03_ao21x1_1 moved from 49.032 21.330 R0 to 49.086 21.330 R0; _12525_ lies 31.86 um from the nearest complete cluster c01, over 25.0 um
   SPARES FAIL fqr_bank: spare_c03_bufx2_1 resized from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R; _12525_ lies 31.86 um from the nearest complete cluster c01, over 25.0 um
   SPARES FAIL fqr_bank: /var/cache/bad/removed.def could not be read: ODB-0421

A spare input moved off its tie and a spare output connected were not tried
on a bad copy in this record.

Before and After
================

The table compares the final figures with those of record R10, sign-off
figures unless named. Release 1.1's top is ``fqr_top_eco1``.

.. table:: Release 2.0 against record R10

   ================================ ============ ============ ============ ============
   Figure                           bank R10     bank R12     top R10      top R12
   ================================ ============ ============ ============ ============
   Setup, worst, SS (ps)            +73.8        +68.6        +32.0        +46.1
   Hold, worst, SS and FF (ps)      +16.7        +16.1        +11.0        +8.4
   Drop VDD / VSS                   0.319/0.275% 0.340/0.306% 1.70/1.79%   1.59/1.70%
   Power (mW)                       79.72        81.22        361.78       367.25
   Placed cells (SLVT table)        8,150        8,315        25,148       24,837
   Cell area (um2)                  1,169.3      1,188.3      3,422.2      3,401.4
   Utilization after placement      56%          56%          87%          88%
   Wire length (um)                 87,472       88,457       374,943      377,867
   ================================ ============ ============ ============ ============

No margin fell by more than 10 ps. The partition's setup fell by 5.2 ps and
the top's hold by 2.6 ps, and the top's setup rose by 14.1 ps. The partition's
worst setup path is still the path macros' write data from
``u_path.stage9_select``, which detailed routing slows: the flow read 39.7 ps
on the routed partition before its ECO stage and 60.0 ps after it, since the
stage's setup repair now keeps 60 ps at the partition (commit 456526a; three
cell swaps). The top's worst setup path is ``txp_in_valid`` into
``u_passthrough``, as in R10. The top's utilization counts the placed cells
and the four partitions over the spine's rows, so the spares add a point.

Placement and global route
==========================

The flow's own timing at each stage of the final clean run, setup at SS and
hold at FF with the flow's extraction:

.. table:: Flow timing of the final clean run (ps)

   ================================= ============ ============ ============ ============
   Stage                             bank setup   bank hold    top setup    top hold
   ================================= ============ ============ ============ ============
   placement, ideal clocks           +88.2        n/a          +0.8         n/a
   global route, after repair        +55.6        +10.1        +25.8        +4.2
   routed, before the ECO stage      +39.7        +7.2         +41.4        +0.2
   routed, after the ECO stage       +60.0        +16.4        +40.9        +10.2
   ================================= ============ ============ ============ ============

Global routing left 13 tracks of overflow on 11 gcell edges in the partition
and 3 on 3 edges at the top, which detailed routing cleared with no
violation. At the top the placement's worst paths are the pass-through's
second stage into ``txp_out_data``, whose budget is the tightest of the top,
and the tree and global routing bring them to +25.8 ps. The pictures in
doc/images (``fqr_bank_spares.png`` and ``fqr_top_spares.png``) mark the
clusters among the placed cells.

The Set-Aside Layout of Commit 31d00ce
======================================

After the first clean run, the top's clusters were seen to lift some bins of
the spine over the placement's target density at global placement. Commit
31d00ce let a cluster take such a bin only where no other place reached the
same row sites, which took the top to 21 clusters for the reach and six more.
Both levels signed off, but the flat timing of the top failed hold in both
modes (runs/R12_flat_hold_miss.txt):

.. code-block:: text

   FLAT TIMING FAIL: fqr_top, mode func, negative slack: hold SS -7.5 ps, hold FF -2.2 ps
   FLAT TIMING FAIL: fqr_top, mode shift, negative slack: hold SS -7.5 ps, hold FF -2.2 ps

The failing paths run from ``txp_in_data`` through the port buffer alone into
``u_passthrough.stage_one_data``. Timed flat, the port budget counts from the
mean clock arrival of all registers, the partitions' included, which is 410.6
ps at SS, while the clock of ``stage_one_data[496]`` arrives at 497.1 ps.
Sign-off, which reads the partitions as macros, read +9.7 ps of hold on the
same layout. The input paths have no hold buffer, so their hold rests on how
late the first stage's clock is against the mean. How the moved clusters
changed the placement and tree of that stage was not measured. The layout of commit 7e42e72 passed flat timing in both modes, and
no failure was seen in its bins, so the stage went back to it. The density
rule is left for a later release, together with a flow hold margin on the
pass-through's inputs that covers the flat reference.

Sign-Off Excerpts
=================

runs/R12_signoff_excerpts.txt holds the sign-off and own-check lines of the
first clean run (commit 7e42e72), with the drop items of each run's report.
runs/R12_worst_paths.txt holds the worst setup and hold paths of each level
as the sign-off command's timing reports print them, written by
scripts/worst_paths.py from the final clean run. The own checks of the first
clean run:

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

The sign-off bench and gate-level simulations run ``+test=ctl_reset`` with
the bounds *A* = *a* and *A* = *a* + 2 of design review finding S-3 on the
RTL and the final netlists of both levels, and passed.

Not Run
=======

* No metal-only change was made on the spares, so the procedure of the
  Integration Notes, section 10, has not been tried. A change that uses a
  spare takes it out of its cluster, and the spare report as it stands would
  then fail that cluster's completeness and reach. The report is for the
  base layers of a release.
* The placement density of each cluster's bin after detailed placement was
  not measured in the final clean run.
