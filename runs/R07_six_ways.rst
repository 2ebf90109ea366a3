.. ============================================================================
.. R07_six_ways.rst : synthesis and layout closure at six ways
.. ============================================================================

===================================
R07 Six Ways and the 54% Partition
===================================

``WAYS`` was set to 6 by the specification's sizing rule (review row WF-1),
and the partition outline was designed to start at 54% utilization (WF-2).
This record covers the first synthesis at six ways and the layout rounds
that followed, on the RTL of commit f2d7087, in the working build. The
sign-off runs named here were made with ``--only`` on those layouts, with
their own output folders. The whole run from a clean checkout is record R08.

First Synthesis at Six Ways
===========================

Both levels were synthesized at the slow corner with the project's script
(``make synth-bank synth-top``), before scan flops are swapped in.

.. table:: Synthesized cells at six ways

   ============ ========= =========== ================= ==========================
   Level        Cells     Registers   Area (um2)        Macros
   ============ ========= =========== ================= ==========================
   ``fqr_bank`` 6,375     1,270       6,673.1           12 (5,898.8 um2)
   ``fqr_top``  16,413    4,297       36,224.4          4 epoch, 4 partitions
   Design       41,913    9,377                         52
   ============ ========= =========== ================= ==========================

The top grew from 15,617 cells at four ways, since its BIST map and status
registers follow ``WAYS``. The design total of 41,913 synthesized cells
replaces the planned 106,000 in the specification, and the routed counts
of record R08 are the design's size.

Partition Floorplan
===================

Three way macros of 42.0 um stack in 127.71 um with their gaps and margins,
which is less than the 129.6 um height of the 54% outline, so the macros
stand in four columns, two of way macros and two of path macros. The first
outline, 100.224 x 129.6 um, rounded both sides up and started at 53.0%. The
width is now the outline step nearest the area at 54%, and the outline of
98.496 x 129.6 um starts at 53.9% (54.6% placed, with taps and port buffers).

The floorplan check was changed to hold the partition within 3 points of
54% and 0.05 of 1:1.3 unless the tallest column is taller than the 54%
outline. It was run on two copies of the placed DEF with a changed die:

.. code-block:: text

   floorplan check: utilization 43.0% against the 54% start, aspect 1:1.308, tallest column 127.71 um of the 130.38 um outline at the start
   FLOORPLAN FAIL: utilization 43.0% is more than 3 points off the 54% start
   floorplan check: utilization 54.6% against the 54% start, aspect 1:0.970, tallest column 127.71 um of the 130.38 um outline at the start
   FLOORPLAN FAIL: aspect 1:0.970 is more than 0.05 off 1:1.3

The first version of the changed check read 67.1% for a 54.6% outline,
because it took the core from the rows, which leave out the west macro
column. It now takes the die less the row margins.

Closure Rounds
==============

Round 1. The first layouts at six ways (partition 100.224 um wide, hold
repaired to 4 ps) routed with no violation. The top's sign-off slack read
setup +38.2 ps and hold +5.8 ps at the fast corner (``--only
slack,electrical,clocks``), and the partition's drop read 0.360% of its
0.4% share at 79.7 mW (``--only power,ir``).

Round 2. Hold repaired to 10 ps on the global routes took 4,460 buffers at
the top, reached the repair's buffer limit and left detailed placement 14
sites short in a fence (DPL-0036). Hold is now repaired to 4 ps on the global
routes and to 10 ps by the ECO on the extracted wires.

Round 3. With the 98.496 um partition the east partitions' pin edge fell at
x = 157.248 um, 0.036 um east of a pair of the spine's M5 straps. The pair's
via stacks from the rails blocked M4 in front of the pins, and the router
left 15 violations, after which each ECO pass spent 20 rounds on them (25
minutes):

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_04497_ inst:u_bank3
           bbox = (157.2370, 112.8520) - (157.2480, 112.8520) on Layer M4
   violation type: Short
           srcs: net:_04473_ inst:u_bank3
           bbox = (157.2480, 118.2720) - (157.2830, 118.3040) on Layer M6

Round 4. A spine widened to 60.48 um cleared the east edge, and 4
violations appeared at the west partitions' pins (x = 98.208 to 98.496 um):
the partition's own M7 supply pair stood at its port edge, with vias beside
the M6 pins. The M7 pins are now centred across the partition with 2.4 um to
spare at the port edge.

Round 5. With the partition's pins clear, the top's own M7 strap at x =
98.568 um and the end of an M6 strap took the west edge's access, and the
router left 19 violations. The spine's M5 and M7 pairs now take the offset
that keeps them furthest from both pin edges (4.9 and 7.2 um), and the spine
went back to the 58.752 um that its contents need. The router then ended
with no violation.

Round 6. Routing took up to 21 ps from the output paths of ``ctl_phase`` and
``scan_out`` that carry hold buffers for the shift mode, and the routed top
read -10.8 ps of setup at the slow corner. The ECO now repairs setup first,
with a 10 ps margin, and then hold. The flow then read +9.7 ps and sign-off
+86.6 ps on that output.

Round 7. The top's global route ended with one track over the derated
capacity at three gcell edges at the east end of the ingress fence. A
region adjustment for the channel made it worse (87 tracks over, with 0.10
and 0.05, and 86 with 0.0), so it was dropped. The header inputs' hold
buffers crowd the fence at 40% density. At 30% (46.66 um long) the global
route ends with no overflow, and neither level's route may now end with any.

Results
=======

The table compares the first layouts at six ways with the layouts that
close all rounds. Sign-off figures come from runs with ``--only``: the
partition's whole run without ``--record`` (``fqr_bank``, all checks passed
but the record of the four-way figures), and the top's physical checks
(``top_phys``).

.. table:: Before and after, by class

   ================================ ======================== ========================
   Class                            Round 1                  Final layouts
   ================================ ======================== ========================
   Setup, SS (partition / top)      +43.5 / +38.2 ps         +71.2 / +38.8 ps
   Hold, FF, func (partition / top) +12.2 / +5.8 ps          +16.8 / +12.3 ps
   Hold, FF, shift (top)            +5.8 ps                  +12.3 ps
   Slew, capacitance, fanout        pass                     pass
   Port skew, SS (top, clk)         not run                  33.2 of 45.5 ps
   Global route overflow, top       3 tracks over            0
   Router violations, top           0                        0 (15, 4 and 19 between)
   DRC, LVS                         not run                  pass at both levels
   Drop (partition / top)           0.360% / not run         0.357% / 1.63%
   Power (partition / top's own)    79.7 mW / not run        79.7 / 42.7 mW
   ================================ ======================== ========================

The partition's drop lies at the path macros (2.5 mV at
``g_way[1].u_path.u_macro``), and the top's at the channel's ingress fence
(11.4 mV on VSS). Both figures rest on the macros' typical views and the
specification's power estimates, so they are estimates. The top's 1.63%
took each partition at the 53.6 mW that runs/signoff.csv still held from
record R06, since the partition's run here was not recorded. With the
partition's 79.7 mW the top read 2.20%, which record R08 covers.

Not run in this record: the function checks of the top, the project's own
checks and the record check; they belong to record R08.
