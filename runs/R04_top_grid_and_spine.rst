.. ============================================================================
.. R04_top_grid_and_spine.rst : request register, top grid and spine plan
.. ============================================================================

==============================================
R04 Request Register, Top Grid and Spine Plan
==============================================

Three changes followed from run R03. The request crossbar ends in a register
at the top's side of the partition edge (commit 3087bd9), which answers the
partition's setup miss of -63.9 ps on its request inputs. The control clock's
migration start is taken into one core-clock register before its fan-out,
which answers the top's -24.4 ps path from ``u_control.migrate_start``. The
top floorplan and grid were redone (commit 9bf6782), and hold repair also
times the shift mode.

Cause of the top's overflow. In R03 the grid dropped from M8 to M5 through
a stack at every crossing. Each stack left an M6 pad of 0.12 x 2.0 um, so
two thirds of the M6 tracks were cut at every M5 strap, in the spine and in
the central channel. The bus flops sat in the 11 um strip beside the epoch
macros, so the 577 bus wires left their pins over the macros and jogged
sideways on M6 to reach them. Global routing overflowed 260 times along that
strip and at the channel's west edge:

.. code-block:: text

   [INFO GRT-9038] Overflow: 203 tracks on 189 gcell edges, 70 edges short of tracks.
   violation type: Horizontal congestion ... bbox = (107.7300, 0.0000) - (108.3000, 0.5700)

Fix. Below the M8 and M9 mesh each layer of the top now has straps of its own
(M7 every 10.8 um and M6 every 12.96 um for each rail, M5 every 5.4 um), and
each joins only the next layer. One M6 pair runs along the channel's south
edge to feed the fences at its ends, and the header pins start above it. The
bus pins lie over the epoch macro column, four a 0.192 um slot, and each bus
stage has a fence under them between the macro stacks. The strip beside the
macros is 20.736 um, which makes the spine 58.752 um and the die 245.376 um
wide.

.. table:: Top before and after, flow's own figures at the slow corner

   ============================== ============ ============
   Figure                         R03          R04
   ============================== ============ ============
   Spine width                    48.384 um    58.752 um
   Global route overflow          260          2 tracks
   Router violations              538          4
   Setup, routed                  -42.2 ps     +14.2 ps
   Hold, routed (FF)              +4.1 ps      -1.4 ps
   ============================== ============ ============

The partition, rerun with the request pins at the 455 ps budget of the other
registered ports, closed at +36.2 ps setup and +7.6 ps hold in the flow, and
its sign-off run of the layout checks (``s2_bank_phys``) passed slack,
routing, DRC and LVS.

Sign-off of the top's layout checks (run ``s3_top_phys``, without DRC and
the function checks) passed slack in both modes, routing and LVS, where R03
had failed all three. It failed these:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 89.679 ps (at most 60), u_ingress0.header_word[41]$_DFF_P_/CLK; 320 of 4281 pins over
                  port_skew/func/SS/clk: 0.096408 ns (at most 0.04545), u_ingress3.header_word[35]$_DFF_P_/CLK
   OPEN  electrical slew/func/SS: 70 pins over; worst u_ingress2.header_word[5]$_DFF_P_/SE 0.3713 ns (at most 0.32)
   FAIL  ir       drop/VDD: 2.0881 % (at most 2), 14.6 mV at u_bank3 (157.941, 60.568)
   ERROR equiv    [[inserted]] ports: u_bank*/scan_in* matches no port of the final netlist

Diagnosis. The root buffers under the header clock gates and the scan enable
buffers of the ingress fence had been legalized at the spine's edge, 60 um
east of their registers, since the legalizer keeps cells of no group out of
a fence. The clock then ran to the spine and back.

The partition's drop was first measured in this round, since its power check
had stopped with an error in R03. Its run ``s2_bank_phys`` read 0.797%
against its 0.4% share, at a path macro (5.58 mV at
``g_way[0].u_path.u_macro``). M5 straps every 1.08 um over the macros
(run ``s4_bank_ir``) moved the worst point into the logic and read 0.759%
(5.31 mV at ``clkbuf_leaf_17_clk``). Run R05 takes these up.
