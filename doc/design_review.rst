.. ============================================================================
.. design_review.rst : review findings, their fixes and coverage
.. ============================================================================

===========================
Isopoda-FQR Design Review
===========================

1 Scope
=======

The architecture of Isopoda-FQR was reviewed before design work by reviewers
who had no part in it and who had only the requirements and the plan. They
worked concrete cases through the plan step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. The plan
was then fixed. A second review of the fixed plan found five more cases,
numbered R2-1 to R2-5. The protocol models later found one more, numbered
M-1. Later work that changes the architecture gets the same review. The
layout runs found three cases that changed the plan, numbered L-1 to L-3.
An independent review of the three changes, from the requirements and the
plan alone, later found L-1.a and L-2.a (section 3.3).

The change from four to six ways and the partition outline at 54% starting
utilization were reviewed twice in the same way. The first round read the
design as built at four ways against the plan's change and found the cases
WF-1 to WF-7. A reviewer who took no part in the change, with only the
requirements and the changed plan, then worked its budgets again and found
WR-1 to WR-4. Both rounds are in section 3.2.

Release 1.1 changes what the control port does with a write to
``ECC_COUNT``, and is made as an ECO on the release 1.0 top. An independent
review of the change, from the requirements and the changed plan alone,
found E-1 and E-2 (section 3.4).

Release 2.0 moves the release 1.1 clear into the RTL and adds spare cells at
both levels. An independent review of the change, from the requirements, the
changed plan, the sign-off command's notes and the kit's cell views, found
S-1 to S-3. The testbench case that S-3 asked for then found S-3.a in the
RTL (section 3.5).

Release 2.1 adds ``PORT_ENABLE`` and ``REVISION`` to the control map as a
change in metal and via layers only, wired from the 2.0 top's spares. An
independent review of the change, from the requirements, the changed plan,
the specifications' sections on resets, the register map, the floorplan and
the spares, and the RTL of ``control``, ``ingress`` and the top, found M-1 to
M-3 (section 3.6).

Release 3.0 writes the 2.1 change into the RTL on a new all-layer base. An
independent review of its plan, from the requirements, the changed plan, the
review rows of 2.1, the specifications' reset, port enable, timing and spare
sections, the records of the flat hold miss, the spares and 2.1, the ingress,
pass-through and top RTL, both top SDCs, and the flat timing and spare
scripts, found B-1 to B-3 (section 3.7).

Release 3.0.1 lays out both levels again with the function of 3.0, to recover
the top's setup margin and area that 3.0 spent on the pass-through inputs' hold.
An independent review of its plan, from the requirements, the changed plan,
the review rows of 3.0, the 3.0 record and worst paths, the specification's
pass-through hold and clock tree sections, the pass-through RTL, both top
SDCs, the flow's settings, clock tree, global route, ECO and final stages, the
flat timing script and the sign-off command's timing help, found H-1 to H-4
(section 3.8).

Release 3.0.2 adds a 1.2 GHz grade, signed off on the same layout as the
1.1 GHz grade. An independent review of its plan, from the requirements, the
whole plan, the limits of both grades, the locked testbench, the SRAM timing
views and the sign-off command's timing, levels, project and function help,
found G-1 to G-4 (section 3.9). One part of G-2, a phase output timed on
``ctl_clk``, did not arise, since ``ctl_phase`` is a ``clk`` output.

The fixes are part of the Design Specification, and the sections cited in the
table of section 3 are sections of that document.

2 Severity
==========

Each finding carries one of the severities below.

.. table:: Severity

   ========== ====================================================================
   Severity   Meaning
   ========== ====================================================================
   high       wrong results, lost data or a dead port in normal operation
   medium     wrong results or a stalled function at a limit, or a floorplan or
              power plan that cannot close
   low        a gap in test or in a budget, with no wrong result
   ========== ====================================================================

3 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. A test is named by its testbench run and the case label that the
testbench gives it, which is the number of the finding. The protocol models
are run by ``make model``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - An insert writes its way at the edge that ends cycle 9, which is the
       edge at which a lookup granted four cycles later drives the way
       address. The single-port way macro then loses the write or returns the
       wrong set.
     - high
     - A grant that writes a way reserves the bank's slot four cycles later
       (section 4.6, rule 1).
     - ``protocol/pipeline.m``, and ``+test=maintenance`` case DR-1
     - passed (make model, pipeline.m, and bench run test=maintenance)
   * - DR-2
     - A context migrates twice, and one of its paths is inserted with the
       newest epoch in between. The older scrub job reaches that set and
       removes the new entry, because its epoch differs from the job's.
     - high
     - Accepting a migration rewrites the epoch of each queued or running
       job of the context, and the queue holds one job per migration, four at
       most (section 5.3).
     - ``protocol/messages.m``, and ``+test=migration`` case DR-2
     - passed (make model, messages.m, and bench run test=migration)
   * - DR-3
     - Two headers on one path are two cycles apart, with a lookup of another
       path between them. The second reads the record on the edge of the
       first one's write, a single forwarding register no longer holds it, and
       the header is judged ahead instead of expected.
     - high
     - The path read is registered in cycle 8, the update loop stays in
       cycle 9, and a two-entry bypass on {way, set[7:1]} merges the written
       half (section 4.4).
     - ``protocol/pipeline.m``, and ``+test=psn`` case DR-3
     - passed (make model, pipeline.m, and bench run test=psn)
   * - DR-4
     - The 272 ingress pins and wires must pass the 10 um channel, where M4
       alone has 208 tracks, and the FIFOs sat in the channel as well. The
       western half of the channel overflows.
     - high
     - Pins go on M4 and M6 in a fixed pattern, only the header registers
       stay in the channel, the FIFOs and hash move to the spine, and a two-beat
       fallback is defined (sections 8.5 and 9.2).
     - global route of the top without overflow in the channel, and the
       floorplan check script (pin layers, channel width)
     - passed (the top's global route ends with no overflow, R07 and R08;
       R03 had 260 tracks over and R05 one)
   * - DR-5
     - BIST started while all ports stream switches the macros while
       accepted headers are still queued or in flight. They get results from
       test data or none, and path writes in flight can fail a good macro.
     - high
     - Ready drops, commands are refused, and the FIFOs, pipeline, pending
       register and scrub queue drain before the switch (section 5.5).
     - ``+test=bist`` case DR-5
     - passed (bench run test=bist, and the same run on the final netlists,
       make netlist-bist)
   * - DR-6
     - With the divider in the core reset domain, a core reset stops
       ``ctl_clk``, and a command in progress never gets its SLVERR. The
       divider may also restart in the other phase, and without a reset it
       stays unknown in a four-state simulation.
     - high
     - The divider is reset by ``ctl_rst_n`` only, both synchronizers run on
       ``clk``, the first ``ctl_clk`` edge after release is specified, and
       both resets are applied after shift (section 2.3).
     - ``+test=core_reset`` and ``+test=ctl_reset`` case DR-6, and the
       four-state simulation after reset
     - passed (bench runs test=core_reset and test=ctl_reset, and
       make four-state on the RTL and the final netlist)
   * - DR-7
     - Two ports streaming one path each often hash to the same bank, which is
       then granted every cycle. The scrub, at the lowest priority, never runs,
       and after four migrations each further migration is refused.
     - medium
     - Maintenance gets at least one grant in 16 cycles of each bank while it
       waits, and the rate is guaranteed for uniformly hashed keys (sections
       4.6 and 9.4).
     - ``+test=scrub`` case DR-7
     - passed (bench run test=scrub)
   * - DR-8
     - The pending-migration register was released at the last copy write,
       while a result that had read the old word was still on its way to the
       compare. That result used the old epoch, so a retired path read stale
       and then fresh.
     - medium
     - The register is released two cycles after the last copy write
       (section 5.2).
     - ``protocol/messages.m``, and ``+test=migration`` case DR-8
     - passed (make model, messages.m, and bench run test=migration)
   * - DR-9
     - A port that presents a header every cycle reads its epoch copy every
       cycle, so the copy gets no idle cycles for its update. The register
       is not released and the scrub does not start.
     - medium
     - While an update is pending on a copy, that port gets no grant in up to
       two cycles (section 4.6, rule 4).
     - ``protocol/messages.m``, and ``+test=migration`` case DR-9
     - passed (make model, messages.m, and bench run test=migration)
   * - DR-10
     - Pass-through stages in the core reset hold ``txp_out_valid`` low during
       the reset. The bus has no ready, so beats are lost and the two-cycle
       rule breaks.
     - medium
     - The two stages have no reset (section 5.6).
     - ``+test=core_reset`` case DR-10
     - passed (bench run test=core_reset)
   * - DR-11
     - An epoch macro with its halos is 37.25 um wide against half of a
       58 um spine, and four stacked on one side take 203 of 262 um. They
       stand in front of the port windows of the east partitions and block
       them with their M1 to M4 obstructions.
     - medium
     - Two epoch macros are stacked at each end of the spine, the port
       windows lie in the 24 um nearest the channel, and the spine width
       follows from its contents (sections 8.4 and 9.3).
     - floorplan check script (macro placement), global route of the top, and
       the floorplan picture of the top
     - passed (floorplan check, and routing and LVS of the top at sign-off,
       R08)
   * - DR-12
     - In the checkerboard each rail has one bump per 5,000 um2. Scaled from a
       drop recorded on this kit, the top alone drops about 2.6% at
       1.9 W/mm2, so the plan's split of 1.6% top and 0.8% partition could
       not hold.
     - medium
     - The split is 0.4% partition and 2.0% top, M8 and M9 are as wide as the
       rules allow, and the first IR run at each level checks the split
       (sections 8.7 and 9.8).
     - IR check of the sign-off command at each level, with the bumps as
       sources
     - passed (top 1.79% on VSS with the partitions' current, partition
       0.319% on VDD, at peak power, estimates, R08)
   * - DR-13
     - The macro pins lie on the left edge, so a macro faces only west or east,
       and a row along a north edge cannot face the logic. Eight macros in one
       row would also need 302 um against a 126 um edge.
     - medium
     - Vertical columns stand along the edge opposite the port edge, in MY in
       the R0 view, each with a pin-access channel (section 8.3).
     - floorplan check script (macro orientation), and global route of the
       partition without overflow at the macro pins
     - passed (partition routes with no overflow and no router violation,
       R08)
   * - DR-14
     - A way with a double-bit error can be removed by neither delete nor
       scrub, and if its valid bit reads 1 an insert treats it as used until
       reset. A forced miss on the whole lookup would also hide all other
       keys of its set.
     - medium
     - Insert and scrub treat such a way as free, and it forces a miss only
       when no other way hits (sections 4.2 and 4.5).
     - ``+test=ecc`` case DR-14
     - passed (bench run test=ecc)
   * - DR-15
     - A register on ``scan_en`` at the partition edge either shifts chain
       data onto ``scan_en`` or, kept out of the chains, breaks full scan.
     - low
     - ``clk``, ``scan_en`` and the scan ports are not registered at the edge
       (section 4.7).
     - scan shift simulation through all chains on the final netlists
     - passed (scan shift simulation through every chain on the final
       netlists, make scan-shift)
   * - DR-16
     - The 36 pass/fail bits at ``WAYS`` = 4, and 52 at ``WAYS`` = 6, do not
       fit one 32-bit status register.
     - low
     - ``BIST_STATUS0`` and ``BIST_STATUS1`` hold them (section 7.3).
     - ``+test=bist`` case DR-16
     - passed (bench run test=bist, and the same run on the final netlists,
       make netlist-bist)
   * - DR-17
     - The plan had no budget for the 32% SLVT limit, and it argued the rate
       from a bank capacity of one request per cycle, where head-of-line
       blocking saturates at about 0.655 per port.
     - low
     - Flops and the clock tree are RVT, LVT and SLVT come only from repair
       and are counted per level, and the rate is argued from 0.655 against
       0.5 (sections 7.4 and 9.4).
     - SLVT count at each level, and ``+test=workload`` with its figure
       ``lookup_rate_mlps``
     - passed (SLVT 0.8% in the partition and 4.5% in the top, rate
       2,200.0 M lookups/s at the specified offer and 2,517.9 at saturation,
       bench run test=workload, R08)
   * - R2-1
     - The control reset stopped ``ctl_clk``, while the control flops reset
       synchronously and needed its edges. They never reset.
     - high
     - The divider runs on for four ``clk`` edges into a control reset, so
       that a divided edge clears every control flop, and the reset must last
       eight cycles. The AXI outputs and ``ctl_phase`` come straight from
       ``ctl_clk`` registers, and the control flops stay in reset for the
       first two ``ctl_clk`` edges after release (section 2.3).
     - ``+test=ctl_reset`` case R2-1, and the four-state simulation after
       reset
     - passed (bench run test=ctl_reset, and make four-state on the RTL and
       the final netlist)
   * - R2-2
     - A migrated path inserted again met its stale entry in the duplicate
       check and kept the old epoch. The scrub then removed the path.
     - high
     - An insert whose key matches overwrites that way with the new context
       and initializes its path record with the new epoch and PSN
       (section 4.5).
     - ``protocol/messages.m``, and ``+test=maintenance`` case R2-2
     - passed (make model, messages.m, and bench run test=maintenance)
   * - R2-3
     - An asynchronous reset assertion reached flops with a synchronous reset
       beside running logic. It could cut a ``ctl_clk`` pulse short and
       corrupt control registers while the core read them.
     - high
     - Each synchronizer is followed by two plain ``clk`` flops, and all
       synchronous resets and the divider are driven from the second
       (section 2.3).
     - ``+test=core_reset`` and ``+test=ctl_reset`` case R2-3, and the
       crossing check of the sign-off command on both reset inputs
     - passed (sign-off crossings at both levels, R08)
   * - R2-4
     - A second migration could overwrite the pending-migration register
       before all epoch copies had taken the first, and some copies kept the
       old epoch.
     - high
     - A migration that arrives while the register is busy waits, with its
       write response withheld, and is accepted after the release
       (section 5.2).
     - ``protocol/messages.m``, and ``+test=migration`` case R2-4
     - passed (make model, messages.m, and bench run test=migration)
   * - R2-5
     - Under the ``cfg_`` budget of 818 ps on the 1,818 ps clock, the phase
       output could legally arrive after the ``clk`` edge that must sample it.
     - medium
     - The port is named ``ctl_phase``, stands outside the ``cfg_`` group and
       is timed against ``clk`` with the 455 ps output budget (sections 2.1
       and 2.5).
     - ``+test=ctl_reset`` case R2-5 (phase rule), and the port timing of the
       sign-off command in func
     - passed (sdc check of the early sign-off runs, R02, with
       ``ctl_phase`` outside the ``cfg_`` budget)
   * - M-1
     - A migration names an epoch that is reused before the scrub has passed
       the paths retired under it. Those paths become current again.
     - high
     - Each migration gives the context its current epoch plus one, which
       the Interface Specification settles in section 6.2.
     - ``protocol/messages.m``
     - passed (make model, messages.m)
   * - L-1
     - The request pins were driven straight from the arbitration of cycle 3,
       at up to 732 ps, and left the partition 142 ps for its input clock
       gate and registers. The partition missed setup by 63.9 ps (run R03).
     - medium
     - A request register on the top's side of the boundary spends one spare
       latency cycle (latency 15 of 16), and the request pins share the cycle
       like the other registered ports (sections 3.1 and 9.9).
     - ``+test=latency``, and the partition's slack at sign-off
     - passed (partition slack at sign-off, R08)
   * - L-2
     - The grid's stacks from M8 to M5 took two thirds of the M6 tracks
       across every M5 strap, and the bus flops sat beside the epoch macros,
       so that 577 bus wires jogged sideways over them. The top's global
       route overflowed 260 times and its routes shorted (run R03).
     - medium
     - M6 and M7 straps that each join only the next layer, one M6 pair
       along the channel's south edge, bus stages fenced under their pins,
       a strip of 20.736 um beside the epoch macros (sections 8.4 and 8.7).
     - the top's global route and routing at sign-off
     - passed (routing and LVS at sign-off, R08)
   * - L-3
     - A partition scan input that stitching moved from its scan port to a
       top flop counts as a difference between the netlist and the RTL in
       functional mode (run R03).
     - low
     - Each top chain is a partition chain followed by a top segment, and the
       partition takes its scan input straight from the port that the RTL
       connects (section 7.1).
     - the scan shift simulation on the final netlists, and equivalence at
       sign-off
     - passed (scan shift on the final netlists, R08)

3.2 Six Ways and the Partition Outline
--------------------------------------

The findings on the change to six ways are listed below, in the same form as
those of section 3.

.. list-table:: Findings on six ways and the partition outline
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - WF-1
     - The first synthesis gave 35,581 cells at four ways and 41,117 at six
       against the planned 106,000 (run R01), yet ``WAYS`` stayed at 4
       because no value came within 15%. The sizing rule sets ``WAYS``
       nearest the planned size first.
     - high
     - ``WAYS`` = 6, 52 macros, 1,536 entries a bank; the planned size is
       corrected to the count at six ways (sections 1.1 and 1.2).
     - the synthesis at six ways (run R07) and sign-off at six ways
     - passed (synthesis at six ways, R07; sign-off at six ways, R08)
   * - WF-2
     - The columns [way way path] [way way path] [path path] needed 119.3 um
       of height, so the partition outline followed them and started at
       41.9% (run R02).
     - high
     - Columns of three way macros fit the height of the 54% outline; the
       outline is 98.496 x 129.6 um at 53.9% (sections 8.3 and 9.1).
     - the floorplan check, and the die area goals at both levels
     - passed (floorplan check on the placed partition, 53.9% and 1:1.316, and
       both die goals, R08)
   * - WF-3
     - The floorplan check skipped utilization wherever the tallest column
       reached within one step of the top edge, so a 41.9% outline and a
       60.9% one both passed.
     - medium
     - A partition more than 3 points off 54% or 0.05 off 1:1.3 fails,
       unless its tallest column is taller than the 54% outline.
     - the floorplan check, seen to fail on a 43.0% outline and on a
       1:0.970 outline (run R07)
     - passed (seen to fail on both bad outlines, R07; passes on the design,
       R08)
   * - WF-4
     - The top's hold slack at the fast corner was +1.9 ps (run R06), which
       a rebuild on another machine can lose.
     - medium
     - Hold is repaired to 10 ps by the ECO on the extracted wires, after a
       setup repair with a 10 ps margin (section 9.10).
     - ``make signoff`` from a clean checkout, at least +5 ps in both modes
     - passed (clean checkout: hold +16.7 ps in the partition and +11.0 ps at
       the top, both modes at FF, R08)
   * - WF-5
     - Scaled to six ways, the top's drop of 13.0 mV (run R06) comes to
       about 13.7 mV, 1.96% of the 2.0% share, with M8 and M9 already as
       wide as the rules allow.
     - medium
     - The first drop analysis at six ways read 2.20% on VDD at a
       partition's pins, so the partition's M7 supply pins, already at the
       layer's widest strap, stand every 2.7 um in place of 5.4 um (section
       8.7).
     - the sign-off ir check of ``fqr_top``
     - passed after a fix (first read 2.20%; with the partition M7 pins every
       2.7 um, 1.70% on VDD and 1.79% on VSS, R08)
   * - WF-6
     - Peak power, partition pins and cell area of the plan were still
       those of four ways.
     - low
     - The figures are restated at six ways (sections 4.7, 9.1 and 9.7).
     - the specification's derived sizes
     - passed (sections 4.7, 9.1 and 9.7 restated)
   * - WF-7
     - The pending list held the macro power note, which is no miss, and
       continuous integration took about 45 minutes against the 20 aimed at.
     - low
     - The note moves to section 9.7. The two levels' function checks and
       the flow checks run side by side, and the top's early run stands on
       the placed partition's views.
     - the pending list and the time of a continuous integration run
     - passed (the pending list holds no row; continuous integration took
       5.4 minutes from a clean clone with an empty home folder, commit
       97164a5)
   * - WR-1
     - Rounding both sides of the outline up gave 100.224 x 129.6 um, which
       starts at 52.9%, where 98.496 um of width starts at 53.9%.
     - medium
     - The width is the outline step nearest the start utilization's area
       (section 9.1).
     - the floorplan check
     - passed (floorplan check, 53.9% start, R08)
   * - WR-2
     - With a 10 um channel the northern partitions' pins land 16 nm off
       the top's M4 and M6 tracks, and mirrored copies 6 nm off.
     - medium
     - None needed: the channel is 9.952 um, with the north row on the last
       port slot under it, and the M4 tracks start at 16 nm at both levels,
       so every copy's pins lie on the top's tracks (section 8.2).
     - the top's detailed route with no violation at the partition pins
     - passed (no router violation and no routing fault at the top, R08)
   * - WR-3
     - The channel's registers lie up to 100 um from the spine, fed only by
       the M1 and M2 rails of the channel's rows, and no budget counts
       their drop.
     - medium
     - The M6 pair along the channel's south edge and the spine's M5
       straps feed the channel's fences, and the top's drop analysis covers
       the registers there (section 8.7).
     - the sign-off ir check of ``fqr_top`` and the global route with no
       overflow in the channel
     - passed (sign-off ir of the top, 1.79% on VSS with the channel inside the
       analysis, R08)
   * - WR-4
     - A 5 x 5 checkerboard gives 13 bumps to one rail and 12 to the other,
       one per 5,754 um2 of the die on the weaker rail, not per 5,000.
     - low
     - The sign-off drop analysis takes the real bump list of each rail,
       which the flow writes from the grid (section 8.7).
     - the sign-off ir check of ``fqr_top`` on both rails
     - passed (sign-off ir on the 13 VDD and 12 VSS bumps, R08)

3.3 Layout Changes L-1 to L-3
-----------------------------

The review recomputed the boundary budgets of section 9.9, hold at the fast
corner with the added register, and the latency of 15 cycles, to which the
two-beat fallback of section 8.5 would add the last spare cycle. It worked
the reserved way slot, set interlock and path bypass in edges from the
grant. For the grid and the bus it counted the tracks that each new strap
pair takes in the spine (8.9% on M5, 6.5% on M6, 12.5% on M7), the bus
fence at 36.3% of its area and the local drop of the spine and channel
straps. For the scan order it worked the chain lengths, shift timing and
mode changes. L-3 passed every case. The two findings below are faults of
the specification's text, and the design passed the runs that they would
have misled. The review also named three margins to watch, none of them a
fault. The channel keeps three spare tracks in its worst case, 0.47 um
separate the first bus fence from the south-east partition's pin window,
and the M5 straps of the channel fences are fed from one end, with about
0.6% to 1.2% of local drop by hand, inside the 1.79% that the sign-off
analysis of run R08 gives for the whole top.

.. list-table:: Findings on the layout changes
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L-1.a
     - The cycle table put edge *r* = *a* + 4 on the partition's request
       register, which by the table's own rule loads at *a* + 5. Counted from
       that register, the way write of a maintenance operation at *r* + 6
       falls one edge after the slot that its grant reserved, on the way read
       of a later grant, so a testbench written from the table expects a
       collision that the design avoids.
     - medium
     - Edge *r* is the grant, the request register on the top's side at
       *a* + 4, and the partition's register loads at *r* + 1 (section 3.1).
       The RTL already worked this way.
     - ``+test=maintenance`` case DR-1
     - passed (text corrected; bench run test=maintenance on the RTL and the
       final netlists, R08 and R10)
   * - L-2.a
     - Section 8.7 said that no via stack crosses a signal layer, but the
       rails join the M5 straps through stacks with pads on M3 and M4. In
       the channel that blocks 37 to 74 of the 208 M4 tracks at every M5
       strap column, which the track budget did not count.
     - low
     - The stacks from the rails to M5 are stated, and the channel's M4
       figure is marked as an upper bound (sections 8.7 and 9.2).
     - the top's global route with no overflow in the channel
     - passed (global route without overflow and routing without fault at
       the top, R08)

3.4 Release 1.1: ECC Count Clear
--------------------------------

The review of the change also covered a clear and a read in both phases of
``ctl_clk``, saturated counts, a core reset alone, a write while the core
initializes, BIST, scan shift, and the timing and room of the new cells in
the spine, and found them sound.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E-1
     - A clear of ``ECC_COUNT`` is accepted and ``ctl_rst_n`` falls before
       it acts. Read as the plan stood, the control clock stops with the
       reset, and the control registers, which reset only at a clock edge,
       keep the clear and its response through the reset. After the release
       the port answers a write that the master had dropped, a write in the
       first cycle after the release takes that stale response, and a clear
       held as a level repeats at every edge of the reset, so events counted
       then are lost.
     - medium
     - The divider runs four ``clk`` edges into a control reset and the
       domain reset is held over two divided edges (release 1.0). The clear
       comes only from a ``ctl_clk`` register that this reset clears, gated
       by the domain reset, and each count acts on the first of the two
       ``clk`` edges that see it (Interface Specification, sections 2.2 and
       4.3).
     - ``+test=ctl_reset``, with ``ctl_rst_n`` first sampled low at edges
       *A* - 1, *A* + 1 and *A* + 2 of a waiting clear (*A* = *a* + 1,
       *a* - 1 and *a* - 2), then a clear and a read at the first edge after
       the release. From release 2.0 the bounds *A* = *a* and *A* = *a* + 2
       are run too (S-3).
     - passed (bench run test=ctl_reset on the patched RTL and the ECO's
       netlists, R10; with the bounds on the 2.0 RTL and netlists, R12)
   * - E-2
     - Software clears the uncorrectable count with a 16-bit store of 1 to
       byte address 0x0A. The port sees address 0x08, strobes 1100 and, from
       a bridge that copies the half-word, data 0x0001_0001. A clear that
       reads only data bits 0 and 16 clears both counts.
     - medium
     - A count is cleared only where its lane's strobe and its bit are both
       1, ``cfg_wstrb[0]`` with ``cfg_wdata[0]`` and ``cfg_wstrb[2]`` with
       ``cfg_wdata[16]``. The structure check's list of unread inputs
       narrows to strobes 1 and 3.
     - ``+test=ecc``, copied lanes with strobes 1100 and 0011 and each
       single strobe, and the structure check of the ECO's sign-off
     - passed (bench run test=ecc and structure check of ``fqr_top_eco1``,
       R10)

3.5 Release 2.0: Spare Cells
----------------------------

The review also worked the spares' area against their cell counts, the SLVT
share, the load on each tie cell, the cell-count bar (which reads the
synthesized netlist, without spares), placement density, drop and the strobe
lanes of the clear, and found them sound.

.. list-table:: Findings on release 2.0
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S-1
     - A reach of 15 um from every cell to a cluster needs a cluster pitch
       of 15 um. Over the partition's 7,090 um2 of rows that is about 32
       clusters of 2.25 um2, 6.1% of its cell area, against a bound of 3%.
       At the top 15 um needs about 52 clusters.
     - serious
     - The reach is 25 um and the area bound 1.5% to 4%. The cluster count
       follows from covering every free row site of the floorplan within
       the reach, with a floor set by the least area (Design Specification,
       section 12.3).
     - the spare report's reach and area at both levels, and the derivation
       in the Design Specification
     - passed (spare report, R12 at commit 7e42e72: worst reach 24.08 um
       and 24.00 um, shares 3.05% and 1.69%)
   * - S-2
     - The mix named a 2:1 multiplexer, and the library has none, so no
       cluster could be built complete and a report that measures the
       reach to a complete cluster fails at both levels.
     - serious
     - The mix is given by master, from the 1.1 patch and the level's
       netlists, and a multiplexer is an AO32 with one input tied high and
       an inverter of the cluster (Design Specification, section 12.2).
     - the spare report's count of each master per cluster
     - passed (spare report, every cluster complete at both levels, R12)
   * - S-3
     - Counted in ``clk`` edges, a control reset at *A* = *a* and at
       *A* = *a* + 2 falls in one ``ctl_clk`` phase, and release 1.1 ran
       neither bound, so the two phases of the divider's edges into the
       reset were not both covered.
     - minor
     - *A* and *a* are ``clk`` edges. The bench runs the reset's first low
       edge at every offset from *A* - 2 to *A* + 2, each in both phases of
       ``ctl_phase`` (Interface Specification, section 4.3).
     - ``+test=ctl_reset`` on the RTL and the final netlists
     - passed (sign-off bench and gatesim items of both levels, R12)
   * - S-3.a
     - At *A* = *a* the write response must be raised at *A* + 2. The
       domain reset, a ``clk`` register, was set at edge *a* + 2, which
       also raises ``ctl_clk``. In silicon the control registers sample its
       old value there, but in zero-delay simulation the divided clock
       rises after the register has changed, so the RTL dropped the
       response that the specification and the layout give.
     - medium
     - The domain reset that the control registers read now changes only
       at ``clk`` edges that do not raise ``ctl_clk``, which gives the same
       value at every divided edge. A copy that asserts at the first edge
       still gates the starts and clears into the core, so the clear rule
       of section 4.3 is unchanged (Design Specification, section 2.3).
     - ``+test=ctl_reset`` at *A* = *a*, which failed in both phases on the
       RTL before the fix
     - passed (sign-off bench and gatesim items of both levels, R12)

3.6 Release 2.1: Port Enable and Revision
-----------------------------------------

The review also worked a clear and a set of a port in both ``ctl_clk``
phases, BIST with a port off, a write while the core initializes, the
``REVISION`` decode, scan with used spare registers and the routes from
``control`` to the spine centre, and found them sound.

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M-1
     - The cone method of release 1.1 keeps the old cone and selects at the
       register's input. For ``ready``, whose next state is the enable AND
       the occupancy compare, that select follows the grant, the occupancy
       sum and the compare. A spare AO21x1 at the slow corner, with the wire
       to a cluster up to 25 um away, takes 50 to 70 ps, more than the top's
       worst setup margin on that cycle, and a metal-only change can neither
       size nor swap the gate.
     - serious
     - The point of change of a register is the deepest net of its own cone
       whose replacement gives the new next state. For each ready register
       that is the enable term at the first gate of its cone, which takes the
       AND of the enable and the port's bit (Design Specification, section
       13.2).
     - worst paths through each ready register, and the top's setup at
       sign-off of ``fqr_top_eco2``
     - passed (sign-off of ``fqr_top_eco2``, setup +43.2 ps; each ready
       register's slack within 1.9 ps of 2.0, R14)
   * - M-2
     - The plan sent the enables to the ingress fence at the west end of the
       central channel. The ready registers sit in the spine centre beside
       their FIFO state, and ``hdrN_ready`` already spends 352 ps of its
       455 ps on the channel wire, so a gate in the fence would add a round
       trip of about 186 um to each ready register's input.
     - medium
     - The gates and the enable registers come from the clusters of the
       spine centre, next to the ready registers (Design Specification,
       section 13.3).
     - the picture of the used spares and their wires, and the slack of
       each enable path in the record
     - passed (``fqr_top_eco2.png`` at 42287be; enable paths with 330 to 409 ps of
       setup slack at SS, R14)
   * - M-3
     - With ``PORT_ENABLE`` in the control domain, a control reset alone
       returns it to 0xF a few edges after it is sampled, and a port that
       software closed accepts headers for about 15 cycles until the first
       transfer after the reset, against the rule that a control reset
       leaves lookups undisturbed.
     - medium
     - ``PORT_ENABLE`` is four ``clk`` registers that the core reset sets to
       0xF, loaded by a one-cycle request from a ``ctl_clk`` register that
       the control reset clears (Interface Specification, section 4.4).
     - ``+test=port_enable_resets``, control reset alone with a port off in
       both phases, with an access in the first cycle after release
     - passed (sign-off bench and gatesim items of ``fqr_top_eco2``, R14)

3.7 Release 3.0: Port Enable in the RTL
---------------------------------------

The review also took up a point that it did not count as a fault: at the
specified offer the workload's rate follows the offer, so the capacity figure
is the one that measures the block, and both are now computed from the
period that a run applies (Design Specification, section 14.7).

.. list-table:: Findings on release 3.0
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B-1
     - The flat timing check failed only on negative slack, and the
       sign-off hold figure is the level's single worst path. The released
       2.1 layout reads +9.9 ps on ``txp_in_`` in shift mode at FF and
       passed every check, so a layout like it would miss the +10 ps bar on
       the pass-through inputs unseen.
     - medium
     - The flat timing check times each mode and corner in a session of its
       own, as sign-off does, and fails a ``txp_in_`` path under +10 ps of
       hold. The difference between the top's sign-off and flat timing lies
       in the register from which the budgets count, and is measured path by
       path (Design Specification, section 14.4).
     - ``make flat-timing``, both modes at SS and FF, on the 3.0 layout and
       on the released 2.1 layout, where it fails
     - passed (flat timing of the R15 clean run, ``txp_in_`` +15.1 ps at
       FF and +29.4 ps at SS in both modes; fails on the 2.1 layout, R15)
   * - B-2
     - The density rule of the spares was unmet and unchecked: the spare
       report measured reach, area and mix but no bin density, and in the
       2.0 layout clusters took bins to up to 66.8% after detailed
       placement.
     - medium
     - Clusters go to sites whose bins stay under 50% at the first
       placement, and a halo kept free until detailed placement leaves them
       room. The spare report gives each cluster's densest bin after
       detailed placement and fails over the placement density of 60%
       (Design Specification, section 14.3).
     - the spare report of both levels in the 3.0 clean run, and its run on
       the 2.0 layout, where it fails
     - passed (spare report of the R15 clean run, densest cluster bins
       58.5% and 57.4%; fails on the 2.0 layout, R15)
   * - B-3
     - ``REVISION[7:0]`` written as an RTL constant is folded into the read
       multiplexer of ``control``, so a metal-only release would need new
       logic beside the south spine only to report its revision.
     - medium
     - Each bit has its own kept pair of tie cells beside the read
       multiplexer and is wired to one of them (Design Specification,
       section 14.2).
     - ``make metal-revision`` on the final netlist and DEF, and the bench's
       read of ``REVISION`` = 0x0300 on the final netlist
     - passed (metal revision check and BIST run on the final netlist of
       the R15 clean run, pairs 0.16 to 0.70 um apart; fails on the 2.1
       netlist and on one bit rewired, R15)

3.8 Release 3.0.1: Hold and Area Recovery
-----------------------------------------

The review also took up four lesser points: the five hold buffers of
``txp_in_data[21]`` took 215 ps at SS from a path with about 234 ps of setup
slack, the first stage has 576 gated registers with ``stage_one_valid`` on the
free clock, scan paths into later registers lose hold and are counted in a
group of their own, and a failing run of the locked testbench would block the
release.

.. list-table:: Findings on release 3.0.1
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H-1
     - A hold-buffer target could not be met even with no buffer on the
       pass-through inputs. 3.0 had about 2,020 of them there, which leaves
       about 4,640 elsewhere, already over 2.0's whole count, and one buffer
       on each of the 577 paths put the area over its own bound.
     - serious
     - The targets are the top's setup, hold and placed cell area, and at
       most 1.25 cells a ``txp_in_`` path. The hold buffers are counted by
       path group beside 2.0 and 3.0, with the cause of each group that grew
       by more than 5% (Design Specification, section 15.6).
     - ``make hold-buffers`` on the final layouts of 2.0, 3.0 and the 3.0.1
       clean run, and the spare report's placed cell area
     - passed (R16 clean run: setup +63.0 ps, hold +10.2 ps and +11.4 ps,
       3,286.7 um2, 1.07 cells a ``txp_in_`` path, 3,596 hold buffers
       against 4,206 in 2.0; two groups over 5%, with their causes)
   * - H-2
     - The named cause did not match the record: on the 2.1 layout both
       corners in one session moved the flat ``txp_in_`` hold by 1.2 ps at
       most, against a flow error of about 25 ps, while every flow session
       read its constraints, and with them its reference register, before
       any parasitics, and the ECO and final stages read one SPEF for both
       corners.
     - serious
     - Each session reads parasitics, then the constraints, then the
       parasitics again, each corner's SPEF, with routed parasitics extracted
       as sign-off extracts them, and each repair stage and the final report
       log the reference register and mean at each corner beside sign-off's.
       Both corners stay in the repair sessions (Design Specification,
       section 15.2).
     - ``make port-reference`` and the table of the flow against sign-off on
       the 3.0 and 3.0.1 layouts, at the ECO stage and on the final layout
     - passed (3.0 flow 15.8 to 26.5 ps under sign-off on ``txp_in_`` on
       average; fixed flow within +0.8 to +0.9 ps on the 3.0.1 layout and
       3.7 ps at SS on the 3.0 final layout, R16)
   * - H-3
     - The stage's offset was to be chosen at FF against sign-off, while the
       bar is held in flat timing, which reads 2 to 15 ps lower, and the
       clock tree's early-branch and port-register rules would have moved a
       stage clocked ahead of the mean.
     - medium
     - The offset, 30 ps at SS, is derived from the flat reference at both
       corners and modes, within sign-off's 45.45 ps window with 15 ps to
       spare and after the mean's own move, on a stage of 16 gates with one
       clock driver that both rules leave alone. A path still under the bar
       is padded to 10 ps plus the flat difference reckoned at each corner
       (Design Specification, sections 15.3 and 15.4).
     - ``make flat-timing``, both modes at SS and FF, with the +10 ps bar on
       ``txp_in_``, and the stage's clock table of the 3.0.1 clean run
     - passed (flat ``txp_in_`` +13.6 ps at FF and +27.1 ps at SS in func,
       +14.3 and +27.1 ps in shift; stage 22.8 to 28.4 ps ahead at SS,
       enable +63.0 ps; fails at +6.9 ps with the fixed bars of 3.0, R16)
   * - H-4
     - Two all-layer bases would read the same ``REVISION``: 3.0 is handed
       off, a new layout of every layer still reads 0x0300, and the locked
       testbench fixes that value.
     - medium
     - The new layout is release 3.0.1 and the 3.0 hand-off is withdrawn, so
       only one base 3 goes to silicon, and its first metal-only change will
       be 3.1, reading 0x0301 (Integration Notes, section 12).
     - the testbench's read of ``REVISION`` on the final netlist, and the
       release table of the README and the integration notes
     - passed (bench ``REVISION`` read on the final netlists in the BIST
       run, sign-off gatesim items, and the release table, R16)

3.9 Release 3.0.2: The 1.2 GHz Grade
------------------------------------

The review took the plan of a second speed grade, with ``clk`` at 833 ps and
``ctl_clk`` at 1,666 ps, signed off on the same layout as the 1.1 GHz grade.
It worked the new limits' SRAM power, the reset bound, the control paths, the
release numbering and the rounding of the port shares through the plan.

.. list-table:: Findings on release 3.0.2
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G-1
     - The SRAMs' power estimates are at full access rate, which rises by
       909/833 at the faster clock, but the first 1.2 GHz limits kept the
       1.1 GHz figures. The drop check would have counted about 391 mW
       against a true peak near 400 mW, and passed a grid that the plan put
       at about 2.01% against the top's 2.0% share.
     - serious
     - The 1.2 GHz limits give 2.2, 1.75 and 3.85 mW, and the top's 1.2 GHz
       configuration takes each partition's power from the partition's own
       1.2 GHz run. The grid and the current at the top's worst node are
       designed for the 1.2 GHz peak, aiming at 1.9% (Design Specification,
       section 16.6).
     - the drop of ``fqr_top_1200`` and ``fqr_bank_1200`` at sign-off, with
       the voltages before and after in record R17
     - passed (R17 clean run: ``fqr_top_1200`` 1.778% VSS and 1.718% VDD at 400.0 mW, against 2.013% and 1.979% for the 3.0.1 layout; ``fqr_bank_1200`` 0.299%)
   * - G-2
     - The reset inputs were bounded at 909 ps, over the 833 ps that the
       1.2 GHz limits allow, and the plan's forecast of the loss on input
       paths did not hold for the control port, whose paths lose 84 ps, nor
       for internal ``ctl_clk`` paths, which lose 152 ps.
     - medium
     - The reset bound is one period of the grade, from the same variable as
       the clock. The gap table gives the control port, internal ``ctl_clk``
       paths and the paths between the two clocks as groups of their own.
       ``ctl_phase`` stays a ``clk`` output with the results' share (Design
       Specification, sections 16.2 and 16.3).
     - the sdc check of ``fqr_top_1200``, and the gap table of the 3.0.1
       layouts at 833 ps
     - passed (R17 clean run: sdc and the 833 ps reset bound of ``fqr_top_1200``; gap table of the 3.0.1 layouts, control port +347.4 ps, internal ``ctl_clk`` +134.7 ps)
   * - G-3
     - The draft let 3.0.2 supersede 3.0.1 without withdrawing it, so two
       bases would read 0x0300 and each have a "3.1", the case of H-4. It
       also let 3.0.2 replace 3.0.1 when the 1.2 GHz grade was missed, and the
       release table would claim passes that today's lock refuses, since the
       lock now holds files that older release commits lack.
     - medium
     - 3.0.2 is made only when all four configurations pass. 3.0.1 is then
       withdrawn for silicon as 3.0 was, and 3.1, reading 0x0301, belongs to
       3.0.2. If the grade is missed, 3.0.1 stays the base. The release table
       says that each older release passed against the lock as it stood then
       (Integration Notes, section 12).
     - the release table of the README and the integration notes, and the
       testbench's read of ``REVISION`` on the final netlist
     - passed (README release table and Integration Notes, section 12; ``REVISION`` read on the final netlists in the BIST run, R17)
   * - G-4
     - Shares written as whole percents fail one grade or the other by a
       fraction of a picosecond: 40% of 909 ps is 363.6 ps, under the 364 ps
       of the 1.1 GHz limits, and 818 of 1,818 ps is 44.994%, so the same
       fraction of 1,666 ps is 749.6 ps, under the 749.7 ps of the 1.2 GHz
       limits.
     - low
     - Each share is the larger of the 1.1 GHz figure over its period and the
       1.2 GHz limit's whole percent, rounded up: 40.045%, 50.056%, 45% and
       55.006% (Design Specification, section 16.2; Interface Specification,
       section 3.3).
     - the sdc check of all four configurations
     - passed (R17 clean run: the sdc check of all four configurations)

3.10 Release 3.0.3: Reset Edges, Scan and Capture
-------------------------------------------------

Release 3.0.2 was tested from its documents at the ports of ``fqr_top``, and
its constraints and flow were read. The four faults below needed changes to
the RTL, the constraints or the flow, and went into one new layout.

.. list-table:: Findings on release 3.0.2
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T-1
     - A ``CMD_OP`` written while BIST drains or runs completed with SLVERR
       but loaded ``CMD_OP`` and cleared ``CMD_RESULT``, and the core's
       refusal then set ``CMD_RESULT.done`` with found 0, against the rule
       that a refused write changes no register.
     - medium
     - ``write_command`` in ``control`` also needs BIST idle, so the port
       refuses the write as for op 0 or 3 and a core that is not ready.
     - the refused-command cases of the ``bist`` test of the testbench
     - passed (the cases fail on the RTL before the fix; R18 sign-off bench)
   * - T-2
     - ``hdrN_ready`` was loaded at edge *c* + 1 and was still high at
       *c* + 2, where the ingress logic takes its reset, so a header was
       taken and lost. The control port's readies, loaded one ``ctl_clk``
       edge ahead, took transfers at the edge at which the control
       registers reset, and these were never answered.
     - serious
     - A copy of the core reset's second retiming flop gates every
       ``hdrN_ready`` from *c* + 2. The control port's ready registers take
       a reset of their own one ``ctl_clk`` edge ahead of the other control
       registers (Interface Specification, section 2.2).
     - the held-header cases of the ``core_reset`` test and the held-transfer
       cases of the ``ctl_reset`` test
     - passed (both fail on the RTL before the fix; R18 sign-off bench)
   * - T-3
     - The scan replacement kept every flop under a synchronizer's name out
       of the chains, so the four retiming flops stayed plain and held both
       reset nets at 0 through shift and capture. The scan check failed
       only on a scan flop outside a chain.
     - medium
     - Flops stay plain by master (asynchronous clear only). The scan check
       fails on any other flop or latch that is not a scan flop in a chain.
     - the project's scan chain check
     - passed (fails on the 3.0.2 netlists; R18 own checks)
   * - T-4
     - No mode timed scan capture (``scan_en`` = 0, ``test_mode`` = 1),
       where ``ctl_clk`` is ``clk`` without the divider's advance, so hold
       between the two domains in that state was unchecked.
     - medium
     - Mode capture of the top at both grades, repaired for hold by the
       flow and signed off at SS and FF (Design Specification, section
       7.1).
     - sign-off of ``fqr_top`` and ``fqr_top_1200``, flat timing
     - passed (R18)

3.11 Release 3.0.4: Writes Taken in a Control Reset
---------------------------------------------------

Release 3.0.3 was tested from its documents at the ports of ``fqr_top``. The
fault below needed a change to the RTL and went into a new layout of the
top.

.. list-table:: Findings on release 3.0.3
   :header-rows: 1
   :widths: 6 32 7 28 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U-1
     - A write to ``PORT_ENABLE``, ``ECC_COUNT`` (clear), ``BIST_CTRL``,
       ``CMD_OP`` or ``MIGRATE`` whose handshake came at edge *a* + 2 to
       *a* + 4 of a control reset was taken, since the ready registers take
       their reset only at *a* + 3 or *a* + 4, while the early reset already
       masked the start or clear that it sends into the core. Fifteen of 25
       such writes were lost, seven of them answered with OKAY.
     - serious
     - The gate of the starts and clears is a copy of the domain reset,
       which rises one divided edge after the ready reset, so a write taken
       at the last handshake still reaches the core (Design Specification,
       section 2.3).
     - the write sweep of the ``ctl_reset`` test, five writes at each edge
       *a* to *a* + 4 in both phases of ``ctl_clk``
     - passed (15 of 25 cases fail on the RTL before the fix; R19 sign-off
       bench)

4 Status
========

A row stays planned until its test or run has passed on the current design.
It then reads passed with the run that covers it, and a row whose test fails
reads failing with its figure until the fix has passed. Figures that rest on
the typical-only SRAM views are marked as estimates. The figures of the
layout runs stand in the run table of the project.
