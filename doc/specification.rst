.. ============================================================================
.. specification.rst : design specification of the resolver
.. ============================================================================

==================================
Isopoda-FQR Design Specification
==================================

1 Design
========

Isopoda-FQR resolves each received RDMA header of a multipath NIC to the
physical queue-pair context that owns its network path. The NIC sprays the
packets of one connection over many paths, and the receive side maps each
header back to one context through this block.

Four ingress ports each present one parsed header descriptor over
valid/ready. The top hashes the 42-bit key {flow label, path entropy, source
path ID} and sends the request through a 4x4 request crossbar to one of four
hash banks. A bank finds the key in a set-associative table, returns a 12-bit
context index, and read-modify-writes the path record that tracks the
expected PSN of that path. A response crossbar carries the result back to its
port, where the path epoch is checked against the per-context epoch table.
Results leave on four result ports in the order in which their headers were
accepted.

Software manages the tables through a 32-bit AXI4-Lite port on a control clock
of half the core rate. A live migration retires all paths of a context with
one epoch write, and a scrub engine then deletes the stale entries. The
576-bit payload bus of the transmit engine passes through the block with two
cycles of latency. The block is designed for 1.1 GHz and is taken to a routed
GDS in ASAP7.

What is seen at the ports and registers is defined in the Interface
Specification. This document specifies the implementation behind it.
Release 1.1 adds a clear of the error counts by a register write, made as an
ECO on the routed release 1.0 top (section 11).

1.1 Levels and Instances
------------------------

The design has two levels, and the names below are used by the constraints,
the sign-off limits and the layout scripts. The table gives the cell counts
of the first synthesis at six ways (record R07) and of the signed-off
layouts (record R08), where the sign-off command counts cells with buffers
and ties aside.

.. table:: Levels

   =========== ============ ================================== ============ ============
   Level       Module       Instances                          Synthesized  Signed-off
                                                                            cells
   =========== ============ ================================== ============ ============
   Top         ``fqr_top``  1                                  16,413 of    16,331 of
                                                               its own      its own
   Partition   ``fqr_bank`` ``u_bank0`` (NW), ``u_bank1``      6,375 each   6,358 each
                            (NE), ``u_bank2`` (SW),
                            ``u_bank3`` (SE)
   =========== ============ ================================== ============ ============

The design holds 41,913 synthesized cells, 41,763 cells at sign-off, 57,642
placed cells with the buffers and the clock trees (taps and fill aside), and
52 SRAM macros. These measured counts replace the planned 106,000 cells and
36 macros, which were estimates at four ways with 22,000 cells per partition
and 18,000 in the top. ``fqr_bank`` is hardened once and placed
four times, mirrored so that its port edge faces the central spine.

1.2 Sizing Parameter
--------------------

``WAYS`` sets the number of ways per bank. It may take the values 3 to 6 and
is set at 6. Each way adds one way macro and one path macro to each bank,
so the design holds 8 x ``WAYS`` + 4 macros. Capacity follows ``WAYS``, and
the lookup rate does not. The table below gives the size at each value.

.. table:: Size by WAYS

   ======== ======== ================== ===============
   WAYS     Macros   Entries per bank   Entries in all
   ======== ======== ================== ===============
   3        28       768                3,072
   4        36       1,024              4,096
   5        44       1,280              5,120
   6        52       1,536              6,144
   ======== ======== ================== ===============

The cells are counted at the first full synthesis, and ``WAYS`` is then set,
within its range, to the value whose count comes nearest the planned size.
Where the design is still off the planned size, the planned size in this
document is corrected to the measured count, and no logic is added or
removed to reach it. ``WAYS`` is the default parameter of both ``fqr_top``
and ``fqr_bank`` and is changed in both at once, because the hardened
partition is placed without a parameter override.

The first full synthesis (run R01) gave the partition counts below, with the
top's own 15,617 cells at four ways added for the design total.

.. table:: Synthesized cells by WAYS, run R01

   ======== ================ ==================== ===============
   WAYS     ``fqr_bank``     Design total         vs 106,000
   ======== ================ ==================== ===============
   3        4,318            32,889               -69%
   4        4,991            35,581               -66%
   5        5,646            38,201               -64%
   6        6,375            41,117               -61%
   ======== ================ ==================== ===============

Six ways come nearest the planned 106,000 cells, so ``WAYS`` is 6, with 52
macros (24 way, 24 path and 4 epoch) and 1,536 entries and path records in
each bank. The planned size is then corrected to the counts of section 1.1.
The top's own count at six ways (16,413) is above the 15,617 of R01 because
its BIST map and status registers follow ``WAYS``.


2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has one clock input, and the control clock is made inside the top.
Both clocks are listed below.

.. table:: Clocks

   =========== ============================================ ========== ========== ==================================
   Clock       Source                                       func       shift,     Domain
                                                                       capture
   =========== ============================================ ========== ========== ==================================
   ``clk``     port ``clk``                                 909 ps     10 ns      everything but the control port
   ``ctl_clk`` ``clk`` divided by two in ``clock_divider``, 1,818 ps   10 ns      AXI4-Lite slave and the control
               through ``clock_mux``                                              registers, in the top only
   =========== ============================================ ========== ========== ==================================

The periods are those of the 1.1 GHz grade. From release 3.0.2 the same
layout also serves a 1.2 GHz grade, with ``clk`` at 833 ps and ``ctl_clk`` at
1,666 ps (section 16).

``ctl_clk`` is a generated clock of ``clk``, defined at the output of
``clock_mux``. Transfers between the two domains are therefore synchronous and
timed, and no synchronizer stands between them. The divider is a register
that toggles at each ``clk`` edge, and each rising edge of ``ctl_clk``
follows a rising edge of ``clk``. In shift and capture mode ``test_mode``
selects ``clk`` in ``clock_mux``.

``ctl_phase`` gives the phase of the divided clock at the boundary, so that
the chip can align its control clock. It is a ``ctl_clk`` register with
the behaviour given in the Interface Specification, section 2.1. It is not
part of the ``cfg_`` port. It is timed against ``clk`` with the 455 ps output
budget of section 2.5, because under the ``cfg_`` budget (818 ps on the
1,818 ps clock) it could arrive after the ``clk`` edge that must sample it.

2.2 Timing Targets
------------------

Timing is closed at the conditions below.

.. table:: Timing conditions

   ======================== ==================================================
   Item                     Value
   ======================== ==================================================
   Setup corner             SS, 0.63 V, 100 C
   Hold corners             SS and FF
   On-chip variation        5% derate, early and late, on cells and nets
   Macro arcs               10% derate, since the macro views are typical only
   Clock uncertainty        27 ps for setup, 8 ps for hold
   ======================== ==================================================

2.3 Resets
----------

Two resets enter as active-low asynchronous inputs, ``rst_n`` for the core
domain and ``ctl_rst_n`` for the control domain. Each passes through a
``reset_sync`` wrapper, and both wrappers are clocked by ``clk``. A wrapper
holds two flops with asynchronous clear, which form the synchronizer and are
the only cells that the raw input reaches. Two plain ``clk`` flops follow
them. The second drives all synchronous resets of its domain, and in the
control domain it also drives the divider. Assertion therefore acts on a
``clk`` edge just as release does, and no flop beside running logic sees an
asynchronous reset. If the input is first sampled high at edge *k*, the
retimed reset falls just after edge *k* + 3. In the core wrapper a third
plain flop repeats the second, and each ``hdrN_ready`` is the port's ready
register gated by that copy. The ready register loads one edge ahead of a
handshake, so without the gate a header could be taken at the edge at which
the header register and the FIFO take the reset. The edges at which each
reset acts at the ports are given in the Interface Specification, section
2.2.

A reset of one domain alone leaves the other domain running. The table below
lists what each reset holds.

.. table:: Reset domains

   ============== ============================================= =============================================
   Reset          Holds in reset                                Keeps running
   ============== ============================================= =============================================
   ``rst_n``      ingress, crossbars, banks, epoch copies,      ``clock_divider``, ``ctl_clk``, ``control``,
                  migration, scrub, BIST, error counters        ``passthrough``
   ``ctl_rst_n``  ``clock_divider``, ``control``                lookups, commands already in the core,
                                                                migration, scrub, BIST, ``passthrough``
   ============== ============================================= =============================================

The partitions receive the core reset from a top register as a synchronous
``rst_n``. After the core reset releases, each bank clears its tables in 256
cycles and the top clears the four epoch copies, and only then do the
``hdrN_ready`` outputs rise. While the core is in reset or initializing, a
control command that needs the core completes with SLVERR and no effect. The
divider is outside the core domain, so ``ctl_clk`` keeps running through a
core reset. The two ``passthrough`` stages have no reset and pass beats
through either reset.

The control flops use a synchronous reset, which needs ``ctl_clk`` edges,
and the divider stops ``ctl_clk`` during a control reset. The divider
therefore runs on for six ``clk`` edges after the retimed control reset
reaches it, so that every control flop is cleared by a divided edge before
the clock stops. For this the control reset must be held low for at least
eight ``clk`` cycles. The AXI ready and valid outputs and ``ctl_phase`` come
straight from ``ctl_clk`` registers, which those edges clear, so no ``clk``
register gates them.

Two ``clk`` registers of ``clock_divider`` reset the control flops.
``ready_reset`` resets the AXI ready registers and is set at the first
``clk`` edge that sees the reset and does not raise ``ctl_clk``.
``domain_reset`` resets every other control flop and is set at the next such
edge, one divided edge later. The ready registers load one divided edge
ahead of a handshake, so no handshake comes at a divided edge at which the
other control flops take the reset. Both registers change, on assertion as
on release, only at ``clk`` edges that do not raise ``ctl_clk``, so they
never race the control flops. A reset seen at an edge that raises
``ctl_clk`` therefore reaches them one edge later, and the control flops see
at every divided edge the value that they would see in silicon of a register
set at once. At release the divider starts at once, and both registers stay
high until just after edge *k* + 7, so that the control flops are held in
reset at the ``ctl_clk`` edges *k* + 4 and *k* + 6. A third register,
``domain_reset_copy``, is set and released with ``domain_reset`` and gates
the starts and clears that the control domain sends into the core, so that
a power-up value of their registers never reaches a core released earlier.
It cannot rise sooner, since the ready registers still take a write at the
divided edge before the other control flops reset, and that write's start
reaches the core at the next ``clk`` edge.
Up to release 1.1 one register did both, and in zero-delay simulation the
control flops saw its assertion one divided edge earlier than the layout
does (release 2.0, design review S-3.a). The edges of the control reset at
the ports are given in the Interface Specification, section 2.2.

Both resets are applied when the tester leaves shift mode for functional
operation.

2.4 Modes
---------

The block has two modes, and the constraint sets carry the same names. The
clock periods of each mode are given in section 2.1.

.. table:: Modes

   ======== =========== ============= =======================================
   Mode     ``scan_en`` ``test_mode`` Use
   ======== =========== ============= =======================================
   func     0           0             operation and memory BIST
   shift    1           1             scan shift through the 16 chains
   capture  0           1             scan capture at the shift clock, top only
   ======== =========== ============= =======================================

2.5 Port Budgets
----------------

Each port group carries one budget. An input budget is the latest arrival of
the input after the clock edge, and an output budget is the time that the
chip needs after the output. Both are counted from the mean clock arrival at
the block's registers, and the earliest arrival is 0. Each port is driven by
a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The budgets are listed below.

.. table:: Port budgets

   ================================ =========== ======== ======== ======== ==============================
   Ports                            Clock       Mode     In       Out      Note
   ================================ =========== ======== ======== ======== ==============================
   ``hdrN_`` inputs                 ``clk``     func     364 ps            registered at the west pins
   ``hdrN_ready``                   ``clk``     func              455 ps   register gated by reset copy
   ``resN_``                        ``clk``     func              455 ps   result register at the pins
   ``cfg_``                         ``ctl_clk`` func     818 ps   818 ps   AXI4-Lite slave
   ``ctl_phase``                    ``clk``     func              455 ps   ``ctl_clk`` register
   ``txp_in_``, ``txp_out_``        ``clk``     func     500 ps   500 ps   pass-through stages
   other ports                      ``clk``     func     364 ps   455 ps
   other ports                      ``clk``     shift    3 ns     3 ns
   all but resets                   ``clk``     capture  3 ns     3 ns     top only
   ``rst_n``, ``ctl_rst_n``         none        all      909 ps            maximum delay, no hold check
   ================================ =========== ======== ======== ======== ==============================

These are the budgets of the 1.1 GHz grade. The constraints write each as a
share of its clock's period, which gives the 1.2 GHz grade's budgets from the
same file (section 16.2).

``scan_en`` and ``test_mode`` are held constant in each mode by case analysis.
The reset inputs are asynchronous and reach only their synchronizers. Their
maximum delay of 909 ps keeps the path from the pin to the synchronizer within
one cycle, so that the edges given in the Interface Specification, section
2.2, count from the pin. A hold check has no meaning on an asynchronous
input.


3 Lookup Pipeline
=================

3.1 Cycle Table
---------------

A header accepted at edge *a* gives ``resN_valid`` at edge *a* + 15 when no
other request contends, against the limit of 16 cycles. The testbench
measures the same 15 cycles (bench run test=latency). Cycle *n* is the
interval between edge *a* + *n* - 1 and edge *a* + *n*, and the register of
each cycle is loaded at the edge that ends it. The cycles are listed below.

.. table:: Lookup pipeline

   ======= ================== ==========================================================================
   Cycle   Unit               Work
   ======= ================== ==========================================================================
   1       ``ingress``        header register at the west pins, written into the 4-entry FIFO of the port
                              in the spine, which is bypassed when empty
   2       ``ingress``        CRC-10 hash of the FIFO head, registered as bank = hash[9:8] and
                              set = hash[7:0]
   3       ``request_xbar``   round-robin per bank among the four ports and maintenance, with the
                              rules of section 4.6
   4       ``request_xbar``   request register at the top's side of the partition edge (edge *r* =
                              *a* + 4, the grant)
   5       ``fqr_bank``       request register at the partition pins, loaded at *r* + 1
   6       ``bank_lookup``    way macro address and enable for all ways, sampled at *r* + 2
   7       ``bank_lookup``    218 ps way access and SEC-DED syndrome
   8       ``bank_lookup``    correction, 42-bit key compare per way, hit way
   9       ``bank_path``      path macro read of all ways at set[7:1], address sampled at *r* + 4,
                              data registered at *r* + 5
   10      ``bank_path``      forwarding mux, window compare and PSN increment, record and mask into
                              the macro at *r* + 6, way write of a maintenance operation at *r* + 6,
                              response register
   11      ``fqr_bank``       response register at the partition pins
   12      ``response_xbar``  register loaded from the partition pins, route by tag, epoch address
   13      ``epoch_check``    epoch macro read from the copy of the port
   14      ``epoch_check``    4-bit select by ctx[5:0], compare with the path epoch and the
                              pending-migration register
   15      ``epoch_check``    result register at the east pins
   ======= ================== ==========================================================================

A partition delivers its response a fixed 6 edges after its request register
is loaded, for all operations.

3.2 Order of Results
--------------------

A port issues at most one request per cycle, its FIFO drains in order, and the
latency after the grant is the same through all banks. The results of one
port therefore arrive in grant order and never collide in the response
crossbar, which needs no arbitration. Each port drains its FIFO at up to one
request per cycle. The rate argument is given in section 9.4.


4 Bank Partition
================

4.1 Organization
----------------

Each bank holds ``WAYS`` way macros of 256 entries of 64 bits and ``WAYS``
path macros of 128 words of 64 bits. A path macro word holds two 32-bit
records, which are written with the bit mask. The record of way *w* and set
*s* sits in path macro *w* at address *s*\[7:1], in the low half when
*s*\[0] is 0 and in the high half when it is 1. Each way entry therefore owns
one path record.

4.2 Way Entries and ECC
-----------------------

A way entry holds 57 data bits and 7 check bits of a Hsiao SEC-DED code. The
code uses 57 distinct odd-weight columns, namely all 35 of weight 3, all 21 of
weight 5 and the one of weight 7. The layout of a way word is given below.

.. table:: Way word

   ========= ========== ============================================
   Bits      Field      Content
   ========= ========== ============================================
   63:57     check      Hsiao check bits
   56        valid      entry in use
   55:14     key        {flow[19:0], entropy[13:0], path[7:0]}
   13:2      ctx        context index
   1:0       reserved   0
   ========= ========== ============================================

The all-zero word is a valid codeword of an invalid entry, so clearing writes
zeros. A single-bit error is corrected in the lookup and counted. A way that
reads with a double-bit error never hits. It forces a miss with
``ecc_error`` only when no other way of the set hits, so that one bad way
does not hide the other keys of its set. For tests of the ECC, an insert with
``req_inject`` = 1 flips stored bit 20 after encoding, and ``req_inject`` = 2
flips bits 20 and 21.

4.3 Path Records
----------------

The layout of a path record is given below. The window rules that update it
are defined in the Interface Specification, section 5.2, and are checked by
the protocol models of section 10.2.

.. table:: Path record

   ========= ============ ==============================================
   Bits      Field        Content
   ========= ============ ==============================================
   31:8      expected     expected PSN of the path
   7:4       epoch        path epoch written by the insert
   3:0       state        [1:0] the last ``psn_state``, [3:2] zero
   ========= ============ ==============================================

4.4 Path Update and Bypass
--------------------------

The path record of a lookup is read in cycle 8, registered, and written back
at the edge that ends cycle 9. The update is a loop of one cycle from the
forwarding registers through the forwarding mux, window compare and increment,
and the macro access sits outside it. Back-to-back headers on one path thus
see the new PSN without a stall. A read in cycle 9 instead would put the
macro access inside the loop and leave it no margin in 909 ps.

An operation one cycle behind reads the macro before the write, and one two
cycles behind reads it on the edge of the write, where the macro gives no
valid data. A two-entry bypass therefore holds the last two written words.
It is compared on {way, set[7:1]}, and the written half is merged into the
word so that two sets sharing a word are both served. An insert initializes
its record through the same write path and updates the bypass as well. The
simulation model of the path macro returns unknown data for a read on the edge
of a write to the same word, so a missing bypass shows in simulation.

4.5 Insert, Delete and Scrub
----------------------------

Insert, delete and scrub use the lookup pipeline and write their way at the
edge that ends cycle 9.

* An insert whose key matches a valid way of its set overwrites that way with
  the new context and initializes its path record with the new epoch and PSN.
  A migrated path that is inserted again is thus kept, and a later scrub does
  not remove it. Otherwise the insert writes the lowest-numbered way that is
  invalid or reads with a double-bit error. A full set is reported and left
  unchanged.
* A delete invalidates the way that holds its key.
* A scrub operation reads a whole set with its path records. It invalidates
  each way whose context equals the job's and whose path epoch differs from
  the job's epoch, and each way that reads with a double-bit error.

A way write uses the slot that its grant reserved (section 4.6). The set
interlock keeps other requests away from the set until the write is done, so
no way forwarding is needed. A bank operation therefore sees all earlier
operations in grant order.

4.6 Arbitration
---------------

``request_xbar`` gives each bank at most one grant per cycle. It arbitrates
round-robin among the four ports and maintenance, which covers scrub
operations and the inserts and deletes of the control port. The rules below
apply in this order.

1. A grant of an operation that writes a way (insert, delete, scrub) at edge
   *r* reserves the bank's request slot at *r* + 4, and nothing else is
   granted to that bank in that slot. The way write at *r* + 6 then falls
   where no way address is driven, since the way macro has a single port.
2. A request whose bank and set match a maintenance operation still in flight
   in that bank is held, from the maintenance grant until its way write (set
   interlock).
3. Maintenance has the lowest priority, but while it waits it gets at least
   one grant in 16 cycles of each bank. Scrub issues at most one operation per
   bank every five cycles, because the fourth cycle after its grant is the
   slot that the grant reserved (rule 1).
4. While a migration's epoch update is pending on a port's copy, that port
   gets no grant in up to two cycles, so that the copy has the two idle
   cycles that its read-modify-write needs.

The arbiter is the only place where requests wait. A bank accepts one
operation every cycle and never stalls, so ``req_`` has no ready.

4.7 Partition Boundary
----------------------

The functional inputs and outputs of ``fqr_bank`` are registered inside the
partition at its edge, so each port path is flop to pin or pin to flop.
``clk``, ``scan_en`` and the scan ports are not registered, because a register
on ``scan_en`` would break full scan. ``rst_n`` comes from a top register and
drives the synchronous resets of the partition directly. The ports are listed
in the Interface Specification, section 3.2. At ``WAYS`` = 6 they come to 167
signal pins (97 on ``req_``, 32 on ``rsp_``, 26 on ``bist_``, 9 for scan, and
``clk``, ``rst_n`` and ``ready``).


5 Top Units
===========

5.1 Units
---------

The top holds the units below, one module per file.

.. table:: Units of fqr_top

   ================== ======= =====================================================================
   Unit               Count   Function
   ================== ======= =====================================================================
   ``ingress``        4       header register at the west pins, 4-entry FIFO, registered ready
   ``hash``           5       CRC-10 of the key, inside each ``ingress`` and inside ``command``
   ``request_xbar``   1       per-bank arbitration of section 4.6, request registers to the banks
   ``response_xbar``  1       response registers from the banks, route by tag
   ``epoch_check``    4       epoch compare per port, with its ``sram_epoch`` copy, result register
   ``migration``      1       pending-migration register and the update of the four copies
   ``scrub``          1       job queue and the walk over all sets of all banks
   ``command``        1       inserts and deletes of the control port, with their hash
   ``ecc_counter``    2       saturating counts of corrected and uncorrectable responses
   ``control``        1       AXI4-Lite slave and register file on ``ctl_clk``
   ``bist_top``       1       drain, March C- on the epoch macros, status of all macros
   ``passthrough``    1       two stages of the payload bus
   ``clock_divider``  1       divide-by-2 register, ``ready_reset``, ``domain_reset``, its copy
   ``clock_mux``      1       one kit cell selecting ``ctl_clk``
   ``reset_sync``     2       core and control reset synchronizers
   ================== ======= =====================================================================

SRAMs, clock gates and synchronizers are used only behind their wrappers
(``sram_way``, ``sram_path``, ``sram_epoch``, ``clock_gate``,
``reset_sync``).

5.2 Epoch Table and Migration
-----------------------------

The epoch table holds 4,096 epochs of 4 bits, 64 to a 256-bit macro word.
Context *c* sits in word *c*\[11:6] at bits 4 *c*\[5:0] + 3 down to
4 *c*\[5:0]. The table is replicated in four ``sram_epoch`` copies, one per
port, and a copy is read only by the results of its port.

A migration command names a context and its new epoch. It is accepted only
while the single pending-migration register is free. A migration that arrives
while the register is busy waits, with its AXI write response withheld, and
is accepted after the release. Without this wait a second migration could
overwrite the register before all copies had taken the first. On acceptance
the register takes the context and epoch, and all four ``epoch_check`` units
compare against it from the next edge, so all ports see the change at once.

Each copy then takes a read-modify-write in two idle cycles, which arbitration
rule 4 provides. A grant held back in cycle 3 leaves the copy of that port
idle ten cycles later, in cycle 13. The four copies are therefore updated
independently and in parallel, each as its port yields the two cycles. The
register is released two cycles after the last copy is written, when no read
of an old word can still reach the compare. A migration is refused with SLVERR
while four scrub jobs are queued or running, while the core is not ready, and
while BIST runs or drains.

5.3 Scrub Engine
----------------

The scrub engine queues one job per accepted migration, four at most, so an
epoch never wraps over unscrubbed entries. Accepting a migration of a context
rewrites the epoch of each queued or running job of that context to the new
value, so that an older job never deletes entries of the newer epoch. A job
starts once the register of its migration is released. It visits all 256
sets of each bank, with at most one operation per bank every five cycles, and
the banks are walked in parallel.

5.4 Control Port
----------------

``control`` holds the AXI4-Lite slave and the register file on ``ctl_clk``.
It passes commands to the core as start pulses of one ``ctl_clk`` cycle and
holds their fields until the core answers. The core answers with a done pulse
of two ``clk`` cycles, so that ``ctl_clk`` samples it once. The status fields
are read from core registers directly, since the clocks are synchronous.

5.5 Entry to Memory BIST
------------------------

A write to ``BIST_CTRL`` first drops all ``hdrN_ready`` outputs and refuses
commands. ``bist_top`` then waits until the FIFOs, the pipeline, the
pending-migration register and the scrub queue are empty, and only then
switches the macro wrappers to BIST. Each header accepted before the write
gets its normal result, and no path write in flight lands in a macro under
test.

5.6 Pass-Through Bus
--------------------

``passthrough`` registers ``txp_in_`` twice and drives ``txp_out_``. The
stages have no reset, so the bus keeps its latency of two cycles through a
core reset. The data flops of each stage are clock-gated by the input valid
of that stage, and the valid flops are not gated. Stage one sits in the
southern half of the spine and stage two in the northern half, each within
about 100 um of its pins.


6 Memories
==========

The design uses three macros of the ASAP7 platform, each behind a wrapper
that adds the BIST multiplexers. The behavioural models that the platform
ships for them are missing or have the wrong ports, so the project writes
them. The macros are listed below.

.. table:: Macros

   ================ ============================ ================ ========== ====== ======= ======= ==========
   Wrapper          Macro                        Size (um)        Per bank   Top    Total   Power   Total
                                                                                            each    power
   ================ ============================ ================ ========== ====== ======= ======= ==========
   ``sram_way``     ``fakeram_256x64`` (1RW)     16.72 x 42.00    6          0      24      2.0 mW  48.0 mW
   ``sram_path``    ``fakeregfile_128x64``       8.36 x 33.60     6          0      24      1.6 mW  38.4 mW
                    (1R1W, bit mask)
   ``sram_epoch``   ``fakeram7_64x256`` (1RW)    33.25 x 46.80    0          4      4       3.5 mW  14.0 mW
   ================ ============================ ================ ========== ====== ======= ======= ==========

The power figures are estimates at full access rate. The macros have a typical
timing view only, so their arcs carry a 10% derate, and each figure that
rests on them, the 218 ps way access included, is an estimate. All macro pins
are on the left edge on M4, and only M1 to M4 are obstructed. A macro is
placed in R0 or MY, with its pin edge facing the logic that it serves. The
macro inputs need about 50 ps of hold at each corner, which the pin-access
channels of section 8.3 leave room for.


7 Test
======

7.1 Scan
--------

Full scan uses mux-D scan flops with synchronous reset. The scan flop of the
kit has no asynchronous reset, so only the two flops with asynchronous clear
in each ``reset_sync`` stay out of the chains. The scan replacement keeps a
flop plain by its master, not by its name, so the retiming flops and the
reset copy behind each synchronizer are scan flops, and the synchronous resets
of both domains follow the scan data in capture. The project's scan check
fails on any flop or latch other than these four that is not a scan flop in a
chain.

Capture (``scan_en`` = 0, ``test_mode`` = 1, 10 ns) is a mode of its own at
the top. ``ctl_clk`` is then ``clk`` without the divider, so the paths between
the control domain and ``clk`` see other arrivals than in func mode, and the
flow repairs hold in the shift and capture modes beside func. The partition
has one clock, so its capture hold is its func hold. Each partition has four chains
on ``scan_in[3:0]`` and ``scan_out[3:0]``. Each of the 16 top chains is one
partition chain followed by a top segment, and the chains are balanced within
10%. Chain *k* enters partition ``u_bank``\ *k*/4 at its ``scan_in[``\ *k*
mod 4\ ``]`` straight from the top's ``scan_in[``\ *k*\ ``]``, as the RTL
connects it, so that stitching rewires no partition input. The top segment
is the one whose end lies nearest that partition chain's output, and it ends
at ``scan_out[``\ *k*\ ``]``. The chains are stitched by location after the
first global placement, and their lengths follow from that placement.

The plan put the top segment first. Sign-off compares the partitions'
inputs with the RTL in functional mode, and a partition scan input that
stitching had moved from its port to a top flop counted as a difference
(run R03), so the order was turned.

7.2 Clock Gating
----------------

Clock gates are ``clock_gate`` wrappers around the ICG cell of the kit, with
the test enable tied to ``scan_en`` so that gated flops shift. They are used
on wide registers that are loaded only with a valid item, such as the FIFO
entries and the pass-through data.

7.3 Memory BIST
---------------

Memory BIST runs a March C- on all macros at speed in func mode. A write to
``BIST_CTRL`` starts it in ``bist_top`` and in the ``bank_bist`` of each
bank, after the drain of section 5.5. Lookups are refused while it runs, and
the tables are cleared when it ends. ``BIST_STATUS0`` and ``BIST_STATUS1`` give
one pass/fail bit for each of the 52 macros. The bit positions are given in
the Interface Specification, section 7.

7.4 Threshold Voltage
---------------------

Flops and the clock tree use RVT cells. LVT and SLVT cells are used only where
timing repair needs them. The SLVT share is held at or below 32% of the cells
at each level, as counted by a script of the project on each final netlist.
The count on the final netlists (``make vt-share``, record R08) gives the
shares below.

.. table:: SLVT share on the final netlists

   ============ ============ ==========
   Level        SLVT share   Limit
   ============ ============ ==========
   ``fqr_bank`` 0.8%         32%
   ``fqr_top``  4.5%         32%
   ============ ============ ==========


8 Floorplan and Power
=====================

8.1 Arrangement
---------------

The die is a 2 x 2 array of partitions with a north-south spine between the
columns and a horizontal channel between the rows. The figures below are
those of the layouts at six ways (run R07), as section 9.1 derives them.

.. table:: Arrangement

   ========================== ================================================================
   Item                       Value
   ========================== ================================================================
   Partition outline          98.496 x 129.6 um (1:1.32) at 53.9% starting utilization
   Partition orientations     ``u_bank0`` R0 at NW, ``u_bank1`` MY at NE, ``u_bank2`` MX at SW,
                              ``u_bank3`` R180 at SE, flush with the die edges
   Spine                      58.752 um wide, from its contents (section 9.3)
   Central channel            9.952 um high
   Die                        255.744 x 270.0 um (69,051 um2)
   ========================== ================================================================

The spine is a placement region of the top that holds logic and macros. The
limit of 10 um on top channels applies to the central channel.

8.2 Pin Placement
-----------------

The pins of the top are placed by interface as listed below.

.. table:: Top pin placement

   ======================================================= ================================================
   Ports                                                   Place
   ======================================================= ================================================
   ``hdr0_`` to ``hdr3_`` (272 pins)                       west edge, in the central channel above its M6
                                                           supply pair, six pins on M4 and M6 a 0.192 um slot
   ``res0_`` to ``res3_`` (72 pins)                        east edge, in the central channel, as the headers
   ``cfg_``, ``ctl_phase``                                 south edge, over the strip west of the epoch
                                                           macros, six pins on M5 and M7 a slot
   ``txp_in_`` (577 pins)                                  south edge, over the epoch macro column, four pins
                                                           on M5 and M7 a slot, clear of the M5 and M7 straps
   ``txp_out_`` (577 pins)                                 north edge, over the epoch macro column, as
                                                           ``txp_in_``
   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   south edge, beside the ``cfg_`` pins
   ``clk``, ``rst_n``, ``ctl_rst_n``                       south edge, among the bus pins at the centre
                                                           line of the spine
   ======================================================= ================================================

8.3 Partition Floorplan
-----------------------

In the R0 view the port edge of a partition is east, and its 169 ports lie in
the 24 um of that edge nearest the central channel, which is the south end,
on M4 and M6. The macros stand in four vertical columns from the west edge,
in MY, so that all pin edges face east toward the logic. Each column is
followed by an 8.64 um pin-access channel that holds its read logic and the
hold buffers of its inputs. The data flow sets the order. A lookup drives
the address of every way macro, and the read data of each way goes through
SEC-DED and the key compare beside its pins, so the two way columns come
first. The hit way then selects a path macro, whose record goes through the
PSN loop and leaves on the response pins, so the two path columns come last,
nearest that logic and the port edge.

.. table:: Macro columns of fqr_bank, R0 view

   ======== ============================ ============ =============== ================
   Column   Macros, north to south       West edge    Width           Height used
   ======== ============================ ============ =============== ================
   1        way 2, way 1, way 0          0            16.72 um        127.15 um
   2        way 5, way 4, way 3          25.92 um     16.72 um        127.15 um
   3        path 2, path 1, path 0       51.84 um     8.36 um         101.95 um
   4        path 5, path 4, path 3       69.12 um     8.36 um         101.95 um
   ======== ============================ ============ =============== ================

The columns end at x = 77.48 um, and the 21 um east of them hold the PSN
logic, the request and response registers and the port buffers. Three way
macros of 42.0 um with two gaps of 0.54 um fit the 129.06 um between the
row margins. A row of macros along the north or south edge is not used,
because the pins of these macros face only west or east.

8.4 Spine
---------

The crossbars, the FIFOs, the hash units and the request registers sit at
the centre of the spine, beside the port windows of the partitions. Two epoch
macros are stacked at each end of the spine, at its east side, with their
pins facing the free strip of the spine, which holds the epoch checks.
``control``, ``bist_top`` and ``scrub`` sit near the south pins. The bus pins
lie over the macro column, so the pass-through wires cross the epoch macros
on M5 and M7 as straight wires. Each bus stage has a fence under the pins
between the macro stacks, stage one against the south stack and stage two
against the north one, at 45% density (31.10 x 18.65 um each in run R07).

8.5 Central Channel
-------------------

The central channel holds only the ingress registers at its west end and the
result registers at its east end. The 272 ingress wires run from west to east
in its western half on M4 and M6, and the FIFOs and hash units sit in the
spine. Global routing must show no overflow in the channel before detailed
routing. If it does overflow, each header is carried over the channel in two
beats on links of half width. The rate of one header every two cycles allows
that, and it costs one cycle of latency.

8.6 Routing Layers
------------------

The partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

8.7 Power Grid and Bumps
------------------------

The partition grid uses M1 and M2 rails, M5 and M6 straps and M7 supply pins.
The M7 pins are pairs of 0.544 um straps, the widest that the layer's width
table allows, every 2.7 um. At 5.4 um the top's drop at six ways read 2.20%
against its 2.0% share, with the worst point on a partition's pins, and twice
as many pins brought it to 1.70% on VDD and 1.79% on VSS (run R08). The 36
pairs span the outline with 1.1 um to spare at the west edge and 1.7 um at
the port edge. A pair at the port edge put its vias beside the M6 pins, and
the top's wires into those pins broke spacing (run R07).

The top grid is a mesh on M8 and M9, as wide as the rules allow for each
rail, since those layers carry no signals. It joins the M7 supply pins
of each partition. In the spine and the channel each layer below the mesh has
straps of its own (M7 at 10.8 um and M6 at 12.96 um for each rail, M5 at
5.4 um), and each joins only the next layer, so that no via stack from the
mesh crosses a signal layer. The rails still join M5 through stacks that put
via pads on M3 and M4 at every crossing (section 9.2). The M5 and M7 pairs take the offset that keeps them furthest
from both partition pin edges, 4.9 um and 7.2 um, since the vias of a pair
just in front of a pin edge left the top's wires no way onto the pins (run
R07). One M6 pair runs along the south edge of the central channel and feeds
the fences at its ends. The grid has the same density everywhere.

The grids are listed below by layer. Widths and pitches are those of one
rail, and each strap of VDD has its VSS strap beside it at the spacing given.
The cut pitch is given where the design rules need a sparser array than the
grid generator's own.

.. table:: Power grid by layer

   ============ ========= ========================== ========== =========== =========== ================================
   Level        Layer     Shape                      Width      Spacing     Pitch       Joined to
   ============ ========= ========================== ========== =========== =========== ================================
   both         M1, M2    rails along the rows       0.018 um   n/a         0.54 um     each other, and M2 to M5
   ``fqr_bank`` M5        vertical straps            0.120 um   0.072 um    2.7 um      M6
   ``fqr_bank`` M5        straps over each macro     0.120 um   0.072 um    1.08 um     the macro's M4 pins and M6
   ``fqr_bank`` M6        horizontal straps          0.288 um   0.096 um    5.4 um      M7, cuts at 0.08 um
   ``fqr_bank`` M7        vertical supply pins       0.544 um   0.096 um    2.7 um      the top's M8, cuts at 0.08 um
   ``fqr_top``  M5        vertical straps, spine     0.120 um   0.072 um    5.4 um      M6
   ``fqr_top``  M6        horizontal straps          0.288 um   0.096 um    12.96 um    M7, cuts at 0.08 um
   ``fqr_top``  M7        vertical straps, spine     0.544 um   0.096 um    10.8 um     M8, cuts at 0.08 um
   ``fqr_top``  M8        horizontal mesh            2.0 um     1.0 um      6.0 um      M9, cuts at 0.114 um
   ``fqr_top``  M9        vertical mesh, bump layer  2.0 um     1.0 um      6.0 um      the bumps
   ``fqr_top``  M4 to M5  epoch macro pins           n/a        n/a         n/a         M5 straps across each macro
   ============ ========= ========================== ========== =========== =========== ================================

M8 and M9 are at the layer's largest width (2.0 um), with the 1.0 um spacing
that the rules need at that width, so each rail covers a third of each layer.
The top's M7 and M6 straps stand only where the top has cells, in the spine
and the channel, and over a partition the mesh joins the partition's own M7
pins.

The first routing (run R03) dropped from M8 to M5 through stacks at every
crossing. Their M6 pads took two thirds of the M6 tracks across each M5
strap, in the channel as in the spine, and the M6 pads broke the width rule
M6.W.2.

The grid is fed by bumps on a 50 um pitch over the whole outline in a VDD/VSS
checkerboard, which gives one bump of each rail per 5,000 um2. Each bump feeds
the M9 straps of its rail under a 25 um pad. The die of 255.744 x 270.0 um
holds a 5 x 5 array of 25 bumps, 13 on VDD and 12 on VSS, with centres from
27.872 to 227.872 um across and from 35.0 to 235.0 um up. VSS thus has one
bump per 5,754 um2 of the die, and the drop analysis takes each rail's own
bumps.


9 Derived Sizes and Margins
===========================

9.1 Partition Outline and Die
-----------------------------

The partition outline is (cell area + macro area) / 0.54 at an aspect ratio
near 1:1.3. The synthesized netlist with its scan flops holds 986.7 um2 of
cells and the twelve macros 5,898.8 um2, so the outline needs 12,751 um2.
At 1:1.3 that is 128.7 um high, which the flow's outline step of 8.64 um
rounds up to 129.6 um. The width is then the step of 1.728 um nearest the
area over that height, 98.496 um. Rounding the width up as well gave 100.224
um and a start of 53.0%. The outline is listed below.

.. table:: Partition outline, run R07

   ============================================ ===================
   Item                                         Value
   ============================================ ===================
   Cells and macros                             6,885.5 um2
   Area at 54%                                  12,751 um2
   Outline                                      98.496 x 129.6 um
   Aspect ratio                                 1:1.316
   Starting utilization                         53.9%
   Utilization after placement (R08)            55.5%
   Tallest macro column with margins            127.71 um
   ============================================ ===================

The tallest column, three way macros, is lower than the outline, so the
utilization sets the height. The four columns are 2 x 16.72 + 2 x 8.36 = 50.16
um wide, and with their channels they end at 77.48 um.

The die is 255.744 x 270.0 um (run R07). Its width is two partitions and a
58.752 um spine, and its height is two partitions, a 9.952 um central channel
and the row margins at the north and south edges. The spine is the widest of
three figures: the top's own cells at 54% (44.72 um), the epoch macros with
their halos beside a strip of 20.736 um (57.99 um), and the bus wires over
the macros (24.26 um). Section 9.3 gives the reason for the strip. The die
area of 69,051 um2 is within the 72,000 um2 that the top's limits allow, and
the partition's 12,765 um2 within its 12,500 to 13,500 um2.

9.2 Channel Track Budget
------------------------

The central channel is the tightest budget of the floorplan. The horizontal
tracks in its height of about 10 um are listed below.

.. table:: Horizontal tracks in the central channel

   ======= ======== =============== ==========================================
   Layer   Pitch    Tracks          Use
   ======= ======== =============== ==========================================
   M2      36 nm    about 240       local wiring of the channel registers,
                    usable beside   spare for the ingress wires
                    the rails
   M4      48 nm    208             ingress pins and wires
   M6      64 nm    156             ingress pins and wires
   ======= ======== =============== ==========================================

Each port has 68 ingress signals (67 inputs and ``hdrN_ready``), so 272
wires run about 93 um east from the header registers to the spine. M4 and M6
hold 364 tracks, which the wires fill to 75%. If global routing keeps a
quarter of each layer in reserve, as the default setting of the platform does,
273 tracks remain for 272 wires. The channel has therefore almost no margin
on M4 and M6, and the first global route of the top decides between the
M2 tracks and the two-beat fallback of section 8.5. The eastern half carries
the 72 result wires and has ample room. At the west edge the 272 pins are
planned as 136 on M4 and 136 on M6. The stacks that join the rails to each
M5 strap put a via pad on M4 at every rail, about 18 across the channel's
height, so where a wire crosses an M5 strap column about 37 to 74 of the
208 M4 tracks are blocked, and the M4 figure above is an upper bound.

The first global route of the top (run R03) overflowed 260 times, in the
channel and along the strip beside the epoch macros. The grid's stacks from
M8 to M5 had taken two thirds of the M6 tracks across every M5 strap, and
the bus flops sat in the strip, so that the bus wires jogged sideways over
the macros. With the grid of section 8.7 and the bus stages under their pins
(run R04) the global route ends with 2 tracks of overflow on 2 gcell edges
in the ingress fence, and the router with 4 violations. At six ways the
ingress fence at 40% density still ended one track over at its east end,
where the hold buffers of the header inputs crowd the registers. At 30%
density (46.66 um long) the global route of the top ends with no overflow
(run R07). The two-beat fallback is not needed.

9.3 Spine Fit
-------------

An epoch macro with a 2 um halo on each side is 37.25 um wide. The spine of
58.752 um (runs R04 and R07) thus leaves a free strip of about 21 um beside the
macros. Each macro has 521 signal pins on its west edge, and the strip holds
the read and write logic of its copy at those pins, the request and response
logic of the west partitions, and the control units near the south pins.
Two stacked epoch macros take 2 x 46.8 = 93.6 um at each end, which leaves
270.0 - 187.2 = 82.8 um at the centre. The port windows of the
partitions and the channel between them span 24 + 9.952 + 24 = 58 um, so
they face the centre of the spine and are not blocked by a macro.

The 577 wires of the pass-through bus cross the epoch macros, which obstruct
only M1 to M4. Over the 33.25 um width of a macro M5 holds 692 tracks and M7
holds 519, of which the bus takes 48%. The pins keep off the tracks of the
M5 and M7 straps, so the 577 pins of each side span about 31 um of the
macro's 33.25 um.

9.4 Throughput
--------------

The specified rate is one header per port every two cycles, which at 1.1 GHz
gives 4 x 0.5 x 1,100 = 2,200 million lookups per second. Each port drains its
FIFO at up to one request per cycle. With head-of-line blocking, four ports
with uniformly hashed keys saturate at about 0.655 requests per port per
cycle, 31% above the 0.5 needed, and the 4-entry FIFO absorbs the bank
conflicts. The rate is guaranteed for uniformly hashed keys. Keys that
concentrate on one bank are served at the capacity of that bank less its
maintenance share.

A running scrub job takes part of that margin. Apart from its guaranteed
grant in 16 cycles, its operations are granted in slots that no port
requested, but the way write that each one reserves can take a slot from the
ports, up to one in five cycles of a bank. Scaling the saturation by the
remaining four fifths of the bank would give about 0.52, just above the
0.5 needed. That scaling overstates the loss, since the reads use idle slots
and a reserved slot falls where a port requests the bank only part of the
time.
The argument alone does not settle the rate with a scrub running, so the
workload run, which keeps a scrub job running, measures the figure that
counts (``lookup_rate_mlps``, at least 2,200).

The workload run measures the rate at exactly the specified offer. Each
port's source makes one header every two cycles into a backlog of its own and
offers the oldest whenever the backlog holds one, as an upstream buffer
would, so a stalled header is made up later. The run fails if a backlog ever
exceeds 16 headers (32 cycles of offer, four times the port FIFO). The rate
is counted over a window of at least 6,000 cycles whose two ends hold the
same number of headers made but not yet answered. Over such a window the
results equal the headers made, so the figure reads 2,200 exactly whenever
the window closes, and the test that the block keeps up is that it closes
within 4,000 more cycles and that the backlogs stay bounded. A fixed window
reads either side of 2,200 by one result at either end, and that figure is
printed beside it. The same run then measures two more figures, listed
below, which have no limit.

.. table:: Lookup rate, bench run test=workload at commit ce9ca7b

   ================================================ ==================== ==========
   Source                                           Rate (M lookups/s)   Limit
   ================================================ ==================== ==========
   one header in two with catch-up, scrub running,  2,200.0              2,200
   window of 6,096 cycles between equal occupancy
   the same over a fixed window of 6,000 cycles     2,199.8              none
   largest source backlog                           5 headers            16
   one header in two without catch-up               2,187.9              none
   header at every ready cycle (capacity)           2,517.9              none
   ================================================ ==================== ==========

The block keeps up with the specified offer with at most five headers
waiting at any source, and its capacity with the scrub running is 14% above
the specified rate. A source that never makes up a stall loses each one for
good, which gives its 2,187.9.

9.5 Latency
-----------

The top spends cycles 1 to 4 before the partition and cycles 12 to 15 after
it, and the partition spends cycles 5 to 11. The latency is 4 + 7 + 4 = 15
cycles without contention, against the specified 16, and the bench measures
15 (bench run test=latency). One of the plan's two spare cycles holds the
request register of section 9.9, and one is left for a transport stage.

9.6 Maintenance Bounds
----------------------

The bounds that the Interface Specification states for maintenance follow
from the rules of sections 4.6 and 5, as the table below derives.

.. table:: Maintenance bounds

   =============================== ============================================ ========== ===========
   Bound                           Derivation                                   Derived    Specified
   =============================== ============================================ ========== ===========
   ``hdrN_ready`` after core reset 4 synchronizer edges, 1 top register,        about 263  300 cycles
                                   256 clearing cycles, ready register
   Pending register release        grant hold, 9 cycles to the copy read,       about 15   40 cycles
                                   read and write, release 2 cycles later
   Scrub job                       256 sets per bank at one grant in 16,        4,096      5,000
                                   banks in parallel                                       cycles
   BIST run and clearing           March C- 10 x 256 way words, then 256        2,816      4,000
                                   clearing cycles                                         cycles
   =============================== ============================================ ========== ===========

A scrub job on an idle block takes 256 x 5 = 1,280 cycles, at one operation
per bank every five cycles.

9.7 Power
---------

Peak power is the workload with all ports streaming hits at the specified
rate, the scrub engine running and random data on ``txp_in_``. The plan
estimated it at six ways from the macros at full access rate as below.

.. table:: Peak power estimate at six ways

   ================================== ======================
   Part                               Power
   ================================== ======================
   Way macros, 24 x 2.0 mW            48.0 mW (estimate)
   Path macros, 24 x 1.6 mW           38.4 mW (estimate)
   Epoch macros, 4 x 3.5 mW           14.0 mW (estimate)
   Logic, clock tree, pass-through    48 to 58 mW (planned)
   Peak                               148 to 158 mW
   Density over 0.0691 mm2            2.1 to 2.3 W/mm2
   ================================== ======================

The sign-off command counts each macro with the power that its Liberty view
states plus the specification's estimate at full access rate, which it adds
as documented. Of the 76.6 mW that a partition's twelve macros draw, 21.6 mW
is the specification's estimate and the rest comes from the Liberty views.
The count is conservative, and both grids are sized for it. The whole
sign-off runs (record R08) give the power below over the workload's window at
the specified offer, at the typical corner. The figures rest on typical-only
SRAM views and are estimates.

.. table:: Power at peak, record R08

   ========================================== ======================
   Part                                       Power
   ========================================== ======================
   One partition, of which macros 76.6 mW     79.7 mW (estimate)
   Top without the partitions, of which the   42.7 mW (estimate)
   epoch macros 39.1 mW
   Whole block                                361.6 mW (estimate)
   ========================================== ======================

9.8 IR Drop Budget
------------------

The specified limit is a static drop of 3% per rail at 1.25 times peak power.
Static drop is linear in current, so the limit is 2.4% at peak power. The
drops of the two levels add, and the limit is shared between them as below.

.. table:: IR drop shares

   ========== ============================================== =========== ==================
   Level      Drop measured                                  At peak     At 1.25 x peak
   ========== ============================================== =========== ==================
   Partition  from its M7 supply pins to its cells            0.4%        0.5%
   Top        from the bumps to the partition pins and the    2.0%        2.5%
              top's cells
   Sum                                                        2.4%        3.0%
   ========== ============================================== =========== ==================

The top takes the larger share because its current comes from bumps that
stand about 71 um apart on each rail and spreads through the M9 straps, while
a partition is fed over the whole grid of its M7 supply pins. The split is
checked by the first IR run at each level with the bumps as sources, and only
the share may move, never the sum.

The whole sign-off runs give the static drops below at peak power (record
R08), with the bumps as sources at the top and the M7 supply pins at the
partition. The top's figure includes the partitions' current, each at the
power of its own run. Both rest on typical-only SRAM views and on the macro
power of section 9.7, and are estimates.

.. table:: Static IR drop at peak, record R08

   ========== ============================== ============== ============== ===========
   Level      Worst point                    VDD            VSS            Share
   ========== ============================== ============== ============== ===========
   Top        spine, beside the east         1.70%, 11.9 mV 1.79%, 12.5 mV 2.0%
              partitions' port windows
   Partition  clock buffer and path macro    0.319%, 2.2 mV 0.275%, 1.9 mV 0.4%
              at the east macro columns
   Sum                                       2.02%          2.07%          2.4%
   ========== ============================== ============== ============== ===========

The split holds at both levels, and the worse rail's sum is 2.58% at 1.25
times peak power against the specified 3%. The partition first read 0.797%
(R04) because the macro grid's halo had removed the vias of one VDD rail
under a way macro (R05). At six ways the top first read 2.20% on VDD, at a
partition's pins, and the partition's M7 pins went from every 5.4 um to
every 2.7 um (section 8.7, R08).

9.9 Timing Across the Partition Boundary
----------------------------------------

Each functional path across the partition boundary starts and ends at a
register, and the cycle is shared between the two levels as below. The shares
were recomputed from the first placement of both levels (run R02). Each row
adds up to the 909 ps period less the 27 ps setup uncertainty, and the 5%
derate applies within each share.

.. table:: Boundary budgets in ps

   ============================================ ============================================= ========= ====== ==========
   Ports                                        Path                                          Arrival   Top    Partition
                                                                                              at pin    share  share
   ============================================ ============================================= ========= ====== ==========
   ``req_``                                     top request register through the spine wire   455       455    427
                                                to the partition's request register and its
                                                clock gate
   ``rsp_``                                     partition output registers through spine      582       300    582
                                                wire and a four-way select to the top
                                                response register
   ``rst_n``, ``bist_start``, ``bist_inject``   top registers to the partition registers      455       455    427
                                                and its reset fan-out
   ``ready``, ``bist_done``, ``bist_fail``      partition registers to the top registers      427       455    427
   ============================================ ============================================= ========= ====== ==========

Every share is set by a register on each side of the boundary. The
partition's share of ``rst_n`` holds the buffer tree that carries the
synchronous reset to all flops. The partition's constraints carry these
budgets, and flat timing across the hierarchy checks the sums on the final
layouts.

The request pins were first driven straight from the arbitration of cycle 3,
which reached them at up to 732 ps at placement, and left the partition 142
ps. At sign-off (run R03) the partition missed setup by 63.9 ps on 98
request inputs, since the clock gate of its request register is enabled
straight from the port. The request register on the top's side (cycle 4)
was added for that report, and spends one of the two spare latency cycles.

9.10 Clock Trees
----------------

The clock trees of the signed-off layouts (record R08) are listed below at
the slow corner, as the sign-off command gives them.

.. table:: Clock trees, record R08

   ============ ============= ============ ============ ============ ============
   Level        Clock         Latency      Skew         Port skew    Pin slew
   ============ ============= ============ ============ ============ ============
   ``fqr_bank`` ``clk``       233 ps       24.8 ps      17.5 ps      27.5 ps
   ``fqr_top``  all clocks    428 ps       242 ps       26.8 ps      33.0 ps
   ============ ============= ============ ============ ============ ============

The top's skew counts the divider, which the flow clocks about 270 ps ahead
of the tree so that the divided clock's registers meet the core clock's,
and the partitions' clock pins, which come ahead by the partition's own
latency. Port skew is the spread of the port registers about their mean,
against the sign-off allowance of 45.45 ps, and pin slew is the worst clock
pin at the typical corner, against 60 ps.

Hold is repaired to 4 ps on the global routes and to 10 ps by the ECO on the
extracted wires, after a setup repair with a 10 ps margin. The margin covers
the few picoseconds by which a rebuild or flat timing can differ, and the
sign-off runs of record R08 read +16.7 ps at the partition and +11.0 ps at
the top, in both modes at the fast corner.


9.11 Timing at Hand-Off
-----------------------

The sign-off runs of record R08 give the worst slack of each level below, by
mode and corner, with extracted parasitics, 5% OCV and the specified
uncertainty. The partition is timed alone with its boundary budgets, and the
top with the partitions' timing views. Shift runs at 10 ns.

.. table:: Worst slack by mode and corner, record R08 (ps)

   ============ ======= ========= ========= ========= ========= ========= =========
   Level        Mode    Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
   ============ ======= ========= ========= ========= ========= ========= =========
   ``fqr_bank`` func    +73.8     +201.8    +259.4    +49.1     +30.8     +16.7
   ``fqr_bank`` shift   +6,632    +6,748    +6,805    +49.1     +30.8     +16.7
   ``fqr_top``  func    +32.0     +146.5    +203.4    +41.6     +23.9     +11.0
   ``fqr_top``  shift   +881.0    +892.4    +896.2    +41.6     +23.9     +11.0
   ============ ======= ========= ========= ========= ========= ========= =========

The top's shift setup is set by the reset inputs, whose maximum delay stays
909 ps in both modes. Flat timing reads both final netlists together, with
each partition's own parasitics, and times the paths across the partition
boundary that neither level sees whole. It gives the figures below at the
two sign-off corners (``make flat-timing``, record R08).

.. table:: Flat timing across the hierarchy, record R08 (ps)

   ======= ========= ========= ========= ========= ============================================
   Mode    Setup SS  Hold SS   Setup FF  Hold FF   Worst path
   ======= ========= ========= ========= ========= ============================================
   func    +40.1     +37.3     +209.4    +10.5     setup: ingress CRC stage to the request
                                                   crossbar register; hold: ingress header
                                                   register to the next one's scan input
   shift   +879.5    +38.2     +895.8    +10.5     setup: ``rst_n`` to its synchronizer
   ======= ========= ========= ========= ========= ============================================

Hold in flat timing is 0.5 ps below the top's own figure, within the margin
that the repair leaves (section 9.10).

Each port budget of section 2.5 leaves the block the rest of the period less
the 27 ps setup uncertainty, counted from the mean clock arrival at the
registers. The table gives that time, the worst setup slack of the port
group in func mode at SS and the time that the block uses, which is the
difference. The slacks are those of the hand-off read-back (``make
handoff``, on the databases of record R08, from the flow's own extraction),
which differ from the sign-off runs' by up to 10 ps.

.. table:: Port budgets used, func mode at SS (ps)

   ============ ================ =========== =========== ========= ====== =====
   Level        Ports            Clock       Budget      Available Slack  Used
   ============ ================ =========== =========== ========= ====== =====
   ``fqr_top``  ``hdrN_`` inputs ``clk``     364 in      518       +54.2  463.8
   ``fqr_top``  ``hdrN_ready``   ``clk``     455 out     427       +74.9  352.1
   ``fqr_top``  ``resN_``        ``clk``     455 out     427       +203.3 223.7
   ``fqr_top``  ``ctl_phase``    ``clk``     455 out     427       +154.7 272.3
   ``fqr_top``  ``cfg_`` inputs  ``ctl_clk`` 818 in      973       +384.7 588.3
   ``fqr_top``  ``cfg_`` outputs ``ctl_clk`` 818 out     973       +588.6 384.4
   ``fqr_top``  ``txp_in_``      ``clk``     500 in      382       +39.2  342.8
   ``fqr_top``  ``txp_out_``     ``clk``     500 out     382       +52.9  329.1
   ``fqr_bank`` ``req_``         ``clk``     455 in      427       +176.8 250.2
   ``fqr_bank`` ``rsp_``         ``clk``     300 out     582       +344.2 237.8
   ``fqr_bank`` ``bist_``        ``clk``     455 in, out 427       +99.6  327.4
   ``fqr_bank`` ``ready``        ``clk``     455 out     427       +212.6 214.4
   ``fqr_bank`` ``rst_n``        ``clk``     455 in      427       +73.8  353.2
   ============ ================ =========== =========== ========= ====== =====

The resets of the top are held to a 909 ps maximum delay and keep 879.5 ps of
it. Hold at FF is met on every group, by 15.0 ps at the least (``txp_in_``).


10 Verification
===============

10.1 Testbench Runs
-------------------

The self-checking testbench of ``fqr_top`` is written from the Interface
Specification and runs under the simulator and Verilator. It compares all
outputs in each cycle against a reference model. The partition is tested
where it stands, in ``u_bank0`` of the same testbench. The runs are listed
below, and the cases that each finding of the Design Review needs are labelled
in the testbench with the number of the finding.

.. table:: Testbench runs

   ======================= ====================================================================
   Run                     Content
   ======================= ====================================================================
   ``+test=workload``      each port's source makes one header every two cycles into its own
                           backlog with a scrub job running and random data on ``txp_in_``,
                           prints ``FIGURE lookup_rate_mlps`` over a window between equal
                           occupancy, the fixed-window rate, the largest backlog, the rate of
                           sources that never make up a stall, and the capacity with a header
                           at every ready cycle (section 9.4)
   ``+test=latency``       isolated headers, prints ``FIGURE lookup_latency_cycles``
   ``+test=commands``      insert, delete, upsert, full set, registers and SLVERR cases
   ``+test=psn``           PSN window, bypass distances 1 and 2, two halves of one word
   ``+test=maintenance``   way writes against later lookups, re-insert after a migration
   ``+test=migration``     migrations under traffic, waiting and refused migrations
   ``+test=scrub``         scrub results and its bound under concentrated traffic
   ``+test=ecc``           single and double errors, in every way of one set, then a sweep of
                           stored-bit errors: each of the 64 bits of a word, single and
                           double, in every way of one set of each bank, put in through the
                           way macros' model, with each result and ``ECC_COUNT`` checked
   ``+test=bist``          BIST in mid-traffic and with injected faults
   ``+test=core_reset``    ``rst_n`` alone in mid-traffic, access after release
   ``+test=ctl_reset``     ``ctl_rst_n`` alone in mid-traffic, access after release, a
                           ``BIST_CTRL`` write cut short by the reset, test mode
   ``+test=protocol``      the counterexamples of the protocol models, each labelled with the
                           rule that was broken on purpose
   ======================= ====================================================================

The bench reaches 99.8% of the RTL's lines (871 of 873) and 99.7% of its
branches (360 of 361) over all runs at the top, and every line and branch of
the partition. The branch that no run reaches is the default arm of the state
case in ``bist_top``, which no input can reach, since the state register is
loaded only with its five defined codes. Of the mutants that the sign-off
command draws, the bench catches 30 of 30 over all modules and 19 of 20 in
control logic at the partition, and 28 of 30 and 17 of 20 at the top (record
R14). The sweep of stored-bit errors was added for release 2.1: before it,
the error field of an insert flipped only stored bits 20 and 21, and a
mutant of the syndrome column of data bit 11 in way 1 survived (the function
checks of continuous integration on commit 53d7c37 and the release runs of
record R13). The sweep reaches the stored words through a package of the
macro model, ``fakeram_errors``, which flips named bits of the one word whose
valid bit and key match, so the same bench runs on the RTL and the netlists
without naming an instance. The survivors are listed below with the reason
why no test of the ports and registers can catch them.

.. table:: Surviving mutants

   ======= ================================================ =======================================================
   Level   Mutant                                           Reason
   ======= ================================================ =======================================================
   bank    ``bank_bist`` done register inverted             BIST ends one cycle later, within the bound of section
                                                            9.6, which fixes no exact duration
   top     inject mask loaded while start is low (two       the mask changes only at a start from idle or at
           banks)                                           reset, and is steady whenever results are compared
   top     scrub's response count on the delete code        the top reads a response count only for an insert
   top     ``bank_start`` set during reset                  the banks are held in reset in those cycles, and the
                                                            mask is loaded again at the next start
   top     bank 0 path macros in the upper half of the      March C- and the clearing pass still reach all 128 path
           sweep                                            words, in the same order
   ======= ================================================ =======================================================

10.2 Protocol Models
--------------------

The PSN and epoch rules are the protocol of the block, and two Murphi models
check them. They are run by ``make model`` outside CI.

The message model treats the table, the epoch check, the migration unit, the
scrub engine and software as units that pass messages. It has two ports, one
bank, one set of two ways, two contexts, 2-bit epochs and two scrub jobs,
with lookups, insert, delete, migration and scrub. It checks ownership, the
stale flag, the order of each port's results and the progress of migrations
and scrub jobs. A message that a state does not expect is an error. The model
has no PSN window, ECC, BIST, resets, FIFOs or crossbars, and its arbitration
is free, so the maintenance share of one grant in 16 and the bound of a scrub
job are not checked.

The pipeline model steps the bank pipeline of sections 3 and 4 one edge at a
time, with the two-entry path bypass, the reserved way-write slot and the set
interlock as its only bypasses and stalls. It checks every operation at the
loop stage against a table that applies the operations one by one in grant
order, and it fails on any use of an unknown record and on any way read at
the edge of a way write. It checks neither order nor deadlock. Order holds by
construction, since each operation spends one cycle in each stage, and the
bank never stalls. Deletes, ECC, BIST and the response path are left out, and
only one path word is modelled.

The results of one run of ``make model`` are listed below.

.. table:: Protocol model results

   ===================================== ============ ============== ======== ==========
   Model                                 States       Rules fired    Time     Status
   ===================================== ============ ============== ======== ==========
   message model                         1,096,164    6,520,571      26 s     passed
   pipeline model                        2,272,984    27,133,150     55 s     passed
   message model, three jobs             4,493,214    26,727,087     112 s    passed
   message model, release after 1 cycle  1,086,978    6,460,474      24 s     passed
   ===================================== ============ ============== ======== ==========

The models found that an epoch reused before the scrub has passed makes the
paths retired under it current again. The Interface Specification, section
6.2, settles this with the rule that each migration gives the context its
current epoch plus one. The pipeline model confirmed that the two-entry bypass
is needed and enough, and the message model that the release two cycles after
the last copy write has one cycle of margin. Each rule that was broken on
purpose in a copy of a model made a check fail.

10.3 Implementation Checks
--------------------------

Besides the sign-off command, short scripts of the project cover a scan shift
simulation through all chains, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, the SLVT
count at each level, and a check of the placed design against the floorplan
and scan targets of sections 7 and 8. Their results stand in the run table.

11 Release 1.1: ECC Count Clear
===============================

11.1 Change
-----------

Release 2.0 carries this change in the RTL, the reference model and the
testbench (section 12). This section describes how release 1.1 was built
from release 1.0, and its patch and scripts stand at the release 1.1
commit.

Release 1.0 cleared ``ECC_COUNT`` only with the core reset, which also
clears every table. From release 1.1 a write to ``ECC_COUNT`` clears either
count or both, as the Interface Specification, section 4.3, states. The
change is made as an ECO on the routed release 1.0 top. The signed-off
database stays as it is, and the small change is signed off in a
configuration of its own.
``fqr_bank`` is unchanged, and the top uses its release 1.0 views.

The write is decoded in ``control`` on ``ctl_clk``. Two new ``ctl_clk``
registers hold the clear of each count for one ``ctl_clk`` cycle. The control
domain reset clears them, and their outputs are gated with that reset like
the command starts, so that no clear comes from a register that has not yet
been reset. The write response is raised one ``ctl_clk`` cycle later, from
the same registers, and no other write is accepted in that cycle. Each
``ecc_counter`` on ``clk`` sees the clear at two ``clk`` edges, since
``ctl_clk`` is ``clk`` divided by two, and a new register in each counter
lets only the first of the two act. At that edge the count takes the
events added at that edge, and no event is lost. The registers that the
change touches are listed below.

.. table:: Registers of the change

   ============================================ ======== ===========================================
   Register                                     Clock    Change
   ============================================ ======== ===========================================
   ``u_control.clear_corrected_request``        ctl_clk  new, clear of [15:0] for one cycle
   ``u_control.clear_uncorrectable_request``    ctl_clk  new, clear of [31:16] for one cycle
   ``u_ecc_corrected.clear_seen``               clk      new, the clear's first edge
   ``u_ecc_uncorrectable.clear_seen``           clk      new, the clear's first edge
   ``u_ecc_corrected.total``,                   clk      next state: the clear's edge loads the events
   ``u_ecc_uncorrectable.total`` (16 bits each)          of that edge
   ``u_control.write_ready``                    ctl_clk  no write accepted while a clear waits
   ``u_control.write_response_valid``,          ctl_clk  OKAY for ``ECC_COUNT``, raised by a clear
   ``u_control.write_response_error``                    one cycle later
   ============================================ ======== ===========================================

The clear of each count is a timed path from a ``ctl_clk`` register to
``clk`` registers, as every path between the two synchronous clocks is, and
needs no exception.

11.2 ECO Method
---------------

The RTL, reference model and testbench of release 1.0 stay as they are, and
``make`` still rebuilds the release 1.0 databases. The change is one patch,
``eco/ecc_count_clear.patch``, which make applies to a copy of the sources
under ``build/fqr_top_eco1/source/``. The patched RTL is synthesized as the
top was, and that netlist is the ECO's synthesized design for equivalence.
The ECO's stages are listed below.

.. table:: ECO stages

   ======================= ===========================================================================
   Stage                   Work
   ======================= ===========================================================================
   sources                 copy of ``rtl/``, ``tb/`` and ``models/`` with the patch applied
   synthesis               the patched RTL, with the release settings and the partition's views
   cones                   ``scripts/eco_cones.py`` compares the release 1.0 final netlist with the
                           new one and writes the patch of the layout
   ECO                     ``flow/eco_function.tcl`` on the release 1.0 final database
   finishing               fill, extraction, netlist and SDC, as for the release (``flow/finish.tcl``)
   GDS                     the ECO's DEF streamed with the partition's release 1.0 GDS
   ======================= ===========================================================================

The cone script simulates both netlists on 4,096 patterns of the outputs of
registers, blocks and ports, with a second set to confirm every match. A
quarter of the patterns hold mostly ones and a quarter mostly zeros, since
uniform patterns seldom fill a saturating counter. A register is changed when
its next state differs and new when the release netlist lacks it, and the
script fails if any port, block input or clock gate enable would change.
Where the new next state equals the old one except under one condition of
the new netlist, and then equals a constant or a net of the new cone, the
release cone is kept and one gate at the register's input selects (an AND,
an OR or an AO22). The condition that serves the most registers at the least
cost is taken first. Every other changed register gets its cone from the new
netlist, where each net that a net of the database carries with the same
values is taken from the database. Each register's next state in the patched
netlist is then proved equal to the new netlist's by a SAT miter in Yosys, over
the same register, block and port outputs. A register that the proof rejects
loses its select, then its matched nets, and the patch is made again. In
record R10 the first attempt's select for ``u_control.write_response_valid``
was rejected and its cone was copied instead, which the second attempt
proved. A new input that no release cell read gets the flow's port buffer.

The layout stage removes the fill, creates the new cells and nets, and moves
the changed registers' D pins onto the patch. A new register is the scan
flop that replaces its synthesized flop in the flow (section 7.1). It takes
the clock leaf net and scan enable of the nearest register of its module,
and follows that register in its scan chain.
Each new cell starts at the mean position of the placed cells on its nets,
and the legalizer places the new cells in free sites with every release cell
locked. The nets whose pins changed lose their wires and are routed again,
and the router may rewire nets beside them. Setup and hold are then
repaired on the extracted wires with every release cell held, so that
repair can only add buffers and size new cells. Hold is padded only under
5 ps at the fast corner, the sign-off margin, and release paths that the
release's own timing ECO left at 5 to 10 ps keep their cells (section
9.10).
The stage fails if any release cell has moved, changed master or gone.

11.3 Frozen Design and Goals
----------------------------

``signoff/fqr_top_eco1.toml`` includes the locked limits of ``fqr_top_eco1``,
which are those of ``fqr_top``, and holds the ECO's final layout to the
release 1.0 final DEF in the ``[frozen]`` table. The items kept and their
exceptions are listed below.

.. table:: Frozen items

   ============== ============================================================================
   Item           Exception and reason
   ============== ============================================================================
   ports          none
   pins           none
   pin_order      none
   outline        none
   placement      none: no release cell moves or goes
   clock_tree     the four new registers, which join leaf nets of registers of their modules
   ============== ============================================================================

The goals on the cells added and the nets routed again are derived from the
patch. It adds 94 cells (88 gates, 2 port buffers and 4 registers) and
changes the pins of 187 nets. Timing repair may add a quarter more of each,
and the router may rewire about one neighbour for each net that it routes
again, which gives at most 118 cells and 470 nets.

11.4 Results
------------

The clean-checkout sign-off of record R10 gives the figures below for the
release 1.0 top and the ECO's top, from the same build. The partition is the
same in both.

.. table:: Top before and after the ECO, record R10

   ============================== ===================== =====================
   Figure                         ``fqr_top`` (1.0)     ``fqr_top_eco1`` (1.1)
   ============================== ===================== =====================
   Setup, worst, SS               +32.0 ps              +32.0 ps
   Hold, worst, FF                +11.0 ps              +11.0 ps
   Drop, VDD and VSS              1.70%, 1.79%          1.70%, 1.79%
   Power at peak (estimate)       361.77 mW             361.78 mW
   Cells placed at the top        25,042                25,148
   Wire length                    373,518 um            374,943 um
   Cells added, removed, moved    n/a                   106, 0, 0
   Nets routed again              n/a                   304
   ============================== ===================== =====================

The 106 cells are the patch's 94 and 12 hold buffers of timing repair, on
control port inputs and nets of the patch. Setup repair changed only the
threshold flavour of 4 new cells. Before repair, the flow's own timing of the
patched and routed top missed setup by 57.2 ps and 47.2 ps at
``write_response_valid`` and ``write_response_error``, from ``cfg_awaddr``
through the address decode that the patch copied for them, and after repair
it met setup by 35.5 ps. The 20 release cells that no longer drive a load
stay in place, since the ECO removes no release cell, and
``build/fqr_top_eco1/cones.txt`` lists them.

The bench of release 1.1 catches 28 of the 30 mutants that the sign-off
command draws over all modules of the patched RTL and 17 of 20 in control
logic (``fqr_top_eco1``, record R10). Its five survivors are among those of
the release 1.0 top in section 10.1. A sixth, a set address bit of one
partition stuck at 1, survived the first clean run of record R10, and the
case that fills a set of each bank and inserts one address bit away now
catches it.

12 Release 2.0: Spare Cells
===========================

12.1 Purpose
------------

Release 2.0 is an all-layer base that carries the ``ECC_COUNT`` clear of
release 1.1 in its RTL and spare cells at both levels. A later fix of up to
about 100 gates and a few registers in one region can then be made in metal
and via layers only, by rewiring spares. The spares are grouped in clusters
of 16 cells with two tie cells of their own. Every input of a spare is tied
and every output is open, so no spare reaches a register, macro or port,
and the function, equivalence and timing of the design are those without
them.

12.2 Cluster Mix
----------------

The mix is taken from the masters of the 1.1 patch (section 11.3: 88 gates,
2 port buffers and 4 registers) and of each level's netlist, keeping only
masters that the flow uses and the threshold flavour of most cells (RVT, 93%
of the partition's cells). The patch's gates were mostly AND2 (32),
inverters (16), AND3 (7), NOR2 (6), AO32 (4) and NAND2 (3), and the rest
one or two each of wider AND, OR, AND-OR and OR-AND gates, a full adder and
XOR and XNOR gates. The library has no multiplexer, so a 2:1 multiplexer is
an AO32 with one input tied high and an inverter of the cluster. An AND or
OR gate is an AND-OR or OR-AND gate with an input tied, or a NAND or NOR
with an inverter. The registers are the scan flow's ``SDFHx1``. One cluster
holds the cells below.

.. table:: One spare cluster

   ======================== ===== ========= =========================================
   Master                   Cells Tied to   Use
   ======================== ===== ========= =========================================
   ``INVx1_ASAP7_75t_R``    2     low       inversion, multiplexer select
   ``NAND2x1_ASAP7_75t_R``  2     high      NAND, AND with an inverter
   ``NOR2x1_ASAP7_75t_R``   2     low       NOR, OR with an inverter
   ``AO21x1_ASAP7_75t_R``   1     high      AND-OR, AND2 with one input tied low
   ``AOI21x1_ASAP7_75t_R``  1     high      inverting AND-OR
   ``OA21x2_ASAP7_75t_R``   1     high      OR-AND, OR2 with one input tied high
   ``OAI21x1_ASAP7_75t_R``  1     high      inverting OR-AND
   ``AO32x1_ASAP7_75t_R``   1     high      2:1 multiplexer, AND3
   ``XOR2x2_ASAP7_75t_R``   1     low       parity, compare
   ``BUFx2_ASAP7_75t_R``    1     low       buffer
   ``BUFx4_ASAP7_75t_R``    1     low       port or long-wire buffer
   ``SDFHx1_ASAP7_75t_R``   2     low       register (D, SI, SE and CLK tied)
   ``TIEHIx1_ASAP7_75t_R``  1     n/a       high tie, 21 inputs
   ``TIELOx1_ASAP7_75t_R``  1     n/a       low tie, 18 inputs
   ======================== ===== ========= =========================================

The 18 cells take 2.129 um2 and are placed as a block of three rows, 2.700 um
wide and 0.810 um high. The two ties each drive about half of the cluster's
39 inputs, a few femtofarads on wires of a few micrometres, well inside the
Liberty capacitance limit. Neither Liberty nor the constraints limit fanout.
The tied clock pins keep the registers out of the clock tree, the scan chains
and timing.

Counted by function, the 1.1 patch needs about 1.3 cluster gates for each
of its gates, since most AND gates take an AND-OR gate with a tied input or
a NAND and an inverter: about 115 gates and 4 registers, which is eight
clusters of 14 gates. At the top the eight clusters nearest to the control
and ECC count logic lie within about 60 um of it.

12.3 Reach, Count and Area
--------------------------

Every placed cell of the function (taps, ties and fill aside) must lie
within 25 um (Manhattan) of the centre of a complete cluster. On a square
grid the worst Manhattan distance equals the pitch, but both floorplans are
mostly macros and channels, so the stage covers the free rows themselves.
It samples every free row site on a lattice of 0.54 um, takes every place
where a cluster fits, and picks clusters so that each row site lies within
24 um of one. The metre of margin covers the lattice, since a cell can sit
anywhere in the rows. Covering the rows rather than the cells of the global
placement keeps the count a property of the floorplan, and makes the reach
hold for cells that repair and the tree builder add later.

Along a channel of width *w* a cluster reaches 2 (24 - *w*/2) um of its
length, which gives the counts below. The stage found the same counts with
a greedy cover, pruning and merging of pairs (run R12).

.. table:: Clusters of the partition, record R12

   ===================================== ========== ======== =====
   Free rows                             Size (um)  Expected Found
   ===================================== ========== ======== =====
   west channel, between the way columns 5.2 x 129  4        4
   channel between way and path columns  5.2 x 129  3 to 4   3
   channel between the path columns      4.9 x 102  3        3
   east strip at the port edge           19.0 x 129 5 to 6   6
   rows north of the path columns        25.6 x 25  1        1
   all, 4,938 um2 of free rows                      16 to 18 17
   ===================================== ========== ======== =====

At the top the rows are the spine beside and between the epoch macros and
the two fences of the central channel. The spine's strips beside the macro
pairs, 20.4 um wide and 94.5 um long, take four clusters each, its centre
between the pairs (58.7 by 81 um) about six, the ingress fence (46.7 by
8.9 um) two and the results fence one, about 18 in all. The stage found
that 21 clusters are needed to reach all 8,389 um2 of free rows, three
more than this estimate.

The spares must take 1.5% to 4% of a level's placed standard-cell area. The
reach alone gives the partition 17 clusters, 36.2 um2 or about 3% of its
cells. At the top 21 clusters would be 44.7 um2, 1.3% of the 3,422 um2 of
release 1.1, under the bound. Each level therefore has a least count for
1.6% of its cell area in record R10, a tenth of a point over the bound: 9
at the partition and 27 at the top. The top's six further clusters go, one
at a time, where the most cells of the function at global placement are
reached by one cluster alone, which puts them in the crowded spine centre
where a fix is likeliest. The final areas and shares are given in section
12.5.

12.4 Flow
---------

This section gives the stage of release 2.0. Release 3.0 chooses the sites
by the density of their bins and keeps a halo around each cluster until
detailed placement (section 14.3).

``flow/spares.tcl`` runs after the first global placement and the scan
stitch, before the timing-driven placement. It finds the free rows by query
(rows already cut around macros, halos and blockages, less the taps), and
leaves out a place where a cluster would straddle the edge of a fence. A
cluster inside a fence joins its group. The placement that follows holds
every bin of 10.8 um to the target density of 60%, moving cells out of a
bin that a cluster takes, so a cluster may take only a bin whose fixed cells,
the cluster with them, stay under that density, and among places that
reach nearly as many row sites the emptier bin is taken. Spares are named
``spare_`` with their cluster and master, placed FIXED, and the gates and
ties are dont_touch. The registers are not, since the tree builder stops on
a dont_touch register. Their tie nets are dont_touch, so repair neither
buffers nor splits them. The stage records each spare's master, site and
orientation in ``spare_clusters.tsv`` and ``spares.tsv`` of the level's build
folder.

Repair, the tree builder and detailed placement leave the spares in place.
After routing the project's spare report compares the final database with
the record, and fails on a spare moved, resized or removed, an input that is
not tied to its cluster's tie, an output that is connected, a cluster that
is not complete, a reach over 25 um, or an area share outside 1.5% to 4%.
The scan check traces every chain and fails on a scan flop outside them
unless it is a spare. The floorplan check leaves the spares out of the
start utilization, which counts the function's cells, and keeps them in the
macro keep-out test. Drop, power, the SLVT share and the cell counts of
sign-off include the spares. The cell-count bar reads the synthesized
netlist, which holds none.

12.5 Results
------------

The figures of both levels with their spares are those of record R12.


13 Release 2.1: Port Enable and Revision
========================================

13.1 Change
-----------

Release 2.1 adds ``PORT_ENABLE`` and ``REVISION`` to the control map
(Interface Specification, sections 4.2 and 4.4). A port whose bit is 0 holds
``hdrN_ready`` low, so a NIC can take one source port out of service while the
others run. The change is made in metal and via layers only, on the routed
release 2.0 top, from its spare cells. ``fqr_bank`` is unchanged, and the top
uses its release 2.0 views.

The write is decoded in ``control`` on ``ctl_clk``. A request register, which
the control reset clears, holds the write for one ``ctl_clk`` cycle, and its
output is gated with a ``clk`` copy of the control reset, as the clear of
``ECC_COUNT`` is. Four data registers take ``cfg_wdata[3:0]`` at every
``ctl_clk`` edge, with no enable and no reset, since their value is used only
in the cycle after a handshake. The enables are four ``clk`` registers in the
new module ``port_enable``, which the core reset sets to 0xF and the request
loads at both ``clk`` edges of its ``ctl_clk`` cycle, so that a control reset
leaves them as they are (review row M-3). Each port's enable is ANDed with
the existing ingress enable (``core_ready & ~bist_busy``) on the enable term
of that port's ``ready`` register. The registers that the change touches are
listed below.

.. table:: Registers of the change

   ============================================ ======== ===========================================
   Register                                     Clock    Change
   ============================================ ======== ===========================================
   ``u_control.port_enable_request``            ctl_clk  new, write request for one cycle
   ``u_control.port_enable_data[3:0]``          ctl_clk  new, write data
   ``u_port_enable.enabled[3:0]``               clk      new, the enables, 0xF after core reset
   ``u_ingress0.ready`` to ``u_ingress3.ready`` clk      enable term ANDed with the port's bit
   ``u_control.read_data[0]``, ``[1]``,         ctl_clk  read data of ``PORT_ENABLE`` and
   ``[2]``, ``[3]``, ``[9]``                             ``REVISION``
   ``u_control.read_response_error``            ctl_clk  OKAY for both new addresses
   ``u_control.write_response_error``           ctl_clk  OKAY for a write to ``PORT_ENABLE``
   ============================================ ======== ===========================================

The request and the data reach the enables on timed paths from ``ctl_clk``
to ``clk`` registers, and the enables reach the ready registers on ``clk``
paths, with no exception.

13.2 ECO Method
---------------

As in release 1.1 (section 11.2), ``rtl/`` stays the release 2.0 base. The
change is one patch, ``eco/port_enable.patch``, to the RTL, the reference
model and the testbench, which make applies to a copy of the sources under
``build/fqr_top_eco2/source/``. The patched RTL is synthesized as the top
was, and that netlist is the ECO's synthesized design for equivalence. The
stages are listed below.

.. table:: ECO stages

   ======================= ===========================================================================
   Stage                   Work
   ======================= ===========================================================================
   sources                 copy of ``rtl/``, ``tb/`` and ``models/`` with the patch applied
   synthesis               the patched RTL, with the release settings and the partition's views
   cones on spares         ``scripts/eco_spares.py`` compares the release 2.0 final netlist with the
                           new one, maps the changed cones onto the spare masters and assigns each
                           gate to a spare, and writes the connection patch
   connect                 ``flow/eco_spares.tcl`` applies the patch to the release 2.0 final
                           database and removes the wires of the changed nets
   route                   ``flow/eco_route.tcl`` routes the changed nets with every other net held
                           as special wiring, and splices their routes into the patched DEF
   check                   ``flow/eco_check.tcl`` reads the spliced DEF back and runs the antenna
                           and router rule checks
   finishing               ``flow/eco_finish.tcl``: extraction, netlist and SDC, with the 2.0 fill
   GDS, masks              the ECO's DEF streamed with the partition's 2.0 GDS, and the layers whose
                           shapes differ from the 2.0 GDS (``scripts/mask_diff.py``)
   ======================= ===========================================================================

The cone script simulates both netlists on 16,384 random patterns of the
outputs of registers, blocks and ports, and then on as many neighbours of the
patterns on which a register's next state differs, each neighbour being such
a pattern with one input of the changed cones flipped. The neighbours hold
the cases that tell a full address decode from a partial one. A register is
changed when its next state differs, and every register whose cone reads the
control port or an added register is also compared by a SAT proof, since a
full decode is rare among random patterns.

The point of change of each changed register is sought in this order.

1. The deepest net of the register's own cone which, replaced by the AND or
   OR of itself with a register output or input, gives the new next state. For
   each ``ready`` register that is its enable term at the first gate of its
   cone (net ``net4126`` at the A1 and B1 pins of the AO33 that drives the
   register), ANDed with the port's enable (review row M-1). No gate is added
   after the grant, the occupancy sum or the compare.
2. The deepest net of the register's own cone that keeps its value outside a
   condition and takes a constant inside it. The condition is an AND of port
   and register literals, picked greedily so that each keeps every pattern
   where the net must change and removes the most patterns where the constant
   would be wrong.
3. A select at the register's input on such a condition, with a constant, a
   literal, or the AND or OR of two literals inside it.
4. The register's whole cone from the new netlist, with nets of equal value
   taken from the database, and last with none.

Each register's next state in the patched netlist is then proved equal to the
new netlist's by a SAT miter, over the outputs of registers, blocks and ports.
A register that the proof rejects falls to the next step, and the patch is
made again. The patch logic is mapped by ABC onto a library of the spare
masters alone (Liberty cells copied at run time from the kit), so it uses only
the masters that the clusters hold (section 12.2). Each gate and register is
then assigned to a free spare of its master so that the total wire length
(half perimeter, to the pins of the database and of other patch gates) is
least: the gates with the most database pins go first, and moves to free
spares and swaps of like gates follow while the length falls.

Spare buffers are added where a net is too long for the smallest drive of the
spare gates, and the rules are these.

* A patch net whose pins span more than 70 um is driven through a BUFx4 (or
  BUFx2) beside its driver. At 40 um, 19 nets took buffers and the chain from
  ``cfg_awaddr`` to the write request crossed the spine four times and missed
  setup by 116 ps. At 70 um, 10 did, setup was met and the worst slew was 253
  ps against 320 ps.
* A database net that the patch taps more than 15 um from its driver gets a
  spare buffer within 12 um of the driver where one is free, nearest first.
  Routed at first without them, a tap of a weak register output
  (``u_clock_divider.domain_reset_early``) took 270 ps from a BIST path.
* A register fed from an input port through buffers alone gets one more
  buffer, since the port's minimum input delay is 0 and the port buffer left
  2.9 ps of hold missing at the data registers.

A used spare register takes the clock leaf net of the nearest of twelve
registers of its clock and joins that register's scan chain behind it, so the
scan stays full. A used spare keeps its ties on the inputs that it does not
use. The connect stage fails if a cell is added, removed, moved or resized,
if a pin or port changes outside the patch, or if a changed net has two
drivers. It records the used spares (``used_spares.tsv``: instance, master,
cluster, role and the pins connected) and the changed nets by kind.

The router moves routed neighbours and clock trunks to make way, whatever
their wire type. The route stage therefore reads the patched DEF, turns
every net that keeps its wires into a special net with the same shapes (held
clock shapes widened by the clock rule's extra spacing), and routes the
changed nets alone on M2 to M7. A changed net at a router violation is routed
again, twice at most, and one with an antenna violation is routed again on
higher layers, never with a diode, since a diode is a base-layer cell. Only
the changed nets' routes are spliced into the patched DEF. The comparison of
the final DEF with the 2.0 DEF fails unless every component, fill included,
is unchanged, the M8, V8 and M9 shapes are unchanged, and the nets whose
wiring differs are exactly the changed nets.

13.3 Where the Enables Stand
----------------------------

The plan left open whether the four enable registers stand beside
``control``, with four wires to the spine centre, or beside the ready
registers, with the request and four data bits going north. The routed 2.0
top was read before any routing.

* The enable term ``net4126`` is driven by an inverter at (105, 135) and
  reaches the four ready registers' AO33 gates within about 13 um, on M2 to
  M5. Its worst path had 299 ps of setup slack at SS.
* The ready registers stand at (101 to 116, 135 to 146), and the registers of
  ``control`` around (111, 92), about 45 um south, not the 120 um that the
  plan assumed.
* Global routing of 2.0 had no overflow. Its tightest area, at 112% of what
  detailed routing can fill, is at (115, 66) to (117, 68), beside ``control``
  and the south pins, and the spine centre is not crowded.
* Clusters c09, c11, c14 and c17 lie within 30 um of the ready registers.

The enables therefore stand in the spine centre, beside the ready registers,
where the wire-length assignment also put them: their paths to the ready
registers stay short and off the crowded south end, and the request and data,
which have a whole ``clk`` period from a ``ctl_clk`` register, travel the 45 um
north. The picture ``doc/images/fqr_top_eco2.png`` of commit 42287be shows the used spares and
the new wires.

13.4 Frozen Design and Goals
----------------------------

``signoff/fqr_top_eco2.toml`` includes the locked limits of ``fqr_top_eco2``,
which are those of ``fqr_top``, and holds the ECO's final layout to the
release 2.0 final DEF in the ``[frozen]`` table, as listed below.

.. table:: Frozen items

   ============== ============================================================================
   Item           Exception and reason
   ============== ============================================================================
   ports          none
   pins           none
   pin_order      none
   outline        none
   base_layers    none: the same cells in the same places, fill included
   placement      none
   clock_tree     the nine used spare registers, which join leaf nets of their clocks
   layers         M8, V8 and M9, the supply-only layers, unchanged
   ============== ============================================================================

The goals are 0 cells added, removed, moved and resized, and at most 212 nets
routed again. The patch connects 279 spare pins, joins nine spare registers
to clock leaf nets and scan chains, and moves 15 input pins of 2.0 cells,
which changes the pins of 193 nets. Every other net is held while these are
routed, so none moves beside them, and a tenth more covers one round of
timing repair with further spare buffers.

13.5 Verification
-----------------

The patch carries the reference model and the testbench of section 4.4 of
the Interface Specification, written from it and not from the RTL. The new
cases run inside the twelve sign-off runs, each part starting from its own
reset, and each can also be run alone by its name, as listed below.

.. table:: Release 2.1 cases

   ============================== ============== ======================================================
   Cases (alone)                  Run            Content
   ============================== ============== ======================================================
   ``+test=revision``             ``commands``   ``REVISION`` reads 0x0201 and a write gets SLVERR;
                                                 ``PORT_ENABLE`` ignores the strobes, data bits 31:4
                                                 and address bits 1:0
   ``+test=port_enable_resets``   ``core_reset`` a control reset alone with a port off, its first low
                                                 edge at each of the four ``clk`` positions, ready held
                                                 low throughout and an access at *k* + 10; a control
                                                 reset at *A* = *a* + 1 to *a* - 2; a core reset alone
                                                 with a port off, writes in reset and initialization
                                                 (SLVERR) and 0xF after it; a core reset at *A* + 1
   ``+test=port_enable_edges``    ``protocol``   a clear and a set with a header offered at each edge
                                                 from *A* - 2 to *A* + 4, in both phases, ready checked
                                                 to *A* + 8, the response at *A* + 2, reads at *A* - 2,
                                                 *A* and *A* + 2, and a rewrite of the same value
   ``+test=port_enable``          ``protocol``   each port off for 200 edges and on again at the full
                                                 rate with the other three streaming, in both phases
                                                 (each other port takes 100 headers in the window, as
                                                 before it); all four off; BIST with port 2 off and a
                                                 write during BIST
   ============================== ============== ======================================================

Every accepted header is answered and checked against the model, and a
handshake on a port whose bit is 0 fails the run. Each new case fails on the
release 2.0 RTL, and each of twelve faulty copies of the patched RTL (late
and early enable, enable reset by the control reset, write during
initialization acting, no early gating, BIST resetting or refusing the
register, and others) was caught by the folded runs. The workload and latency
runs give the release 2.0 figures, 2,200 M lookups/s and 15 cycles.

The function checks of ``fqr_top_eco2`` (continuous integration's, on the
patch of commit 542d469) passed: 99.78% of lines (905 of 907) and 99.74% of
branches (377 of 378), with the same unreachable state case as in section
10.1, and 28 of 30 mutants over all modules and 17 of 20 in control logic.
The one mutant drawn in the new RTL (``port_enable.v``, a bit of the value
stuck at 1) was caught by ``core_reset``, and the survivors are those of the
release 2.0 top (section 10.1).

The bench is stricter than section 4.4 in one place: it requires the first
handshake after a set at exactly *A* + 3 where the specification says it can
come then. A core reset near a write is run only with the reset first
sampled at *A* + 1.

13.6 Results
------------

The clean-checkout sign-off of record R14 (commit 2a6da6f) gives the figures
below for the release 2.0 top and the ECO's top, from the same build. The
partition is the same in both.

.. table:: Top before and after the metal-only ECO, record R14

   ============================== ===================== =====================
   Figure                         ``fqr_top`` (2.0)     ``fqr_top_eco2`` (2.1)
   ============================== ===================== =====================
   Setup, worst, SS               +46.1 ps              +43.2 ps
   Hold, worst, FF                +8.4 ps               +8.4 ps
   Drop, worst rail               1.702%                1.702%
   Power at peak (estimate)       367.25 mW             367.29 mW
   Wire length                    377,867 um            381,326 um
   Cells added, removed, moved,   n/a                   0, 0, 0, 0
   resized
   Nets routed again              n/a                   193 (bound 212)
   Spares used                    n/a                   103 of 486
   ============================== ===================== =====================

The worst setup path is the same in both, from ``txp_in_valid`` into the
pass-through's first clock gate, whose cells, wires and clock leaf the change
left as they were. The ready registers' worst paths run from ``hdrN_valid``
through the occupancy sum to the AO33 of their cone, with no spare gate on
them, and kept their 2.0 slack within 1.9 ps at sign-off and 1.2 ps in the
flow's timing. The patch holds 94 gates and 9 registers: 73 gates of the
function, 4 copies of ``cfg_wdata`` into the data registers, 4 hold pads, 3
buffers at far taps and 10 drivers of long nets. The masks that changed are
M1 to M7 and V1 to V6.


14 Release 3.0: Port Enable in the RTL
======================================

14.1 Change
-----------

Release 3.0 is an all-layer base that holds the release 2.1 change in its
RTL. ``PORT_ENABLE`` and ``REVISION`` behave as the Interface Specification,
section 4.4, gives. The write decode, the request and data registers and the
responses are ordinary RTL in ``control``, the enables are the four core
registers of ``port_enable``, and each port's bit is ANDed on the enable term
of its ``ready`` register, as in 2.1 (review rows M-1 and M-3). ``REVISION``
reads 0x0300: the base release in [15:8] and the metal revision in [7:0]
(section 14.2). Both levels are laid out again from this RTL with the
outlines, grids, pins and port budgets of release 2.0. The metal-only ECO of
2.1, its configuration and its scripts are not part of this release.

The 3.0 testbench checks the exact edges of the core reset near a
``PORT_ENABLE`` write, and found that ``STATUS.core_ready`` and the enables
raced ``ctl_clk`` in zero-delay simulation. The divided clock comes from a
register, so at a ``clk`` edge that also raises ``ctl_clk`` the control
registers saw the new value of a core register that changed at that edge,
where the layout gives them the old one. With a core reset first sampled at
edge *c* = *A* - 2 of a write's handshake *A*, the RTL answered SLVERR where
the layout answers OKAY, and with *c* = *A* a read at *A* + 2 returned 0xF in
place of the written value. As for the domain reset in release 2.0 (review
row S-3.a), both now change only at ``clk`` edges that do not raise
``ctl_clk``: ``clock_divider`` gives that condition as ``quiet_edge``,
``bist_top``'s ``ready`` takes at such an edge the value that its settled
state has after it, and ``port_enable`` loads 0xF there. The visible rules of
section 4.4 are those of the layout before and after the change. The other
core registers that ``control`` reads change at any edge, and the rules that
name them leave a window of several edges, so the same race cannot change an
outcome that the specification fixes.

RTL freeze of release 3.0 was declared at commit a34b4ee.

14.2 Metal Revision
-------------------

Each bit of ``REVISION[7:0]`` comes from a pair of tie cells of its own, a
TIEHIx1 and a TIELOx1, instantiated in ``metal_revision`` inside ``control``,
and is wired to the cell of the pair that gives the RTL's value. Synthesis
keeps every instantiated tie cell, so neither cell of a pair is removed and the
bit is not folded into the read multiplexer. The placement stage sets each
idle tie cell beside its twin after repair, where the placer no longer moves
it, so that both sit at the multiplexer that the bit enters. A metal-only
release changes a bit by moving the one wire from one cell of the pair to
the other at the pair.

``make metal-revision`` reads the top's final netlist and DEF. It finds the
eight pairs by name and master, checks that exactly one cell of each pair
drives a load, that its net reaches ``u_control.read_data`` of that bit alone
through gates, that the cell gives the value of ``METAL_REVISION`` in the RTL,
and that the two cells stand within 10 um. It failed on the 2.1 netlist, which
has no pairs, on a copy of the 3.0 netlist with one bit wired to the other
cell, and on a 3.0 layout whose idle cells the placer had left 85 to 119 um
away (record R15).

14.3 Spares and Bin Density
---------------------------

The spares follow the rules of section 12: clusters of 16 cells with their two
ties, a reach of 25 um from every cell of the function, and 1.5% to 4% of each
level's cell area. Release 3.0 also keeps the density rule that 2.0 left
open: no cluster may take a placement bin above the placement density of 60%.
Section 12.4 took that rule from the global placement before the
timing-driven one, which then filled each bin to the target around the fixed
clusters, so that the bins of the 2.0 layout that held clusters reached up
to 66.8% after detailed placement (record R15).

The spare stage still runs after the first global placement and the scan
stitch. A cluster goes only where its bins, with the cluster in them, stay
under 50% at that placement, and where no such site reaches a row site the
emptiest site that does. Around each cluster a hard placement blockage
(2 um on each side and two rows above and below) keeps the timing-driven
placement, repair and detailed placement out of that room. Detailed
placement removes the blockages, which the stage lists in
``spare_halos.tsv``, so that the tree and the later repairs may use it. The
spine strip beside the epoch macros is placed at the target itself, and a
run without the halos took the two clusters that the reach needs there to
62.9% (record R15).

The timing-driven placement still moves the bins round the clusters by up to
38 points, and in release 3.0.4 took one of the top's from 49.5% to 60.1%
(record R19). After it, the cells of every bin that a cluster touches and that
this placement left over the placement density move, nearest the edge first,
into the emptiest neighbouring bin, until the bin comes to 56%, or the
neighbour comes to 56% where it holds a cluster and to the placement density
elsewhere. Fenced cells stay, and detailed placement legalizes the moved
cells. The 56% leaves two points for what repair and detailed placement add
and two of margin. A relief of every cluster bin over 56% moved 13 cells of
the partition, whose tree then came out anew with two clock buffers at a row
end that failed the partition's drop share (0.471% against 0.4%), and its
densest cluster bin still ended at 59.9%, so the relief acts only over the
placement density.

The spare report reads the layout after detailed placement
(``placed.def``) beside the final one, gives every cluster's densest bin of
10.8 um that it touches, counting taps and spares and leaving out fill, and
fails a cluster over the placement density. It failed on the 2.0 layout, on
four clusters of each level.

14.4 Pass-Through Input Hold
----------------------------

The ``txp_in_`` inputs reach the first stage of the pass-through through their
port buffers alone. Those registers are clocked behind the stage's clock gate,
about 50 ps after the mean clock arrival at SS, and the budgets count from a
register near that mean, so hold on these paths is the tightest at the top's
ports. Record R12 read +9.7 ps at sign-off and -7.5 ps in the project's flat
timing on ``txp_in_data[496]`` of a layout that was set aside.

The difference lies in the register from which the budgets count. The
sign-off command times each corner in a session of its own and takes the
register nearest the mean clock arrival of the top's own registers at that
corner. The flat timing check loaded both corners in one session, where the
register is the one nearest the mean at both at once, which can lie several
picoseconds from the mean at one of them, and its mean also takes in the
partitions' registers. The hold check starts the input at that register's
early clock arrival, so the whole difference moves every ``txp_in_`` path by
the same amount. On the 2.1 layout it was -5.8 ps at SS and +0.3 ps at FF for
every one of the 577 paths (within 0.1 ps), and 17 ps at SS in R12. With one
corner a session it is -5.7 ps at SS and +1.5 ps at FF in func mode, and
-2.6 ps and +0.9 ps in shift mode, the part that the partitions' registers
add to the mean.

The flat timing check now times each mode and corner in a session of its
own, as sign-off does, and holds every ``txp_in_`` path to a hold slack of
at least +10 ps at SS and FF in both modes. It failed on the released 2.1
layout in shift mode at FF (+9.9 ps). A minimum input delay of -10 ps in both
top SDCs was tried first: the flow, which times with both corners in one
session, counts these budgets from a register about 25 ps early at SS and
padded the paths far beyond what sign-off needs, and sign-off setup on
``txp_in_`` fell to +2.1 ps, so the SDCs keep the budgets of release 2.0.

On the 3.0 layout the difference with one corner a session is -11.1 ps at SS
and -3.5 ps at FF in func mode (-14.4 ps and -2.4 ps in shift mode), the
same on every path to 0.1 ps: the partitions' registers, which the flat
mean takes in, are clocked earlier than the top's own, and move that mean
11.5 ps earlier at SS and 3.1 ps at FF. Flat timing is the tighter of the two,
and the bar is held there.

The flow pads these paths with hold buffers from its global routes on. Its
budgets counted from a register about 16 ps early at SS, which release 3.0.1
traced to the constraints read before any wires and to the router's extraction
rather than to both corners in one session (section 15.2), and the first stage
sits about 50 ps after the mean there, behind its gate, so the flow sees the
paths miss hold by some 50 ps at SS and pads them well past what sign-off
needs. In the final layout each ``txp_in_`` path carries 4.5 cells on average,
port buffer included, where release 2.0 had 2.2 (section 15.6), and the bar
holds with +15.1 ps at FF and +29.4 ps at SS in flat timing, in both modes.
The cost is about 2,450 hold buffers of the top's 6,658, 6.6% of its cell area
over release 2.0, and the top's worst setup at sign-off, now +18.2 ps on
``txp_in_data`` against +46.1 ps in 2.0 on ``txp_in_valid`` into the first
gate. Timed on the partition's views at SS, ``txp_in_`` keeps +19.6 ps against
+48.4 ps in 2.0, and ``txp_out_`` +66.8 ps against +48.6 ps. Clocking the
first stage nearer the mean would save those buffers, but its gate's enable
from ``txp_in_valid`` has no setup to spare for an earlier gate clock, and the
stage is left as it is for a later base.

14.5 Drop Estimate
------------------

The flow's own drop analysis took the layer resistances that the platform sets
for timing. Calibrated to the kit's sheet and cut resistances, which sign-off
takes, it still read two and a quarter to two and a half times the sign-off figure on
every rail of both levels (table below), since it feeds each bump at one
point and takes the power at an input activity of 0.5, about half the
workload's. The estimate of commit 6c4f9a2, the last with it, was run on the
final layouts of record R15 for the table. It is therefore no longer part of the flow, and a change of the
grid is judged by the sign-off command's drop check alone. The power stage
keeps the partition's power figure that the top's own flow takes.

.. table:: Drop on each rail, the flow's estimate and sign-off (percent of 0.7 V)

   ============ ====== ======================= ======================= ==================
   Level        Rail   Flow, timing values     Flow, kit values        Sign-off
                       (2.0 layout, R12)       (3.0 layout, R15)       (3.0 layout, R15)
   ============ ====== ======================= ======================= ==================
   ``fqr_bank`` VDD    0.69                    0.70                    0.31
   ``fqr_bank`` VSS    0.66                    0.68                    0.31
   ``fqr_top``  VDD    3.84                    3.89                    1.58
   ``fqr_top``  VSS    4.49                    4.54                    1.81
   ============ ====== ======================= ======================= ==================

The kit's resistances changed the estimate by 2% at most, so the layer values
were not what set it apart. The flow's power was 33.5 mW at the partition and
188.3 mW at the top, against 81.2 mW and 368.0 mW at sign-off, and it feeds
each bump at one point where sign-off feeds the straps under the pad.

14.6 Clock Tree
---------------

The clock tree stage changed in two places. A gated branch that comes more
than 30 ps ahead of the mean now takes leaf buffers behind its gate until
its registers are within 30 ps, three at most, where one buffer left the
header registers of ingress 3 47.8 ps ahead and over the sign-off allowance
of 45.45 ps at ports. A gate over port registers that miss hold moves up the
tree by as much as its registers' setup leaves room for, when the full move
does not fit.

14.7 Verification
-----------------

The 2.1 cases are part of the twelve sign-off runs of the testbench, each
also runnable alone: ``protocol`` runs the port enable and its edges,
``core_reset`` the port enable near resets and ``commands`` the revision. The
first handshake after a write that sets a bit is checked at exactly edge
*A* + 3, and a core reset near a write at every offset from *A* - 3 to
*A* + 4 in both ``ctl_clk`` phases, with the first access at the first
``ctl_clk`` edge after release. The workload's rate figures are computed from
the period that the run applies: at 0.909 ns the lookup rate reads 2200.2 M
lookups/s and the capacity 2597.7, and at 1.25 ns, 1600.0 and 1868.8.

The function checks of continuous integration at commit a34b4ee give, at the
top, lines 99.78% (910 of 912) and branches 99.74% (382 of 383), the missed
branch being the default arm of ``bist_top``'s state case as in section 10.1,
and 28 of 30 mutants caught over all modules and 16 of 20 in control logic; at
the partition, lines and branches 100% and mutants 30 of 30 and 19 of 20. The
survivors are those of section 10.1 and release 2.1 (1, 29, 95, 96 and 109 at
the top, 108 at the partition), and mutant 99 at the top (``banks_ready``
held at 1 where ``bist_top`` forms ``banks_done``), whose equivalence proof
passed in release 2.1 and now ended at its time limit undecided. It is
listed as a survivor. A stale ``done`` could show only in the two edges after
a start, while the epoch macros' own test still runs, so no test of the
ports can catch it.

14.8 Results
------------

The clean-checkout sign-off of record R15 (commit df157f5) gives the figures
below, beside those of release 2.0 (record R12) and of the 2.1 top (record
R14), whose partition is that of 2.0.

.. table:: Figures of releases 2.0, 2.1 and 3.0

   ============================== ================ ================ ================
   Figure                         2.0 (R12)        2.1 (R14)        3.0 (R15)
   ============================== ================ ================ ================
   Setup, worst, SS, partition    +68.6 ps         +68.6 ps         +73.1 ps
   Hold, worst, FF, partition     +16.1 ps         +16.1 ps         +14.7 ps
   Setup, worst, SS, top          +46.1 ps         +43.2 ps         +18.2 ps
   Hold, worst, FF, top           +8.4 ps          +8.4 ps          +9.2 ps
   Drop, worst rail, partition    0.340%           0.340%           0.313%
   Drop, worst rail, top          1.702%           1.702%           1.808%
   Power at peak, partition       81.2 mW          81.2 mW          81.2 mW
   Power at peak, top             367.2 mW         367.3 mW         368.0 mW
   SLVT share, partition, top     1.8%, 4.2%       1.8%, 4.2%       0.9%, 2.9%
   Synthesized cells, top         16,528           16,512           16,652
   Placed cell area, partition    1,188.3 um2      1,188.3 um2      1,202.9 um2
   Placed cell area, top          3,401.4 um2      3,401.4 um2      3,626.6 um2
   Wire length, partition         88,457 um        88,457 um        88,734 um
   Wire length, top               377,867 um       381,326 um       380,274 um
   Die, partition and top         12,765, 69,051   12,765, 69,051   12,765, 69,051
                                  um2              um2              um2
   ============================== ================ ================ ================

The top's setup fell by 27.9 ps and its cell area rose by 6.6%, both from the
hold buffers on the pass-through inputs (section 14.4); its worst path is now
``txp_in_data`` into the first stage. The partition's setup rose by 4.5 ps
and its hold fell by 1.4 ps, within 5 ps, with two clusters more (19 against
17) and a placement that the halos changed. The top's drop rose by 6% of its
figure on VSS, and its worst node moved from the spine east of the epoch
macros (154.9, 162.8 um) to a clock leaf buffer at the east end of the
ingress fence (46.1, 137.4 um); the cause was not traced further. The top
has 124 synthesized cells more, for the port enable, the 16 tie cells of
the revision and the register that ``STATUS.core_ready`` now follows.

15 Release 3.0.1: Hold and Area Recovery
========================================

15.1 Change
-----------

Release 3.0.1 is a new layout of every layer with the function of 3.0. It
replaces the 3.0 hand-off, which is withdrawn, so ``REVISION`` still reads
0x0300 and the first metal-only change of 3.0.1 will read 0x0301 as release
3.1. The only RTL change is in ``passthrough``: its first stage is clocked by
16 gates of 36 registers each in place of one gate for all 576, with the same
enable and test enable, so the stage loads exactly the beats that it loaded
before. The clock, the port budgets, the outlines, pins and grids and every
other target stay as in release 2.0. Release 3.0 paid for its +10 ps hold bar
on the pass-through inputs with the top's margin (setup +18.2 ps, 6,658 hold
buffers, 3,626.6 um2 of placed cells), and 3.0.1 recovers it.

15.2 Cause
----------

The flow read these inputs' hold far lower than sign-off does, for two
reasons. First, each of its sessions read the constraints before any
parasitics, so ``at_mean_arrival`` chose its reference register on clock
nets without wires. On the routed 3.0 top that register was clocked 16.2 ps
ahead of the mean at SS and 9.0 ps at FF once the wires were read. Second,
the router's own extraction gave the long wires of these inputs less
capacitance than the extraction of the sign-off command, which is OpenROAD's
with the platform's via resistances: on the final 3.0 top, ``txp_in_data[21]``
read +66.1 ps of hold at FF with the router's parasitics and +79.2 ps with
sign-off's, both from sign-off's reference register. Together the flow read
the ``txp_in_`` paths 15.8 to 17.5 ps under sign-off at FF on average, and up
to 28.8 ps, and padded them.

The flow now extracts routed wires as sign-off does, with OpenROAD from each
stage's DEF, and every session reads parasitics, then the constraints, then
the parasitics again for the port loads. The SPEF is read for each corner,
and both corners stay in the repair sessions, so that hold repair sees SS
setup. The clock tree, global route, ECO and final stages log the reference
register and the mean of each clock at each corner beside the register
nearest the mean at that corner alone, which sign-off takes. With one
register for both corners the flow's reference still differs from sign-off's
in its early arrival, by 0.4 to 3.7 ps on the 3.0 layouts and 0.8 to 0.9 ps
on the 3.0.1 layout, the same on every path (record R16).

The table below sets the flow's hold on every ``txp_in_`` and ``hdr*_`` path
beside sign-off's reading of the same database, in func mode, with the
difference of the path that differs most and the mean over each group.

.. table:: Flow minus sign-off hold on the port paths (ps)

   ================================= ====== ============ ============ ============
   Flow and database                 Corner Reference    ``txp_in_``  ``hdr*_``
                                            from mean    worst, mean  worst, mean
   ================================= ====== ============ ============ ============
   3.0 flow, 3.0 ECO stage           SS     -16.2        -35.0, -23.6 -24.2, -7.2
   3.0 flow, 3.0 ECO stage           FF     -9.0         -27.8, -15.8 -13.1, -1.9
   3.0 flow, 3.0 final               SS     -16.1        -38.2, -26.5 -27.4, -10.4
   3.0 flow, 3.0 final               FF     -8.9         -28.8, -17.5 -15.1, -3.8
   3.0.1 flow, 3.0 ECO stage         SS     -0.4         -0.4, -0.4   -0.4, -0.4
   3.0.1 flow, 3.0 ECO stage         FF     +0.4         +1.6, +1.5   +1.6, +1.5
   3.0.1 flow, 3.0 final             SS     -0.4         -3.7, -3.7   -3.7, -3.7
   3.0.1 flow, 3.0 final             FF     +0.4         -0.5, -0.4   -0.5, -0.4
   3.0.1 flow, 3.0.1 ECO stage       SS     -0.1         +0.8, +0.8   +0.8, +0.8
   3.0.1 flow, 3.0.1 ECO stage       FF     +0.3         +0.8, +0.8   +0.8, +0.8
   3.0.1 flow, 3.0.1 final           SS     -0.2         +0.9, +0.9   +0.9, +0.9
   3.0.1 flow, 3.0.1 final           FF     +0.4         +0.8, +0.8   +0.8, +0.8
   ================================= ====== ============ ============ ============

The 3.0 flow's sign-off readings of the 3.0 ECO stage take that stage's DEF
extracted as sign-off extracts it. On the 3.0 final layout the 3.0.1 flow
misses 3 ps at SS by 0.7 ps, from its one reference register for both
corners, in the direction that pads more; no pass-through path comes near
the bar at SS.

15.3 First Stage Clock
----------------------

Each of the 16 gates drives one BUFx16f among its 36 registers, and that
buffer drives them alone, so that the gate's clock pin lies about 70 ps ahead
of its registers at SS, where one gate over a tree of five levels lay about
175 ps ahead in 3.0. The gates take the ICGx2 cell, and share one BUFx24
clock driver at the centre of the stage. Their enable comes from the port
buffer of ``txp_in_valid`` through two BUFx12f buffers, one among each half
of the gates, which repair leaves alone with their nets: hold repair for
``stage_one_valid``, which shares the port, had put a hold buffer on the
enable's trunk and taken 31 ps of its setup. The valid register has an input
buffer of its own for that repair.

The stage's target is 30 ps ahead of the top's mean clock arrival at SS. It
follows from three bounds, with figures of record R16.

* Hold. With the port buffer alone, a path's hold slack grows by each
  picosecond that the stage comes earlier. Flat timing, where the bar is
  held, reads these paths lower than sign-off by the difference of its mean,
  which takes in the partitions' registers, and the top's (2.7 to 3.0 ps at
  FF and 9.2 to 9.6 ps at SS on the 3.0.1 layout), so the stage must come
  early enough that the port-buffer paths read about 10 ps plus that
  difference at sign-off. FF binds, and the stage's clock moves about twice
  as far at SS as at FF, so 30 ps at SS puts it 9.3 to 14.1 ps ahead at FF.
  There the 576 data paths, 32 of them with one delay cell, read at least
  +15.9 ps at sign-off and +13.6 ps in flat timing.
* Enable setup. The gates come the same distance earlier, which the enable
  from ``txp_in_valid``, budgeted at 500 ps from the mean, must still meet.
  With the gates 95 to 97 ps ahead of the mean at SS, the enable keeps
  +63.0 ps at sign-off, the top's worst setup path.
* Port window. Sign-off holds registers on port paths to 45.45 ps of the
  mean. 30 ps leaves 15 ps for routing, and the stage ended 22.8 to 28.4 ps
  ahead at SS.

The stage holds 576 of the top's 4,148 registers, so its move takes the mean
about a seventh of the way with it, about 4 ps here. The flow therefore sets
the stage twice, against the mean before and after the first move. The
driver takes its clock from the tree net within 60 um whose arrival brings
the stage nearest its target, and delay buffers at its input, each of the
cell that comes closest, take up the rest, three at most. The clock tree
stage's port-register and early-branch rules leave these gates alone.

The table below gives the stage's clock at each corner and mode, the least
and most arrival over its 576 registers, midway between early and late, and
that of its gates' clock pins, against the mean of the top on the
partition's views, as sign-off times it, and of flat timing, and the
enable's setup slack on the views. All come from scripts/flat_timing.tcl, one
session a mode and corner, on the final parasitics (for 3.0 those of its
sign-off run). Sign-off itself reads the enable at +63.0 ps on 3.0.1.

.. table:: First stage clock (ps)

   ======= ========= ============= ============= ========== ========== ============
   Layout  Mode      Registers     Gates' clock  Mean,      Mean,      Enable setup,
                                   pins          sign-off   flat       sign-off
   ======= ========= ============= ============= ========== ========== ============
   3.0     func SS   412.7..430.9  247.9         410.7      398.6      +47.8
   3.0     func FF   215.6..228.5  132.7         219.6      216.2      +211.6
   3.0     shift SS  412.7..430.9  247.9         410.6      398.8      n/a
   3.0     shift FF  215.6..228.5  132.7         219.6      216.3      n/a
   3.0.1   func SS   381.4..387.0  312.8..315.3  409.8      400.6      +61.7
   3.0.1   func FF   204.8..209.6  169.4..171.9  218.9      216.2      +215.3
   3.0.1   shift SS  381.4..387.0  312.8..315.3  410.8      401.2      n/a
   3.0.1   shift FF  204.8..209.6  169.4..171.9  219.4      216.4      n/a
   ======= ========= ============= ============= ========== ========== ============

The shift mode holds the gates open with the scan enable, so their enable has
no setup there.

15.4 Pass-Through Padding
-------------------------

A pass-through path that still lies under the bar is padded by the ECO, on
its extracted wires, with an HB2xp67 delay cell before its register, three at
most. Its bar at each corner is 10 ps plus the difference of the top's mean
and the flat mean, which the ECO reckons from the partition's views (the mean
clock arrival of the partition's 1,282 registers from its clock pin, and
their count) and the clock arrival at each partition's pin, plus 3 ps for
the early arrival of flat timing's reference register, which read up to
2.9 ps below its mean on the layouts of record R16. On the 3.0.1 layout the
bars were 26.5 ps at SS and 16.7 ps at FF, and 32 of the 576 data paths got
one cell. Hold repair on the global routes and the ECO's general hold repair
leave these paths alone, since on the global routes' estimate they read about
10 ps under their extracted hold, and the general repair padded them to its
margin at both corners at once. The ``txp_in_`` paths carry 1.07 cells each
on average, port buffer included.

15.5 Header Registers and Hold Cells
------------------------------------

The port-register rule of the clock tree stage now treats the ingress header
gates whose registers miss hold like the first stage's: each drives a
BUFx16f among each group of up to 36 of its registers, and its clock pin is
brought toward 20 ps ahead of the mean at SS by a move up the tree and delay
buffers, as far as its enable keeps 20 ps of setup. In the clean run of
record R16 the registers of ingress 0 and 1 came 13 to 19 ps ahead at SS.
Ingress 2's gate found no earlier tree net within the move's limit and its
registers stayed 5 to 7 ps after the mean, and those of ingress 3, which the
rule did not take, came 7 to 18 ps ahead through the early-branch rule. In the partition, the request registers keep the tree
builder's buffers and the 15 ps advance of 3.0, since with buffers of their
own the partition's setup fell from +72.4 to +60.4 ps in the flow.

The top's hold repair may take the kit's HB delay cells, which the
platform's ban on fractional drives keeps from every other step. At FF the
HB4xp67 gives 36 ps for 0.102 um2, 1.6 times a BUFx2's delay for its area.
The top's setup repairs now aim at 45 ps, since sizing for area had left the
pass-through outputs at +19 ps on one working layout.

15.6 Hold Buffers by Group
--------------------------

The hold buffers of the top are counted by the start of their path with
``make hold-buffers``: a pass-through or header input, another input, a
path into a scan input, or another path between registers. The counts of
release 2.0 and 3.0 come from their final layouts.

.. table:: Hold buffers of the top by path group

   ================== ========= ========= ========= ==============
   Group              2.0       3.0       3.0.1     3.0.1 over 2.0
   ================== ========= ========= ========= ==============
   ``txp_in_``        698       2,012     37        -95%
   ``hdr*_``          1,063     1,554     631       -41%
   other inputs       4         7         38        +34 buffers
   scan paths         1,557     2,002     1,589     +2%
   internal paths     884       1,083     1,301     +47%
   all                4,206     6,658     3,596     -15%
   ================== ========= ========= ========= ==============

Release 2.0 had 698 hold buffers on the pass-through inputs, 1.2 a path, and
not the port buffer alone as section 14.4 said. Two groups grew by more than
5% over 2.0, for these reasons.

* Internal paths. The first stage now launches about 25 ps ahead of the
  mean, so its paths into the second stage, which stays near the mean, took
  174 buffers that 2.0 did not need. Paths from the partitions into
  ``response_xbar`` took 327 against 120 (263 in 3.0), and paths into
  ``bist_top`` and ``control`` 154 against 30; these two were not traced
  further.
* Other inputs. ``cfg_wdata`` into ``control``'s ``ctl_clk`` registers took
  37 buffers against 4. The worst of those paths keeps +46.6 ps of hold at FF
  on the final layout, so they were padded on earlier estimates that the
  final wires do not bear out; this was not traced further.

Clocking the second stage ahead as well would take back most of the first
group's 174 buffers, and is left for a later base.

In release 3.0 the groups other than ``txp_in_`` held 4,646 buffers, 440 over
all of 2.0's. The header and scan groups took most of that (+491 and +445 over
2.0). Three of the four ingress header gates clocked their registers 5 to
10 ps later than in 2.0 at FF (2.0: 2.7 to 13.1 ps ahead of the mean, 3.0: up
to 5.9 ps after it), and the 3.0 flow read hold 9 ps low at FF on every port
path from its reference register, and lower still on long wires from the
router's extraction, so it padded those paths and the scan hops out of the
header registers past what sign-off needed. In 3.0.1 the flow reads hold as
sign-off does, three of the header gates clock their registers ahead of the
mean (section 15.5), and the hold repair takes delay cells.

15.7 Drop
---------

The top's worst drop of release 3.0, 1.81% on VSS at the east end of the
ingress fence (46.1, 137.4 um), sat under three leaf buffers of the ingress
header gates' trees, which the tree builder had stacked where the fence's
rows end, and which switch every cycle. In 3.0.1 each header gate drives
buffers of its own among its registers, and that node reads 1.27%. The
worst node is now at the east end of the rows beside the north epoch macros
(155.0, 162.3 um), where release 2.0 had its worst (1.70%), among 76 output
buffers of ``txp_out_`` and the second stage's registers: it reads 1.84% on
VSS, within the top's 2.0% share. The setup repair at its 45 ps margin took
427 of the top's port buffers to SLVT, against 71 in 3.0, and left
``txp_out_`` at +100.1 ps of setup, which raises that area's current. The
grid stays as sized, since the cause does not lie in it.

15.8 Results
------------

The clean-checkout sign-off of record R16 (commit 565e4c0) gives the
figures below, beside those of release 2.0 (record R12) and 3.0 (record
R15).

.. table:: Figures of releases 2.0, 3.0 and 3.0.1

   ============================== ================ ================ ================
   Figure                         2.0 (R12)        3.0 (R15)        3.0.1 (R16)
   ============================== ================ ================ ================
   Setup, worst, SS, partition    +68.6 ps         +73.1 ps         +73.2 ps
   Hold, worst, FF, partition     +16.1 ps         +14.7 ps         +17.0 ps
   Setup, worst, SS, top          +46.1 ps         +18.2 ps         +63.0 ps
   Hold, worst, FF, top           +8.4 ps          +9.2 ps          +10.2 ps
   Hold, worst, FF, top, shift    n/a              n/a              +11.4 ps
   ``txp_in_`` cells a path       2.2              4.5              1.07
   ``txp_out_`` setup, SS         +48.6 ps (views) +66.8 ps (views) +100.1 ps
   Hold buffers, top              4,206            6,658            3,596
   Drop, worst rail, partition    0.340%           0.313%           0.313%
   Drop, worst rail, top          1.702%           1.808%           1.844%
   Power at peak, top             367.2 mW         368.0 mW         366.6 mW
   SLVT share, partition, top     1.8%, 4.2%       0.9%, 2.9%       0.9%, 10.0%
   Synthesized cells, top         16,528           16,652           16,589
   Placed cell area, partition    1,188.3 um2      1,202.9 um2      1,212.1 um2
   Placed cell area, top          3,401.4 um2      3,626.6 um2      3,286.7 um2
   Wire length, partition         88,457 um        88,734 um        88,862 um
   Wire length, top               377,867 um       380,274 um       372,050 um
   ============================== ================ ================ ================

Against the targets of release 3.0.1 the top's worst setup is +63.0 ps (at
least +40), its worst hold +10.2 ps in func mode and +11.4 ps in shift mode
(at least +8), its placed cell area 3,286.7 um2 (at most 3,470), the
``txp_in_`` paths carry 1.07 cells each (at most 1.25), flat timing holds
them to +13.6 ps at FF and +27.1 ps at SS in func mode and +14.3 ps and
+27.1 ps in shift mode (at least +10), and ``txp_out_`` has +100.1 ps of
setup. The partition keeps its 3.0 figures within 2.3 ps and 0.8% of cell
area. The worst setup path of the top is ``txp_in_valid`` into the enable of
the seventh first-stage gate.

16 Release 3.0.2: The 1.2 GHz Grade
===================================

16.1 Grades
-----------

Release 3.0.2 adds a faster speed grade of the same function: ``clk`` at
833 ps (1.2 GHz), ``ctl_clk`` divided from it at 1,666 ps and scan shift at
10 ns. Setup and hold uncertainty (27 and 8 ps) and the 5% derates are not
scaled with the period. One layout serves both grades. The flow closes both
levels at 833 ps, and the same GDS, netlists and views are signed off at
1.1 GHz under ``fqr_bank`` and ``fqr_top`` and at 1.2 GHz under
``fqr_bank_1200`` and ``fqr_top_1200``. Each configuration gives the period
to the constraints as the variable ``CLK_PERIOD_PS`` of its modes, and the
testbench of the 1.2 GHz configurations runs at 833 ps from a design
description of that grade. The RTL, the testbench and ``REVISION`` (0x0300)
are those of release 3.0.1.

The SRAM power estimates are at full access rate, so at 833 ps they are
909/833 of the 1.1 GHz figures, rounded up: 2.2 mW for a way macro, 1.75 mW
for a path macro and 3.85 mW for an epoch copy. The top's 1.2 GHz
configuration counts each partition with the power of the partition's own
1.2 GHz run.

16.2 Shares and Budgets
-----------------------

One SDC for each level and mode serves both grades. The clock, the reset
bound and every port budget are derived from the period. Each share is the
larger of the 1.1 GHz budget over 909 ps and the 1.2 GHz limit's whole
percent, rounded up, so that the file meets the budgets of both grades: 364
of 909 ps is 40.045%, above 40%, while 818 of 1,818 ps is 44.994%, under 45%.

.. table:: Shares of the top's port budgets

   ============================================================= ======= ======= ======== ========
   Ports                                                         Clock   Share   909 ps   833 ps
   ============================================================= ======= ======= ======== ========
   ``hdrN_`` inputs, ``scan_in`` (func)                          clk     40.045% 364.0 ps 333.6 ps
   ``hdrN_ready``, ``resN_``, ``ctl_phase``, ``scan_out`` (func) clk     50.056% 455.0 ps 417.0 ps
   ``cfg_`` inputs and outputs                                   ctl_clk 45%     818.1 ps 749.7 ps
   ``txp_in_``, ``txp_out_``                                     clk     55.006% 500.0 ps 458.2 ps
   ``rst_n``, ``ctl_rst_n``, maximum delay                       none    100%    909 ps   833 ps
   ============================================================= ======= ======= ======== ========

``ctl_phase`` stays a ``clk`` output under the results' share. Scan shift
keeps 3 ns on every port at both grades. The partition's budgets are derived
again for 833 ps. Its requests, control, BIST and scan ports are registered
on both sides and keep half the cycle (50.056%, 417.0 ps at 833 ps). The
responses keep 300 ps, because the part of the path that the top needs, its
four-way select into the response crossbar register with setup, takes about
240 ps at either period, and the partition's own part, from its edge
registers to the pins, has 533 ps at 833 ps.

Registers on port paths must lie within 5% of the period of the mean clock
arrival at every corner: 41.65 ps at 833 ps, against 45.45 ps at 909 ps. The
flow's port and clock rules are held to the smaller window (section 16.5).

16.3 Gap
--------

Before any change, the routed 3.0.1 databases were timed at 833 ps by the
sign-off command in both modes at SS and FF, and the endpoints were grouped
by ``scripts/path_groups.py`` (runs/R17_gap_table.txt). The table gives the
worst setup at SS and hold at FF in mode func, with the failing endpoints.

.. table:: The 3.0.1 layouts at 833 ps, mode func

   ============================== ================= ===========
   Group                          Setup, SS         Hold, FF
   ============================== ================= ===========
   partition, path-table update   -2.8 ps, 7 fail   +17.0 ps
   partition, way read and ECC    +0.3 ps           +26.1 ps
   partition, key compare         +14.5 ps          +18.0 ps
   partition, BIST                +5.7 ps           +19.1 ps
   partition, ports               +73.4 ps          +21.0 ps
   top, clock divider             -1.4 ps, 1 fail   +17.6 ps
   top, request crossbar          +4.8 ps           +15.9 ps
   top, pass-through              +28.8 ps          +11.7 ps
   top, ingress                   +48.0 ps          +10.2 ps
   top, response crossbar         +54.0 ps          +16.0 ps
   top, epoch check               +57.1 ps          +13.8 ps
   top, results                   +145.4 ps         +53.7 ps
   top, control port              +347.4 ps         +68.6 ps
   top, internal ``ctl_clk``      +134.7 ps         +16.4 ps
   top, ``clk`` to ``ctl_clk``    +180.9 ps         +25.0 ps
   top, ``ctl_clk`` to ``clk``    +58.7 ps          +62.8 ps
   top, scan shift (shift mode)   +9,165.6 ps       +11.7 ps
   ============================== ================= ===========

Only two groups failed. The partition's path-table update loop missed by
2.8 ps on seven write-data inputs of the path macros, and the top's clock
divider by 1.4 ps on one path. The top also failed ``min_period`` on the
partitions' clock pins by 3.6 ps, the partition's own update loop as its view
carries it. The control port and the internal ``ctl_clk`` paths lost 83.7
and 76.0 ps, from +431.1 ps and +210.7 ps on the same layouts at 1.1 GHz,
and kept +347.4 ps and +134.7 ps. Hold does not depend on the period and
stood as in 3.0.1.

16.4 Fixes by Cause
-------------------

The gap called for no RTL change. The path-table update stays in one cycle
and the way read keeps its 218 ps of access.

* Path-table update loop. The loop launches from the registers of stage 9,
  behind a clock gate and two buffer levels, 36 ps after the path macros'
  write clock. Synthesis and repair at 833 ps map the loop for the shorter
  cycle, and it closes at +45.5 ps. The late launch is kept: clocking
  stage 9 earlier would take the same time from the hold of the path macros'
  write data, whose pins need about 50 ps at every corner, and would add hold
  buffers on 64 bits of each of six macros for a loop that meets its setup.
* Clock divider. The path from the divider's register to the early reset of
  the control domain closes with synthesis and repair at 833 ps.
* Port registers. At 833 ps the tree's deepest branch over the spine clocked
  about 250 registers of the request crossbar, the epoch checks and
  ``bist_top`` 37 to 46 ps after the mean, outside the 41.65 ps window; two of
  the request crossbar's registers on the partitions' request pins failed
  sign-off's port skew at 43.7 ps (working layout A of record R17). One BUFx8
  drove 13 leaf buffers over the spine, 85 ps from its input to theirs. The
  clock tree stage now gives a buffer whose ungated leaves come more than
  20 ps after the mean on placement wires a BUFx24, and moves a leaf that is
  still late up the tree (section 16.5). The latest registers now come
  34.8 ps after the mean at SS. On the released top the rule moved every leaf
  of the two drivers that it had resized, which are left with no load
  (0.87 um2); a driver whose leaves all move should be taken out.
* Sizing and threshold. The repairs reach their margins above the +10 ps
  setup target (section 16.5) with 1.8% of SLVT cells at the partition
  and 11.5% at the top, against 0.9% and 10.0% in 3.0.1.

16.5 Margins
------------

The flow's margins are derived again for 833 ps.

.. table:: Flow margins at 833 ps

   ================================ ========= ========= ===============================================
   Margin                           3.0.1     3.0.2     Reason
   ================================ ========= ========= ===============================================
   setup repair, partition          0 ps      15 ps     +10 ps target, sign-off reads the flow's routed
                                                        slack within 1 ps, 5 ps for the ECO
   setup repair, top                45 ps     20 ps     +10 ps target, 10 ps for the ECO's buffers
   ECO setup, partition, top        60, 45 ps 15, 20 ps as the repair
   hold repair (global route, ECO)  4, 10 ps  4, 10 ps  independent of the period
   port register advance            15, 20 ps 15, 20 ps inside 41.65 ps with 21.65 ps to spare
   early gated tree limit           30 ps     30 ps     11.65 ps of the window left for the wires
   late leaf limit (new)            none      20 ps     routing added 10 to 13 ps to the spine's
                                                        leaves, which leaves 8 ps of the window
   first stage, ahead of the mean   30 ps     30 ps     11.65 ps of the window left at SS
   ================================ ========= ========= ===============================================

The first stage's offset comes from hold and not from the period (section
15.3). At 833 ps it is aimed at 30 ps ahead of the mean at SS, 11.65 ps inside
the window. On the final layout it lies 29.6 to 34.8 ps ahead at SS, its
earliest register 6.85 ps inside the window, and 13.8 to 18.0 ps at FF, and
the ``txp_in_`` flat hold bar of +10 ps holds at both periods (section 16.8).

The ECO's hold repair pads only the ends that miss its margin. Without that
option the router's repair also padded ends that met it, to keep something in
hand: on the first 833 ps layout it added 1,042 buffers, every one on an end
13 ps or more over the 10 ps margin.

16.6 Drop and Grid
------------------

At the 1.2 GHz peak, 400.1 mW, the 3.0.1 layout reads 2.013% on VSS, over
the top's 2.0% share, and 1.979% on VDD. Both worst nodes lie at the east end
of the rows beside the north epoch macros, at (155.0, 162.3) and
(154.9, 163.6) um, among the second stage's registers and the port buffers of
``txp_out_``. The drop map is even along the spine's straps and peaks only
there, so the cause is the current of the cells in those rows and not the
grid. The 3.0.2 layout, closed at 833 ps, puts fewer cells there: a 20 um
square about the node holds 730 cells against 808, with 56 hold buffers
against 88 and 164 of the second stage's registers against 179, though more
of them are SLVT (264 against 88). At the same peak,
400.0 mW, its worst rail reads 1.778% on VSS at (154.4, 162.3) um and 1.718%
on VDD at the pins of ``u_bank0``, within the 1.9% aim.

.. table:: Worst drop of the top at the 1.2 GHz peak

   ================================ ========== ========== ======= ================================
   Layout                           VDD        VSS        Power   Worst VSS node
   ================================ ========== ========== ======= ================================
   3.0.1 (record R16)               1.979%     2.013%     400.1   (155.0, 162.3) um, output buffer
   3.0.2 (record R17, clean run)    1.718%     1.778%     400.0   (154.4, 162.3) um, output buffer
   ================================ ========== ========== ======= ================================

The grid is as sized in release 2.0. M8 and M9 are at full width, and denser
straps or more via stacks on the spine's lower layers, where the crossbars
and the pass-through bus need the tracks, were not tried, since the layout
met the aim without them. At 1.1 GHz the same layout reads 1.717% (VDD) and
1.643% (VSS). The partition reads 0.299% of its 0.4% share at the 1.2 GHz
peak and 0.275% at 1.1 GHz.

16.7 Hold Buffers by Group
--------------------------

The top's hold buffers are counted as in section 15.6, on the final layout
of each release.

.. table:: Hold buffers of the top by path group

   ================== ========= ========= ========= ============
   Group              2.0       3.0.1     3.0.2     3.0.2 over 2.0
   ================== ========= ========= ========= ============
   ``txp_in_``        698       37        284       -59%
   ``hdr*_``          1,063     631       716       -33%
   other inputs       4         38        13        +9 buffers
   scan paths         1,557     1,589     955       -39%
   internal paths     884       1,301     683       -23%
   all                4,206     3,596     2,651     -37%
   ================== ========= ========= ========= ============

The internal paths' buffers of 3.0.1 were traced on the first 833 ps layout,
which had 956 of them.

* Partition responses into ``response_xbar`` (415). The partitions' clock
  pins sit near the tree's root, and the crossbar's registers come up to
  20 ps after the mean at FF. Most ends met the 4 ps margin of the global
  route's repair before it padded them, and the final paths kept at least
  55.8 ps. Without the buffers about 17 of the 136 ends would miss hold.
* Partition ready and BIST outputs into ``bist_top`` (65), and paths between
  ``control`` and the ``clk`` units (100). These are same-edge paths. The
  ``ctl_clk`` tree starts after the divider and the select cell, about 25 ps
  after ``clk``'s mean at FF, which helps hold on them, and none or almost
  none of these buffers were needed.
* ``cfg_wdata`` into ``control`` (36). The input's minimum delay counts from
  the ``ctl_clk`` reference register, whose early arrival is set against the
  capture register's late arrival with no credit for their shared tree, so a
  path needs about 49 ps at FF. The global route's repair padded them to its
  margin, and the final paths keep 23 to 46 ps. The flow's reference is
  sign-off's within 0.5 ps.

In each case the cause is the same: the router's hold repair pads ends that
already meet its margin. The ECO's repair now pads only ends that miss
(section 16.5). The first 833 ps layout (working layout A of record R17) had
3,576 hold buffers, and the released layout, with that option and the
late-leaf rule, has 2,651. The global route's repair keeps its behaviour,
because it also turns the pass-through inputs' port buffers into delay cells,
and without it the ECO's pass-through rule took 346 buffers in place of 77.
The first stage's paths into the second took none on the 833 ps layouts.

Two groups grew over 3.0.1. The ECO pads each pass-through input to the flat
bar plus the difference between the top's mean clock arrival and the flat
design's, and that difference is 20.3 ps at SS and 5.7 ps at FF on the 3.0.2
layout, against 9.2 ps and 2.7 ps in 3.0.1, so these inputs took 284
buffers (1.49 cells a path, 3.0.1: 1.07). The header inputs took 716 against 631 in
the global route's repair, which still pads ends over its margin.

16.8 Results
------------

The clean-checkout sign-off of record R17 (commit 81df897, and ``fqr_top``
again at ecd2440 on the same layouts) gives the figures below at both grades,
beside those of release 3.0.1 (record R16) at 1.1 GHz.

.. table:: Figures of releases 3.0.1 and 3.0.2

   ============================== ================ ================ ================
   Figure                         3.0.1, 1.1 GHz   3.0.2, 1.1 GHz   3.0.2, 1.2 GHz
   ============================== ================ ================ ================
   Setup, worst, SS, partition    +73.2 ps         +105.6 ps        +45.5 ps
   Hold, worst, FF, partition     +17.0 ps         +10.6 ps         +10.6 ps
   Setup, worst, SS, top          +63.0 ps         +56.7 ps         +22.5 ps
   Hold, worst, FF, top, func     +10.2 ps         +10.0 ps         +10.0 ps
   Hold, worst, FF, top, shift    +11.4 ps         +10.0 ps         +10.0 ps
   ``txp_out_`` setup, SS         +100.1 ps        +115.6 ps        +81.4 ps
   ``txp_in_`` flat, func, FF/SS  +13.6/+27.1 ps   +14.5/+16.0 ps   +14.5/+16.0 ps
   ``txp_in_`` flat, shift, FF/SS +14.3/+27.1 ps   +14.6/+16.3 ps   +14.6/+16.3 ps
   ``txp_in_`` cells a path       1.07             1.49             1.49
   Port registers from the mean   28.3 ps          34.8 ps          34.8 ps
   Hold buffers, top              3,596            2,651            2,651
   Drop, worst rail, partition    0.313%           0.275%           0.299%
   Drop, worst rail, top          1.844%           1.629%           1.778%
   Power at peak, partition       81.2 mW          81.2 mW          88.5 mW
   Power at peak, top             366.6 mW         366.5 mW         400.0 mW
   SLVT share, partition, top     0.9%, 10.0%      1.8%, 11.5%      1.8%, 11.5%
   Synthesized cells, top         16,589           16,610           16,610
   Placed cell area, partition    1,212.1 um2      1,192.2 um2      1,192.2 um2
   Placed cell area, top          3,286.7 um2      3,229.3 um2      3,229.3 um2
   Wire length, partition         88,862 um        89,927 um        89,927 um
   Wire length, top               372,050 um       376,304 um       376,304 um
   Lookup rate, workload          2,200.2 M/s      2,200.2 M/s      2,401.0 M/s
   ============================== ================ ================ ================

Against the targets of release 3.0.2, at 833 ps the partition has +45.5 ps
and the top +22.5 ps of setup (at least +10), and both hold at least
+10.0 ps in both modes (at least +8). The placed cell areas, 1,192.2 um2 and
3,229.3 um2, lie under 3.0.1's, and so under the 1,333 and 3,615 um2 that
allowed 10% more: the repairs at 833 ps cost area that the ECO's fewer hold
buffers gave back. The workload runs at 2,401.0 M lookups/s at 833 ps with
15 cycles of latency, and the top's worst path at both grades is
``txp_in_valid`` into the enable of the seventh first-stage gate.

17 Release 3.0.3: Reset Edges, Scan and Capture
===============================================

17.1 Changes
------------

Release 3.0.3 mends four faults of release 3.0.2 and lays out the top again.
Both levels were rebuilt from the RTL, and the partition came out as in 3.0.2.
Each change has a test that fails on the design before it.

.. table:: Changes of release 3.0.3

   ========================== ============================================= ==========================================
   Fault                      Change                                        Test
   ========================== ============================================= ==========================================
   ``CMD_OP`` refused during  ``control`` refuses it at the port, so it      refused-command cases of the ``bist``
   BIST changed ``CMD_OP``    changes no register (Interface                test
   and ``CMD_RESULT``         Specification, section 6.1)
   Header taken at the edge   a copy of the core reset's second retiming    held-header cases of the ``core_reset``
   at which the ingress       flop gates every ``hdrN_ready`` from edge     test
   logic resets               *c* + 2 (section 2.3)
   Control transfer taken at  the readies take a reset one ``ctl_clk``      held-transfer cases of the ``ctl_reset``
   the edge at which the      edge ahead of the other control registers     test
   control registers reset    (section 2.3)
   Retiming flops of both     flops stay plain by master, and the scan      scan chain check, which fails on the
   synchronizers out of scan  check fails on any other plain flop           3.0.2 netlists
                              (section 7.1)
   Scan capture timed in no   mode capture at the top, repaired and signed  sign-off of ``fqr_top`` and
   mode                       off at SS and FF (section 7.1)                ``fqr_top_1200``, flat timing
   ========================== ============================================= ==========================================

On the 3.0.2 layout, timed in mode capture by the sign-off command, the worst
capture hold at FF is +10.0 ps, and +10.1 ps between ``ctl_clk`` registers and
``clk`` registers, against +16.9 ps for the same group in func mode: that
layout met capture, with less margin than func.

17.2 Flow
---------

The layout needed four changes of the flow, each found on a run of this
release (record R18).

* The test modes' scenes get their parasitics before their constraints are
  read. Without them the capture and shift scenes of the ECO read the clock
  tree 80 ps short at FF and counted the port budgets from a register far from
  the mean, and the ECO padded 1,775 ends that sign-off found met, which cost
  17 ps of setup.
* The first stage's clock tap is judged against the mean that each candidate
  gives, since the stage holds one register of ``clk`` in seven. Judged
  against the mean from before, the stage came 42.5 ps ahead of the mean on
  the routed top, over the 41.65 ps that sign-off allows at ports at 833 ps.
* The ECO holds every cell that its repairs left unchanged in place while it
  legalizes the new ones. Moved by a few sites, an unchanged buffer lost its
  net's upper-layer route, and its input read 347 ps of slew against the
  kit's 320 ps.
* The repair on the global routes keeps a 20% slew margin, as the scan
  enable's repair does.

17.3 Results
------------

The clean-checkout sign-off of record R18 gives the figures below, beside
those of release 3.0.2 (record R17). The partition's layout is that of
3.0.2, since neither its RTL nor its flow results changed.

.. table:: Figures of releases 3.0.2 and 3.0.3

   ============================== ================ ================ ================ ================
   Figure                         3.0.2, 1.1 GHz   3.0.2, 1.2 GHz   3.0.3, 1.1 GHz   3.0.3, 1.2 GHz
   ============================== ================ ================ ================ ================
   Setup, worst, SS, partition    +105.6 ps        +45.5 ps         +105.6 ps        +45.5 ps
   Hold, worst, FF, partition     +10.6 ps         +10.6 ps         +10.6 ps         +10.6 ps
   Setup, worst, SS, top          +56.7 ps         +22.5 ps         +79.7 ps         +38.4 ps
   Hold, worst, FF, top, func     +10.0 ps         +10.0 ps         +10.2 ps         +10.2 ps
   Hold, worst, FF, top, shift    +10.0 ps         +10.0 ps         +10.2 ps         +10.2 ps
   Hold, worst, FF, top, capture  not timed        not timed        +10.2 ps         +10.2 ps
   Port skew, top                 34.8 ps          34.8 ps          24.2 ps          24.2 ps
   Hold buffers, top              2,651            2,651            3,582            3,582
   Drop, worst rail, top          1.629%           1.778%           1.719%           1.876%
   Power at peak, top             366.5 mW         400.0 mW         366.8 mW         400.2 mW
   Synthesized cells, top         16,610           16,610           16,671           16,671
   Placed cell area, top          3,229.3 um2      3,229.3 um2      3,303.3 um2      3,303.3 um2
   Wire length, top               376,304 um       376,304 um       380,009 um       380,009 um
   Lookup rate, workload          2,200.2 M/s      2,401.0 M/s      2,200.2 M/s      2,401.0 M/s
   ============================== ================ ================ ================ ================

Against the targets, at 833 ps the top has +38.4 ps of setup (at least +10)
and +10.2 ps of hold in all three modes (at least +8). The top's placed cell
area, 3,303.3 um2, lies under its 3,615 um2. The 931 hold buffers more than in
3.0.2 lie on the scan paths (1,405 against 955), the header inputs (854
against 716), the internal paths (965 against 683) and the pass-through
inputs (354 against 284). They were not traced to the mode that asked for
them. The drop at the 1.2 GHz peak rose to 1.876%, within the 1.9% aim,
at the node of 3.0.2 beside the north epoch macros.

18 Release 3.0.4: Writes Taken in a Control Reset
=================================================

18.1 Changes
------------

Release 3.0.4 mends one fault of release 3.0.3 and lays out the top again.
Both levels were rebuilt from the RTL, and the partition came out as in 3.0.3.
The change has a test that fails on the design before it.

.. table:: Change of release 3.0.4

   ========================== ============================================= ==========================================
   Fault                      Change                                        Test
   ========================== ============================================= ==========================================
   Write taken at edge        the starts and clears sent into the core are  write sweep of the ``ctl_reset`` test,
   *a* + 2 to *a* + 4 of a    gated by a copy of the domain reset, which    25 cases, of which 15 fail on the 3.0.3
   control reset lost its     rises one divided edge after the ready        RTL
   action in the core         reset (section 2.3)
   ========================== ============================================= ==========================================

The ready registers load one divided edge ahead of a handshake, so the port
can take a write at every ``ctl_clk`` edge up to *a* + 4, and no registered
ready can refuse it earlier. The gate of the starts, the clears and the port
enable write therefore rises only with the domain reset, after the start of
the last write that the port can take has reached the core at the first
``clk`` edge after its handshake. The edges at the ports are given in the
Interface Specification, sections 2.2, 4.3 and 4.4. The same release states
in section 2.2 of the Interface Specification that the last result of a core
reset comes at edge *c* + 2, as the design of 3.0.3 already did.

18.2 Flow
---------

The new synthesis gave the top another clock tree, and three changes of the
flow were needed to sign it off, each found on a run of this release (record
R19).

* A clock gate whose registers come more than 20 ps after the mean on
  placement wires moves up the tree towards it, as far as the setup of its
  enable and registers keeps the 20 ps reserve of the port rules. The first
  layout clocked the 32 registers behind the read gate of
  ``u_epoch_check0`` 44 ps after the mean, and one of them, the end of scan
  chain 10, failed port skew at 833 ps with 43.3 ps against 41.65 ps. No gate
  of the released layouts comes that late.
* A top scan chain ends on the flop nearest its end that no clock gate
  drives, since the path from the last flop to the scan output is a port
  path and the trees behind gates are balanced coarsely. A later layout
  failed port skew with 42.8 ps at the gated end of chain 15, whose gate had
  no setup room to move. Chain 1 holds only gated flops of ``u_ingress2`` and
  keeps its end. The partition's chains keep theirs, since its port skew is
  14.2 ps.
* A bin that holds a spare cluster and that the timing-driven placement
  leaves over the placement density is relieved to 56% (section 14.3). The
  first clean run failed the spare report at the top with 60.4% in the bin of
  cluster c09.

The partition's layout comes out as in 3.0.3 under all three, since none of
them acts on it.

18.3 Results
------------

The clean-checkout sign-off of record R19 gives the figures below, beside
those of release 3.0.3 (record R18). The partition's figures are those of
3.0.3, since its DEF is the same.

.. table:: Figures of releases 3.0.3 and 3.0.4

   ============================== ================ ================ ================ ================
   Figure                         3.0.3, 1.1 GHz   3.0.3, 1.2 GHz   3.0.4, 1.1 GHz   3.0.4, 1.2 GHz
   ============================== ================ ================ ================ ================
   Setup, worst, SS, partition    +105.6 ps        +45.5 ps         +105.6 ps        +45.5 ps
   Hold, worst, FF, partition     +10.6 ps         +10.6 ps         +10.6 ps         +10.6 ps
   Setup, worst, SS, top          +79.7 ps         +38.4 ps         +60.2 ps         +26.0 ps
   Hold, worst, FF, top, func     +10.2 ps         +10.2 ps         +10.1 ps         +10.1 ps
   Hold, worst, FF, top, shift    +10.2 ps         +10.2 ps         +10.1 ps         +10.1 ps
   Hold, worst, FF, top, capture  +10.2 ps         +10.2 ps         +10.1 ps         +10.1 ps
   Port skew, top                 24.2 ps          24.2 ps          29.8 ps          29.8 ps
   Hold buffers, top              3,582            3,582            2,287            2,287
   Drop, worst rail, top          1.719%           1.876%           1.632%           1.781%
   Power at peak, top             366.8 mW         400.2 mW         366.2 mW         399.6 mW
   Synthesized cells, top         16,671           16,671           16,638           16,638
   Placed cell area, top          3,303.3 um2      3,303.3 um2      3,215.2 um2      3,215.2 um2
   Wire length, top               380,009 um       380,009 um       374,909 um       374,909 um
   Lookup rate, workload          2,200.2 M/s      2,401.0 M/s      2,200.2 M/s      2,401.0 M/s
   ============================== ================ ================ ================ ================

Against the targets, at 833 ps the top has +26.0 ps of setup (at least +10)
and +10.1 ps of hold in all three modes (at least +8). The top's placed cell
area, 3,215.2 um2, lies under its 3,615 um2. The worst setup path at 833 ps
is now the enable of the pass-through's first-stage gates from
``txp_in_valid``, which the first stage's clock, ahead of the mean, makes
short. The drop at the 1.2 GHz peak is 1.781%, within the 1.9% aim.
