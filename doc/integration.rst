.. ============================================================================
.. integration.rst : notes for chip integration of the resolver
.. ============================================================================

==============================
Isopoda-FQR Integration Notes
==============================

1 Block
=======

``fqr_top`` is delivered as a hard block with four hardened ``fqr_bank``
partitions and 52 SRAM macros inside. It takes one clock, two asynchronous
resets and one supply pair, and it makes its control clock itself. Its outline
and pin placement are given in the Design Specification, sections 8.1 and 8.2,
and its ports and registers in the Interface Specification. These notes list
what the chip must provide around the block, the views that it receives, and
the limits that it must respect.

2 Clock
=======

``clk`` enters at the south edge on the centre line of the spine. Its period
in each mode is given in the Design Specification, section 2.1, and the clock
uncertainty that the block allows for jitter in section 2.2. The chip provides
no second clock, because ``ctl_clk`` is divided from ``clk`` inside.

From release 3.0.2 one layout is signed off at two speed grades: 1.1 GHz
(``clk`` at 909 ps) and 1.2 GHz (833 ps), with ``ctl_clk`` at half the rate
in both. The chip selects the grade by the clock that it provides, and nothing
in the block changes with it. The port budgets are the same shares of the
period at both grades (Interface Specification, section 3.3), and the
hand-off holds the constraints of each grade (section 9).

The port budgets of the Design Specification, section 2.5, are counted from
the mean clock arrival at the registers of the block, not from the ``clk``
pin. The chip times its paths to and from the block with the timing views of
section 9, which include the insertion delay from the pin to the registers.

3 Resets
========

``rst_n`` and ``ctl_rst_n`` are active low and may be asserted and released at
any time, without regard to ``clk``. Each reaches only a synchronizer inside
the block, so the chip adds no synchronizer. The wire from the reset source
of the chip to each pin must meet the maximum delay of the Design
Specification, section 2.5.

Both resets act at ``clk`` edges, and the logic behind them resets
synchronously. ``clk`` must therefore run while a reset is asserted and after
it is released. Either reset may be applied alone. A core reset leaves the
control port, ``ctl_clk`` and ``ctl_phase`` running, and commands complete with
SLVERR until the core is ready again. A control reset leaves the lookups
running. ``ctl_rst_n`` is the reset of the AXI4-Lite interface, and the master
and interconnect of the control port are reset with it. The edges at which
each reset acts are given in the Interface Specification, section 2.2.

After a core reset the chip waits for ``hdrN_ready`` or for
``STATUS.core_ready`` before it relies on the lookups. The release of an
asynchronous input is resolved by the synchronizer within one ``clk`` cycle,
so the chip does not count edges from the release that it drives. It follows
``hdrN_ready``, ``STATUS.core_ready`` and ``ctl_phase`` instead.

4 Control Port and ctl_phase
============================

The AXI4-Lite slave runs on ``ctl_clk``, which does not leave the block. The
master in the chip must therefore run in step with it. A chip register that
samples ``ctl_phase`` at each ``clk`` edge finds the ``ctl_clk`` edges by the
rule of the Interface Specification, section 2.1. The master can then use
them in one of two ways:

* A divider in the chip halves ``clk`` and is set to rise at the same edges as
  ``ctl_clk``. The master runs on the divided clock.
* The master runs on ``clk`` with a clock enable taken from the register. It
  changes its outputs only after ``ctl_clk`` edges and samples the outputs of
  the block only at them. The constraints of the chip then time the ``cfg_``
  paths as two-cycle paths of ``clk``.

In either case the constraints of the chip describe the ``cfg_`` ports
against a clock at half the rate of ``clk`` and in phase with ``ctl_clk``,
with the budgets of the Design Specification, section 2.5. ``ctl_phase`` is
held low while the control domain is in reset, so alignment starts only once
it toggles. The first transfer after a control reset is accepted at the edge
that the Interface Specification, section 2.2, gives. The divider restarts
from the release, so the chip aligns again after every control reset.

The write responses of ``CMD_OP`` and ``MIGRATE`` are withheld until the
action completes, and a migration may first wait for an earlier one to be
released (Interface Specification, section 6.2). The interconnect must not
time out on a withheld response. The other responses come within the time
that the Interface Specification, section 4.1, gives.

From release 1.1 a write to ``ECC_COUNT`` clears the counts that its strobes
and data name, and its response comes one ``ctl_clk`` cycle after the
handshake, once the clear has acted (Interface Specification, section 4.3).
A bridge that turns a 16-bit store into a 32-bit write must pass the store's
strobes on. A bridge that sets every strobe and copies a 16-bit store into
both halves makes a store of 1 to either half clear both counts. Software of release 1.0 that never writes ``ECC_COUNT``
sees no change.

5 Pass-Through Bus
==================

The payload bus of the transmit engine enters at ``txp_in_`` on the south edge
and leaves at ``txp_out_`` on the north edge, both within the spine. The
source should sit south of the block and the sink north of it, so that the
577 wires of each side stay straight. A beat appears at the output two cycles
after it enters, with no backpressure, and the bus passes beats through both
resets (Interface Specification, section 8).

The stages of the bus have no reset. The chip drives ``txp_in_valid`` to a
known level from power-up. Until then, and for two ``clk`` cycles after,
``txp_out_valid`` is unknown, and ``txp_out_data`` stays unknown until the
first valid beat has passed. A four-state simulation of the chip shows the
same.

6 Scan and Test
===============

Scan test follows the sequence below.

1. Hold ``rst_n`` and ``ctl_rst_n`` high from before the test starts, so that
   the synchronizer flops, which stay out of the chains, hold their released
   value through the patterns.
2. Set ``test_mode`` = 1 and ``scan_en`` = 1, and run ``clk`` at no more than
   100 MHz. ``ctl_clk`` is then ``clk`` itself.
3. Shift the 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each
   chain is one partition chain followed by a top segment (Design
   Specification, section 7.1).
4. Capture with ``scan_en`` = 0 while ``test_mode`` stays 1. This state is
   the top's mode capture, constrained at the shift clock and signed off at
   SS and FF.
5. To leave test, set ``test_mode`` = 0 and ``scan_en`` = 0, apply and release
   both resets, and wait for ``STATUS.core_ready``.

The retiming flops that follow each synchronizer are scan flops, so in capture
the synchronous resets of each domain follow the scan data.

Memory BIST runs in func mode at speed and is started through the control port
by a write to ``BIST_CTRL``. The block drains its traffic first, and the
results stand in ``BIST_STATUS0`` and ``BIST_STATUS1`` (Interface
Specification, section 7).

7 Power and Bumps
=================

The block has one supply pair, VDD and VSS, and no power domains. Its grid is
fed from bumps on a 50 um pitch over the whole outline, as the Design
Specification, section 8.7, lays out. The package must provide all bump
sites. The IR drop budget of the block, in the Design Specification, section
9.8, counts from the bumps, so the drop of the package and of the chip comes on
top of it.

The block uses M1 to M9 inside its outline, with M8 and M9 for its grid.
The chip routes no signal over the block. The peak power estimate is given in
the Design Specification, section 9.7.

8 Constraints by Mode
=====================

The constraints stand in ``constraints/``, one set for each level, arranged by
clock and interface. Each exception in them carries its written reason. The
two modes are defined in the Design Specification, section 2.4, and are
constrained as below.

.. table:: Constraints by mode

   ======== ============================ ======================================= ======================================
   Mode     Case analysis                Clocks                                  Port budgets
   ======== ============================ ======================================= ======================================
   func     ``scan_en`` = 0,             ``clk``, and ``ctl_clk`` generated at   func rows of the Design
            ``test_mode`` = 0            the output of ``clock_mux``             Specification, section 2.5
   shift    ``scan_en`` = 1,             ``clk``, which ``clock_mux`` passes     shift row of the Design
            ``test_mode`` = 1            as ``ctl_clk``                          Specification, section 2.5
   ======== ============================ ======================================= ======================================

Each file serves both speed grades. It reads the period of ``clk`` in ps from
the variable ``CLK_PERIOD_PS`` (909 or 833), and derives the clock, the reset
bound and every port budget from it, as shares of the period (Design
Specification, section 16.2). Both modes use the uncertainty and derates of
the Design Specification, section 2.2. ``clk`` and ``ctl_clk`` are timed together, since they are
synchronous, and no path between them is false. The reset inputs carry a
maximum delay and no hold check, because they are asynchronous. The partition
has a separate constraint set, whose port budgets are the shares of the
Design Specification, section 9.9.

9 Hand-off Views
================

The views that chip integration receives are listed below. ``make handoff``
builds them from the signed-off databases of both levels into one folder a
level, ``build/handoff/fqr_bank/`` and ``build/handoff/fqr_top/``, and none of
them is committed. The views of release 3.0 come from the 3.0 databases of
both levels, spare tables included. Those of release 2.1, the top from the
metal-only ECO with its table of used spares, were built by ``make handoff``
at commit 2a6da6f (record R14), those of release 2.0 at f8f6a6e, and those of release 1.0
and 1.1 at a70009b and b5d7800.

.. table:: Hand-off views

   ============== =========================== ====================================================== ==========
   View           Levels                      Content                                                Status
   ============== =========================== ====================================================== ==========
   GDS            ``fqr_bank``, ``fqr_top``   routed layout, the top with the partitions merged      built
   LEF            ``fqr_bank``, ``fqr_top``   abstract with pins, obstructions and supply pins       built
   Liberty        ``fqr_bank``, ``fqr_top``   timing views at the SS, TT and FF corners              built
   Netlist        ``fqr_bank``, ``fqr_top``   final Verilog netlist with scan, without taps and fill built
   Netlist, full  ``fqr_bank``, ``fqr_top``   the same with taps, fill and decaps                    built
   SPEF           ``fqr_bank``, ``fqr_top``   parasitics of the one extraction corner                built
   SDC            ``fqr_bank``, ``fqr_top``   constraints of the modes func and shift at each grade  built
   Spare table    ``fqr_bank``, ``fqr_top``   instance, master, cluster, location and orientation    built
                                              of every spare cell (release 2.0)
   ============== =========================== ====================================================== ==========

The kit has one set of extraction rules, so each level is extracted once and
its SPEF serves all three corners. In the top's SPEF the partitions are
blocks: a flat reading takes the partition's SPEF under each instance. The SDC
of each mode and grade is the one that sign-off read, from ``constraints/``,
written out on the final database: ``LEVEL_func_1100.sdc`` and
``LEVEL_shift_1100.sdc`` for 1.1 GHz, ``LEVEL_func_1200.sdc`` and
``LEVEL_shift_1200.sdc`` for 1.2 GHz, and for the top also
``fqr_top_capture_1100.sdc`` and ``fqr_top_capture_1200.sdc``, which differ
only in the reset bound. The LEF, Liberty, netlist and SPEF
views serve both grades. Each port budget then names the register nearest
the mean arrival of the routed clock tree, so the file reads without the
sign-off command's SDC procedures. The driving cells stay in it, as sign-off had
them.

Each folder holds a table, ``views.rst``, that gives each file's size and
SHA-256, what it holds and which make target and script made it, with the
commit of the checkout and the sign-off run of each grade, whose verdict must
be PASS and whose recorded hashes of the final DEF and GDS must match the
build.
``make handoff`` writes the table only after every view has been read back
once by the tool that consumes it (``make handoff-check``):

* The top's own flow code reads the partition's LEF and its three Liberty
  files from the hand-off folder and links the top's netlist: all four
  ``fqr_bank`` instances, every connected pin in the LEF and in each
  Liberty view, and arcs through ``rsp_valid`` at each corner.
* The timer reads each level's netlist, SPEF and SDC of each mode and grade,
  the top flat with the partition's, and reports setup at SS and hold at FF
  for the level and for each port group. A line of an SDC that names nothing, or an
  unconstrained endpoint, fails it.
* KLayout reads each GDS, which must have one top cell named after the level,
  the die of the final DEF as its outline, and at the top four placements of
  ``fqr_bank``.
* The FF view of each level must be faster than the SS view in every
  clock-to-output arc.
* The project's spare report reads each spare table in place of the record
  of the layout stage, against the level's final DEF, and must find every
  spare where the table puts it, with its inputs tied and its output open.
  The top's is read in the mode for a changed level with the table of used
  spares, which must name every spare whose pins left their ties.

.. table:: Read-back of the release 2.1 hand-off views, worst slack in ps

   ============ ====== ============ =========== ============================ ========================
   Level        Mode   Setup at SS  Hold at FF  Tightest port group, setup   Tightest port group, hold
   ============ ====== ============ =========== ============================ ========================
   ``fqr_bank`` func   +60.0        +16.4       ``rst_n`` +64.1              ``bist_*`` +23.2
   ``fqr_bank`` shift  +6,610.1     +16.4       ``rst_n`` +6,610.1           ``bist_*`` +23.2
   ``fqr_top``  func   +40.9        +10.2       ``txp_in_*`` +48.3           ``txp_in_*`` +11.0
   ``fqr_top``  shift  +883.0       +7.8        ``cfg_*`` inputs +6,176.2    ``txp_in_*`` +7.8
   ============ ====== ============ =========== ============================ ========================

The figures are those of ``make handoff`` at commit 2a6da6f, on the
databases of the clean run of record R14 after its release runs, which it
read in 55 seconds (runs/R14_handoff_readback.txt). The partition's figures
are those of release 2.0. The top's in mode func equal 2.0's within 0.1 ps;
in mode shift its hold on ``txp_in_data`` reads 7.8 ps where 2.0 read 11.6
ps, on unchanged cells and wires, since the shift SDC's input budgets now
count from another register at the tree's mean arrival (section 10). The
read-back times each level from the flow's own extraction, and sign-off
extracts again with via resistances of its own, so the figures differ from
the sign-off runs' by up to 10 ps: sign-off reads setup +68.6 ps and hold
+16.1 ps in the partition and +43.2 ps and +8.4 ps at the 2.1 top. The top's
shift-mode setup of +883.0 ps is that of the two reset inputs, which the
constraints time by a maximum delay alone and which the port groups' columns
leave out. The top's tightest hold, in both modes, is the pass-through bus's
input ``txp_in_data`` into the first stage's registers, which has no hold
buffer (section 11). The port budgets that each group uses are given in the
Design Specification, section 9.11.

``make abstract-bank`` writes the LEF view of the placed partition and its
Liberty views into ``build/fqr_bank/abstract/``, and the top is planned with
them. ``make signoff`` rebuilds both levels from a clean checkout to GDS.

The Liberty view of each corner is written in a separate session, from a
constraint set without driving cells. With several corners loaded, or with a
driving cell on the clock port, the clock-to-output times of a view come out
wrong and can hide hold violations at the chip. The top's constraints drive
every input, so its views are written from a copy without those lines. The
macros have typical timing views only, so each arc through them in the views
of the block is an estimate.

10 Spare Cells and Metal-Only Changes
=====================================

Each level holds clusters of spare cells for a later fix made in metal and
via layers only: 19 clusters in each partition and 27
at the top in release 3.0.1, each of 16 cells of 12 masters with a high and a
low tie cell of its own (Design Specification, sections 12 and 14.3). The
spare table of each level lists every spare, named ``spare_`` with its
cluster and master, with its lower-left corner in micrometres and its DEF
orientation. Every input of a spare is on its cluster's tie net and every
output is open, and the spares are FIXED in the layout. Every cell of the
function lies within 25 um of a cluster, and no cluster's placement bin was
fuller than the placement density of 60% after detailed placement.

A metal-only change picks the spares nearest the logic that it changes, so
that each new wire stays short. It moves each chosen spare's inputs from the
tie nets to the function's nets, connects its open output, and routes only
the changed nets again, with the cells, the base layers
and every other net left as they are. A register takes its clock from a leaf
net of the clock tree near it and joins the scan chain of the register whose
leaf it takes, behind it, so that the scan stays full; the chains of such a
release are one bit longer for each register used. An AND or OR gate is made from an
AND-OR or OR-AND gate with one input left on a tie, and a 2:1 multiplexer
from the AO32 with its third AND input on the high tie and the cluster's
inverter on the select. The spares that a change uses leave the spare table,
which the chip team keeps with the change, and the change is signed off
with the base layers frozen, as release 2.1 was (Design Specification,
section 13). Spares that stay tied add leakage only.

A metal-only release also changes ``REVISION[7:0]``. Each of its bits comes
from one cell of a pair of tie cells beside ``control``'s read multiplexer,
``u_control.u_metal_revision.g_bit[N].u_high`` and ``.u_low``, and the
change moves that one wire to the other cell of the pair. Release 3.0.1 reads
0x0300, every bit on its low cell.

The spares of release 3.0.1 are listed below by master, from the spare report
of the clean run of record R16, the same as in 3.0.

.. table:: Spares of release 3.0.1, each partition and the top

   ==================== ========== =========
   Master               fqr_bank   fqr_top
   ==================== ========== =========
   INVx1                        38        54
   NAND2x1                      38        54
   NOR2x1                       38        54
   AO21x1                       19        27
   AOI21x1                      19        27
   OA21x2                       19        27
   OAI21x1                      19        27
   AO32x1                       19        27
   XOR2x2                       19        27
   BUFx2                        19        27
   BUFx4                        19        27
   SDFHx1                       38        54
   TIEHIx1                      19        27
   TIELOx1                      19        27
   all                         342       486
   ==================== ========== =========

11 Known Limitations
====================

The block has the limitations below.

* Only writes to ``ECC_COUNT`` read ``cfg_wstrb`` (release 1.1), and every
  other write writes the whole register (Interface Specification, sections
  4.1 and 4.3). Writes to registers other than ``ECC_COUNT`` must write whole
  registers. ``cfg_awprot`` and ``cfg_arprot`` are not provided.
* The specified rate holds for uniformly hashed keys. Keys that concentrate on
  one bank are served at the capacity of that bank less its maintenance
  share. The rate with a scrub job running rests on the workload run
  (Design Specification, section 9.4).
* A control reset while a ``CMD_OP`` or ``MIGRATE`` response is withheld drops
  the response, and the command still completes in the core. ``CMD_RESULT``
  returns to its reset value, so software repeats the command. A repeated
  insert or delete leaves the table as a single one would, and a migration
  is repeated as the Interface Specification, section 6.2, gives.
* ``WAYS`` is 6 in this build and reads back in ``ID[7:0]``.
* The top's inputs ``txp_in_`` are held to +10 ps of hold over their
  minimum input delay of 0 ps from the mean clock arrival at the registers,
  at SS and FF in both modes, by the project's flat timing check (Design
  Specification, sections 14.4 and 15.4); the chip must not launch these
  inputs earlier than that budget.

Where requests meet on one address or resource, the Interface Specification
leaves the order free in the cases below. The chip and its software must
accept either outcome.

.. table:: Cases with a free order

   ====================================================================== ============================================ ==========
   Case                                                                   Allowed outcomes                             Interface
                                                                                                                       section
   ====================================================================== ============================================ ==========
   Headers of one key on different ports within one latency window        path record updated in bank order            5.1
   Header accepted before a command's response, whose key it changes      table before or after the command            6.1
   Result that leaves before a ``MIGRATE`` response                       old or new epoch of the context              6.2
   Header whose entry a running scrub job removes                         hit or miss until ``STATUS.scrub_busy`` = 0  6.3
   Read of ``ECC_COUNT`` accepted at edge *A* or *A* + 2 of a clear (1.1) counts from before or after the clear        4.3
   ====================================================================== ============================================ ==========

12 Status
=========

Release 3.0.4 is released in record R19, at commit 57a20d0, at both grades: the top laid out
again so that every write that the control port takes during a control reset
is carried out (Design Specification, section 18), the partition as in 3.0.3.
It replaces the 3.0.3 hand-off, which is withdrawn for silicon as 3.0.2 was,
so that one base 3 goes to silicon: 3.0 to 3.0.4 all read ``REVISION`` =
0x0300 (base 3, metal revision 0), and the first metal-only change of 3.0.4
will be release 3.1, reading 0x0301. Release 3.0.3 stays buildable at commit
f65497d.

The boundary of 3.0.4 is that of releases 3.0.3 to 2.0: ports, pins,
outline, supply pins and the port budgets are unchanged. A write that the
control port takes up to edge *a* + 4 of a control reset now acts in the
core, and the first ``CMD_OP`` response after a control reset is bounded at
*A* + 41 (Interface Specification, sections 2.2, 4.3, 4.4 and 6.1). The
pass-through's first stage is clocked within the 41.65 ps that sign-off
allows at ports at 833 ps (port skew 29.8 ps), which the chip need not know
beyond the budgets of section 8.

Release 3.0.3 was released in record R18, at commit f65497d, release
3.0.2 in record R17, at commit d4ba435, release
3.0.1 in record R16, at commit c76b908, release 3.0 in
record R15, 2.1 in record R14, 2.0 in records R12 and R13, 1.1 in records R10
and R11, and 1.0 in records R08 and R09. The sizes, budgets and power figures
that these notes refer to are those of the Design Specification, which gives
the measured figures with the run that made each, and the run table of the
project holds every run's figures.
