.. ============================================================================
.. interface.rst : ports, registers and behaviour seen at them
.. ============================================================================

=====================================
Isopoda-FQR Interface Specification
=====================================

1 Overview
==========

``fqr_top`` resolves parsed RDMA receive headers to the queue-pair context
that owns each network path. Four ingress ports take one header descriptor
each over valid/ready. The 42-bit key of a header is hashed to one of four
``fqr_bank`` partitions, where a six-way set-associative table gives the
12-bit context index and a path record gives the expected PSN of that path.
The path epoch of the hit entry is then checked against the per-context
epoch table, and the result leaves on the result port of the same number.
Software manages the tables through an AXI4-Lite control port, and a
576-bit payload bus of the transmit engine passes through the block with
a fixed latency of two cycles.

All times below are in cycles of ``clk`` unless stated. An edge means a
rising edge of ``clk``. A transfer on a valid/ready pair happens at an edge
at which both are sampled high.

2 Clocks and Resets
===================

2.1 Clocks
----------

The block has one clock input. The control clock is made inside. One layout
serves two speed grades, which differ only in the period of ``clk``.

.. table:: Clocks

   =========== =============================== ========== ========== =====================================
   Clock       Source                          1.1 GHz    1.2 GHz    Domain
   =========== =============================== ========== ========== =====================================
   ``clk``     port ``clk``                    909 ps     833 ps     everything but the control port
   ``ctl_clk`` ``clk`` divided by two inside   1,818 ps   1,666 ps   AXI4-Lite port and its registers
   =========== =============================== ========== ========== =====================================

Every rising edge of ``ctl_clk`` coincides with a rising edge of ``clk``.
The chip finds which ones from ``ctl_phase``, a ``ctl_clk`` register that is
low while the control domain is in reset and toggles at every rising edge of
``ctl_clk`` after that. A monitor that samples ``ctl_phase`` at every ``clk``
edge sees it change at edge *n* + 1 exactly when edge *n* was a ``ctl_clk``
edge. ``ctl_phase`` is timed against ``clk`` like any other output.

In scan shift mode (``test_mode`` = 1) ``ctl_clk`` is ``clk`` itself.

2.2 Resets
----------

``rst_n`` and ``ctl_rst_n`` are active-low and may be asserted at any time.
Each is synchronized to ``clk`` inside, so both its assertion and its
release act on the block on a ``clk`` edge. Let edge *c* be the first edge
at which ``rst_n`` is sampled low, and edge *k* the first edge at which the
reset input is sampled high after a low period.

.. table:: What each reset does

   ============== =========================================================== ===================================================
   Reset          Resets                                                      Leaves running
   ============== =========================================================== ===================================================
   ``rst_n``      lookup pipeline, FIFOs, tables, epoch copies, migration,    control domain, ``ctl_clk``, ``ctl_phase``,
                  scrub, BIST, error counters, ``PORT_ENABLE`` (2.1)          pass-through bus
   ``ctl_rst_n``  ``ctl_clk`` divider, control registers, AXI4-Lite state     lookups, commands already passed to the core,
                                                                              migration, scrub, BIST, pass-through bus
   ============== =========================================================== ===================================================

Core reset (``rst_n``):

* Up to edge *c* + 1 every ``hdrN_ready`` is as it would be without the
  reset. From edge *c* + 2, the edge at which the ingress logic takes the
  reset, every ``hdrN_ready`` is low, and from edge *c* + 3 no result is
  produced, until initialization ends. Headers accepted before the reset reached the pipeline may be
  lost, and no result is owed for them.
* The control port sees the core in reset from edge *c* + 3. A write whose
  handshake comes at *c* + 3 or later finds ``STATUS.core_ready`` = 0, and a
  read of a status field handshaken at *c* + 2 or earlier may return its
  value from before the reset. Reads of the control registers complete
  normally.
* While ``STATUS.core_ready`` is 0, a command (``CMD_OP``, ``MIGRATE``,
  ``BIST_CTRL``) completes with SLVERR and no effect. A ``CMD_OP`` or
  ``MIGRATE`` whose response is raised at edge *c* + 2 or earlier completes
  as usual, and one still waiting at *c* + 3 completes with SLVERR. A write
  to ``ECC_COUNT`` whose handshake comes while ``STATUS.core_ready`` is 0
  completes with SLVERR and no effect, and a clear accepted while it was 1
  completes with OKAY (section 4.3). A write to ``PORT_ENABLE`` (2.1) whose
  handshake comes while ``STATUS.core_ready`` is 0 completes with SLVERR and
  has no effect, and the register reads 0xF.
* After release every table entry is invalid, every path record and epoch
  is zero, and the error counters are zero. Initialization clears the banks
  (256 cycles) and the epoch copies. ``hdrN_ready`` rises no later than
  edge *k* + 300. If it is first sampled high again at edge *r*, an access
  whose handshake comes at edge *r* - 1 or later finds
  ``STATUS.core_ready`` = 1, and one that comes earlier finds it 0.
* The pass-through bus keeps its two-cycle latency through the reset.

Control reset (``ctl_rst_n``):

* ``ctl_rst_n`` must be held low for at least eight ``clk`` cycles.
* ``ctl_clk`` runs on for six more ``clk`` edges after the reset has been
  synchronized, so that the control registers are cleared by a ``ctl_clk``
  edge, and then stops. Let edge *a* be the first edge at which
  ``ctl_rst_n`` is sampled low. From edge *a* + 5 until the control domain
  has left reset, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are
  low, and from edge *a* + 7 ``cfg_bvalid``, ``cfg_rvalid`` and
  ``ctl_phase`` are low as well.
* A transfer whose handshake comes at a ``ctl_clk`` edge up to *a* + 4 meets
  live registers, and such a write is carried out in the core as at any
  other time. A read, or a write that needs no answer from the core,
  raises its response at the handshake. A response raised up to edge
  *a* + 4 can be taken at a ``ctl_clk`` edge up to *a* + 6, and none is
  raised after that until the control domain has left reset. A ``CMD_OP``,
  ``MIGRATE`` or clear of ``ECC_COUNT`` whose response waits on the core may
  therefore be abandoned with no response.
* The first rising edge of ``ctl_clk`` after release is at edge *k* + 4.
  The control registers are held in reset for that ``ctl_clk`` edge and the
  next one, so the first ``ctl_clk`` edge at which they can change is edge
  *k* + 8, and ``ctl_phase`` first rises just after edge *k* + 8. The first
  AXI4-Lite transfer can be accepted at the ``ctl_clk`` edge that follows,
  edge *k* + 10.
* After power-up the control outputs are defined from edge *k* + 8 on.
* Every control register returns to its reset value, except
  ``PORT_ENABLE`` (2.1), which belongs to the core domain and keeps its
  value. A ``CMD_OP`` or ``MIGRATE`` completes in the core, and its response
  may be dropped. A clear of ``ECC_COUNT`` acts as section 4.3 states, and
  no clear waits through the reset.
* Lookups, migrations, scrub jobs and BIST continue undisturbed.

3 Ports
=======

3.1 Top-Level Ports
-------------------

Every input is sampled and every output is driven at ``clk`` edges, except
the ``cfg_`` port, which belongs to ``ctl_clk``. ``N`` is 0 to 3.

.. table:: Ports of fqr_top

   ================================== ====== ======= =====================================================
   Port                               Dir    Width   Function
   ================================== ====== ======= =====================================================
   ``clk``                            in     1       core clock, 1.1 or 1.2 GHz (see 3.3)
   ``rst_n``                          in     1       core reset, active low, asynchronous
   ``ctl_rst_n``                      in     1       control reset, active low, asynchronous
   ``hdrN_valid``                     in     1       header descriptor valid
   ``hdrN_ready``                     out    1       header accepted at this edge if valid (registered, gated by reset)
   ``hdrN_flow``                      in     20      flow label
   ``hdrN_entropy``                   in     14      path entropy
   ``hdrN_path``                      in     8       source path ID
   ``hdrN_psn``                       in     24      packet sequence number
   ``resN_valid``                     out    1       result valid for one cycle; no backpressure
   ``resN_hit``                       out    1       key found
   ``resN_stale``                     out    1       found, but the path epoch is not the context's
   ``resN_psn_state``                 out    2       0 expected, 1 ahead, 2 behind, 3 none (miss)
   ``resN_ecc_error``                 out    1       miss forced by an uncorrectable way entry
   ``resN_ctx``                       out    12      context index on a hit, else 0
   ``cfg_awvalid``, ``cfg_awready``   in/out 1       AXI4-Lite write address handshake
   ``cfg_awaddr``                     in     8       write byte address
   ``cfg_wvalid``, ``cfg_wready``     in/out 1       write data handshake
   ``cfg_wdata``                      in     32      write data
   ``cfg_wstrb``                      in     4       write strobes, read by ``ECC_COUNT`` (1.1), see 4.3
   ``cfg_bvalid``, ``cfg_bready``     out/in 1       write response handshake
   ``cfg_bresp``                      out    2       0 OKAY, 2 SLVERR
   ``cfg_arvalid``, ``cfg_arready``   in/out 1       read address handshake
   ``cfg_araddr``                     in     8       read byte address
   ``cfg_rvalid``, ``cfg_rready``     out/in 1       read data handshake
   ``cfg_rdata``                      out    32      read data
   ``cfg_rresp``                      out    2       0 OKAY, 2 SLVERR
   ``ctl_phase``                      out    1       phase of ``ctl_clk``, see 2.1
   ``txp_in_valid``                   in     1       pass-through beat valid
   ``txp_in_data``                    in     576     pass-through beat
   ``txp_out_valid``                  out    1       ``txp_in_valid`` two cycles later
   ``txp_out_data``                   out    576     ``txp_in_data`` two cycles later
   ``scan_en``                        in     1       scan shift enable
   ``test_mode``                      in     1       scan mode: ``ctl_clk`` is ``clk``
   ``scan_in``                        in     16      scan chain inputs
   ``scan_out``                       out    16      scan chain outputs
   ================================== ====== ======= =====================================================

``cfg_awprot`` and ``cfg_arprot`` are not provided. In functional operation
``scan_en`` and ``test_mode`` are 0. While ``resN_valid`` is 0 the other
result outputs of port N are 0.

3.2 Partition Ports
-------------------

``fqr_bank`` is placed four times by the top. Its functional inputs and
outputs are registered inside the partition at its edge. ``WAYS`` is the
number of ways, 6 in this design. The partition has no ready on ``req_``: it
accepts one operation at every edge.

.. table:: Ports of fqr_bank

   ====================== ====== ========== ========================================================
   Port                   Dir    Width      Function
   ====================== ====== ========== ========================================================
   ``clk``                in     1          core clock
   ``rst_n``              in     1          core reset, active low, synchronous, registered by the top
   ``ready``              out    1          tables cleared and no BIST running
   ``req_valid``          in     1          operation valid
   ``req_op``             in     2          0 lookup, 1 insert, 2 delete, 3 scrub
   ``req_tag``            in     2          source port of a lookup, returned unchanged
   ``req_set``            in     8          set (hash bits 7:0)
   ``req_key``            in     42         key of a lookup, insert or delete
   ``req_psn``            in     24         PSN of a lookup; initial expected PSN of an insert
   ``req_ctx``            in     12         context of an insert or of a scrub job
   ``req_epoch``          in     4          epoch of an insert or of a scrub job
   ``req_inject``         in     2          insert only: 0 none, 1 flip one stored bit, 2 flip two
   ``rsp_valid``          out    1          response valid, a fixed 6 edges after the request is registered
   ``rsp_op``             out    2          ``req_op`` returned
   ``rsp_tag``            out    2          ``req_tag`` returned
   ``rsp_hit``            out    1          see 5.2
   ``rsp_way``            out    3          way that hit or was written
   ``rsp_ctx``            out    12         context of the hit entry
   ``rsp_epoch``          out    4          path epoch of the hit entry
   ``rsp_psn_state``      out    2          as ``resN_psn_state``
   ``rsp_ecc``            out    2          bit 0 a single-bit error was corrected; bit 1 a way read uncorrectable
   ``rsp_count``          out    3          see 5.2
   ``bist_start``         in     1          one-cycle pulse: run March C- on every macro
   ``bist_inject``        in     2*WAYS     invert the compare of these macros (fault injection)
   ``bist_done``          out    1          high from the end of BIST until the next start
   ``bist_fail``          out    2*WAYS     bit w: way macro w failed; bit WAYS+w: path macro w failed
   ``scan_en``            in     1          scan shift enable
   ``scan_in``            in     4          scan chain inputs
   ``scan_out``           out    4          scan chain outputs
   ====================== ====== ========== ========================================================

3.3 Port Timing
---------------

Each budget below is the share of its clock's period that the logic outside
the block may take: for an input, from the clock edge to the pin, and for an
output, from the pin to the next edge. It counts from the mean clock arrival
at the block's own registers, at each corner. The minimum delay is 0 for
every port. The shares are the same at both grades, so the budgets follow the
period.

.. table:: Port budgets of fqr_top in functional mode

   ====================================================== ======= ======= ======== ========
   Ports                                                  Clock   Share   1.1 GHz  1.2 GHz
   ====================================================== ======= ======= ======== ========
   ``hdrN_`` inputs, ``scan_in``                          clk     40.045% 364.0 ps 333.6 ps
   ``hdrN_ready``, ``resN_``, ``ctl_phase``, ``scan_out`` clk     50.056% 455.0 ps 417.0 ps
   ``cfg_`` inputs and outputs                            ctl_clk 45%     818.1 ps 749.7 ps
   ``txp_in_`` and ``txp_out_``                           clk     55.006% 500.0 ps 458.2 ps
   ====================================================== ======= ======= ======== ========

``rst_n`` and ``ctl_rst_n`` are asynchronous. The wire from each pin to its
synchronizer is bounded by one ``clk`` period (909 ps or 833 ps), and has no
hold requirement. In scan shift and scan capture every input and output has
3,000 ps of a 10 ns ``clk``, at both grades.

The partition's inputs and outputs are registered on both sides and share the
cycle, except for the responses. The top's response crossbar takes about
240 ps after the ``rsp_`` pins, with its setup, so they keep a fixed budget.

.. table:: Port budgets of fqr_bank in functional mode

   ================================================================= ===== ======= ======== ========
   Ports                                                             Clock Share   1.1 GHz  1.2 GHz
   ================================================================= ===== ======= ======== ========
   ``req_``, ``rst_n``, ``bist_start``, ``bist_inject``, ``scan_in`` clk   50.056% 455.0 ps 417.0 ps
   ``ready``, ``bist_done``, ``bist_fail``, ``scan_out``             clk   50.056% 455.0 ps 417.0 ps
   ``rsp_``                                                          clk   fixed   300 ps   300 ps
   ================================================================= ===== ======= ======== ========

4 Control Port
==============

4.1 Transfers
-------------

The control port is an AXI4-Lite slave of 32 bits on ``ctl_clk``. It takes
one write and one read at a time. A write is accepted when both
``cfg_awvalid`` and ``cfg_wvalid`` are high: ``cfg_awready`` and
``cfg_wready`` then rise together for one ``ctl_clk`` cycle. Address bits
1:0 are ignored. Writes to registers other than ``ECC_COUNT`` ignore
``cfg_wstrb`` and write the whole register. A write to an address not in the
map, or to a read-only register, completes with SLVERR and has no effect. A
read of an address not in the map returns 0 with SLVERR. The write response
of ``CMD_OP`` and ``MIGRATE`` is withheld until the action completes, as
section 6 states. Every other response comes within four ``ctl_clk`` cycles
of the address handshake.

4.2 Register Map
----------------

Fields not listed read 0. Reset values are those after ``ctl_rst_n``;
the status fields follow the core. Behaviour marked 1.1 is new in release
1.1. In release 1.0 ``ECC_COUNT`` is read-only, and a write to it completes
with SLVERR and has no effect. Registers marked 2.1 are new in release 2.1.
In release 2.0 and earlier their addresses are outside the map, so a read
returns 0 with SLVERR, which is how software tells the releases apart.

.. table:: Control registers

   ======== ================ ===== ==================================================================
   Address  Name             Type  Fields
   ======== ================ ===== ==================================================================
   0x00     ``ID``           RO    [31:8] 0x465152, [7:0] ``WAYS``
   0x04     ``STATUS``       RO    [0] core_ready, [1] bist_busy, [2] migration_pending,
                                   [3] scrub_busy (a scrub job is queued or running),
                                   [6:4] scrub_jobs (0 to 4)
   0x08     ``ECC_COUNT``    RO,   [15:0] responses with a corrected error, [31:16] responses with an
                             W1C   uncorrectable way; both saturate and are cleared by core reset. A
                                   write of 1 with its lane strobe clears a count (1.1, section 4.3)
   0x0C     ``PORT_ENABLE``  RW    [3:0] bit N enables ingress port N, 0xF after the core reset and
                                   kept through a control reset (2.1, section 4.4)
   0x10     ``CMD_KEY_LO``   RW    [31:0] key[31:0]
   0x14     ``CMD_KEY_HI``   RW    [9:0] key[41:32]
   0x18     ``CMD_CTX``      RW    [11:0] ctx, [19:16] epoch
   0x1C     ``CMD_PSN``      RW    [23:0] initial expected PSN of an insert
   0x20     ``CMD_OP``       RW    [1:0] op (1 insert, 2 delete), [5:4] ECC inject of an insert;
                                   a write starts the command
   0x24     ``CMD_RESULT``   RO    [0] done, [1] found, [2] full, [6:4] way, [9:8] ecc
   0x30     ``MIGRATE``      RW    [11:0] ctx, [19:16] new epoch; a write starts a migration
   0x40     ``BIST_CTRL``    RW    write: [0] start, [1] inject, [13:8] inject target;
                                   read: [1] inject, [13:8] target, [16] busy, [17] done
   0x44     ``BIST_STATUS0`` RO    fail bits 31:0
   0x48     ``BIST_STATUS1`` RO    [19:0] fail bits 51:32
   0x4C     ``REVISION``     RO    [15:8] base release, [7:0] metal revision, 0x0300 in 3.0 (2.1,
                                   section 4.4)
   ======== ================ ===== ==================================================================

All RW fields but those of ``PORT_ENABLE`` reset to 0. A key is {flow[19:0], entropy[13:0], path[7:0]}:
key[41:22] is the flow label, key[21:8] the entropy and key[7:0] the path ID.

4.3 Clearing ECC_COUNT (1.1)
----------------------------

Both counts of ``ECC_COUNT`` are cleared by the core reset, and from
release 1.1 also by a write to ``ECC_COUNT``. The write clears each count
whose lane strobe and bit are both 1, as the table below gives, and
completes with OKAY. The strobe is needed because a bridge may copy the
data of a 16-bit store into both halves of the bus. Every other data bit is
ignored.

.. table:: Write to ECC_COUNT (1.1)

   ================================ ================================== ==========
   ``cfg_wstrb[0]`` and             ``cfg_wstrb[2]`` and                Clears
   ``cfg_wdata[0]`` both 1          ``cfg_wdata[16]`` both 1
   ================================ ================================== ==========
   no                               no                                 nothing
   yes                              no                                 [15:0]
   no                               yes                                [31:16]
   yes                              yes                                both
   ================================ ================================== ==========

Let edge *A* be the ``ctl_clk`` edge of the write's address handshake. The
following holds in either phase of ``ctl_phase``.

* A write that clears a count acts on the count once, at edge *A* + 1.
  Its write response is raised at edge *A* + 2, the next ``ctl_clk`` edge,
  and is OKAY. ``cfg_bvalid`` changes just after that edge, so the master
  first samples it high at edge *A* + 4. A read whose address handshake
  comes after the response therefore returns 0 plus the events counted
  since the clear. A read whose handshake comes at edge *A* or *A* + 2 may
  return the counts from before or after the clear.
* An event is counted at an edge. A lookup whose ``resN_valid`` is sampled
  high at edge *r* with a corrected or uncorrectable error is counted at
  edge *r* - 2. The events counted at the clear's edge *A* + 1 stay in the
  count, and those counted at *A* or earlier are removed. A lookup result
  at edge *A* + 3 or later is therefore in the count after the clear, and
  one at edge *A* + 2 or earlier is not. No event is lost or counted twice.
  An error response of a command or a scrub visit that is in flight at
  edge *A* + 1 may be counted before or after the clear.
* A saturated count is cleared like any other.
* Both counts of one write are cleared at the same edge.
* A write that clears nothing completes with OKAY as a write to
  ``CMD_KEY_LO`` does, and changes no register.
* While the core is in reset or initializing (``STATUS.core_ready`` = 0 at
  the handshake) every write to ``ECC_COUNT``, one that clears nothing
  included, completes with SLVERR and has no effect.
* A core reset alone after the handshake clears both counts, whatever the
  write asked. The write still completes with OKAY at edge *A* + 2.

The rules below hold when a control reset alone comes while a clear waits.
Edge *a* is the first edge at which ``ctl_rst_n`` is sampled low (section
2.2).

* The clear acts at edge *A* + 1.
* Its response is raised at edge *A* + 2 only when *A* <= *a* + 2, so a
  clear whose handshake comes at edge *a* + 3 or *a* + 4 gets no response.
  A response raised is subject to the control reset like any other
  (section 2.2).
* No clear acts more than once, no clear waits through the reset, and no
  response from before the reset is given after it. The first write after
  the release, at edge *k* + 10 or later, is answered on its own.

4.4 Port Enable (2.1)
---------------------

``PORT_ENABLE`` takes one ingress port out of service while the others run.
While bit N is 0, ``hdrN_ready`` is low and ``hdrN_valid`` is ignored. Every
header accepted before that is looked up and answered as usual, and results
keep their order. The other ports are not affected. While bit N is 1 the
port behaves as in release 2.0: ``hdrN_ready`` follows the room in its FIFO,
and is low while the core is in reset or initializing and while BIST runs.
A write sets all four bits and ignores ``cfg_wstrb`` and bits 31:4 of
``cfg_wdata``. A read returns the bits in force.

The register belongs to the core domain. The core reset sets it to 0xF, so
the block behaves as release 2.0 until software writes it, and a control
reset alone leaves it unchanged. BIST leaves it unchanged.

Let edge *A* be the ``ctl_clk`` edge of the write's address handshake, and
edges be counted in ``clk`` edges. The following holds in either phase of
``ctl_phase``.

* The write completes with OKAY. Its response is raised at edge *A*, so the
  master first samples ``cfg_bvalid`` high at edge *A* + 2.
* The new value is in force from edge *A* + 1. A read whose address
  handshake comes at edge *A* + 2 or later returns it.
* For a bit that the write clears, ``hdrN_ready`` falls just after edge
  *A* + 2. A header handshake (``hdrN_valid`` and ``hdrN_ready`` both
  sampled high) can take place at edge *A* + 2 or earlier, and none from
  edge *A* + 3 on until the bit is set again.
* For a bit that the write sets, ``hdrN_ready`` rises just after edge
  *A* + 2 when the FIFO has room, the core is ready and BIST is not
  running. With ``hdrN_valid`` held high the first handshake is therefore
  at edge *A* + 3, and none comes earlier.
* A header whose handshake is at edge *A* + 2 or earlier is accepted
  whatever the write, and gets its result. A write that leaves a bit
  unchanged does not disturb that port's ready.
* While the core is in reset or initializing (``STATUS.core_ready`` = 0 at
  the handshake) a write completes with SLVERR and has no effect.
* A write while BIST runs is accepted as at any other time when
  ``STATUS.core_ready`` is 1. Its value is in force from edge *A* + 1, and
  the ports that it enables accept headers again when BIST ends.

The rules below hold when a core reset alone comes near a write, at any
offset of *c* from *A* and in either phase of ``ctl_phase``. Edge *c* is the
first edge at which ``rst_n`` is sampled low, and edge *k* the first edge at
which it is sampled high again (section 2.2).

* The write completes with OKAY when *c* >= *A* - 2. When *c* <= *A* - 3 the
  core is already in reset at the handshake, and the write completes with
  SLVERR. Either response is raised at edge *A*.
* The write takes effect at edge *A* + 1 when *c* >= *A*, and has no effect
  when *c* <= *A* - 1.
* A read whose handshake comes at edge *c* + 2 or earlier returns the value
  that would be in force without the reset, and one at edge *c* + 3 or later
  returns 0xF.
* A port that the write sets is ready from edge *A* + 3 to edge *c* + 1
  when *c* >= *A* + 2, since the reset leaves every ``hdrN_ready`` as it is
  up to edge *c* + 1 (section 2.2). A header accepted there may be lost as
  section 2.2 allows. All four ``hdrN_ready`` rise together when
  initialization ends.
* The first access at or after edge *k*, and at edge *c* + 3 or later, finds
  the core initializing. A read returns 0xF, and a write completes with
  SLVERR and has no effect. The register holds 0xF until it
  is written once ``STATUS.core_ready`` is 1.

The rules below hold when a control reset alone comes near a write. Edge
*a* is the first edge at which ``ctl_rst_n`` is sampled low (section 2.2).

* The write takes effect at edge *A* + 1.
* Its response is raised at edge *A* and is subject to the control reset as
  section 2.2 states.
* Whatever the write, the register keeps its value through the reset, and
  every port whose bit is 0 keeps ``hdrN_ready`` low. The first access
  after release, at edge *k* + 10 or later, reads or writes the register as
  at any other time.

``REVISION`` reads 0x0300 in release 3.0, with the base release in [15:8]
and the metal revision, 0, in [7:0]. A metal-only release changes [7:0]
alone. A write to ``REVISION`` completes with SLVERR and has no effect.

5 Lookups
=========

5.1 Header Path
---------------

A header is accepted at an edge at which ``hdrN_valid`` and ``hdrN_ready``
are both high. ``hdrN_ready`` is a register gated by a copy of the core reset
(section 2.2). It is high while the
core is ready, no BIST is draining or running, and port N's 4-entry FIFO
has room. Without contention the FIFO drains at one header a cycle, so a
port can be accepted at every edge.

The key is hashed with CRC-10 (polynomial x^10 + x^9 + x^5 + x^4 + x + 1,
0x233), initial value 0, no reflection and no final inversion, over the 42
key bits from key[41] down to key[0]. Bits 9:8 of the CRC select the bank
and bits 7:0 the set.

Every accepted header gets exactly one result on the result port of the
same number, and each port's results come in the order in which its
headers were accepted. A header accepted at edge *a* with no other traffic
in the block gives ``resN_valid`` sampled high at edge *a* + 15. Under
contention results come later, never earlier, and no later than edge
*a* + 98.

Headers of one key that arrive on different ports update its path record
in the order in which the banks take them, which is free for headers
accepted within the same latency window. A header accepted after the
result of another header of the same key has left sees that header's
update.

5.2 Table Semantics
-------------------

Each bank holds ``WAYS`` ways of 256 sets. A way entry holds a valid bit,
the 42-bit key, the 12-bit context and SEC-DED check bits. A path record
belongs to each way entry and holds the expected PSN (24 bits), the path
epoch (4 bits) and a state field (4 bits, [1:0] the last ``psn_state``).

A lookup of key K in bank b and set s hits when a valid way of that set
holds K. Keys are unique within a set, so at most one way hits. On a hit
the path record of that way is updated, with E its expected PSN and P the
header's PSN, and d = (P - E) mod 2^24:

.. table:: PSN window

   ===================== ================ ==================== ==================
   Condition             ``psn_state``    New expected PSN     Name
   ===================== ================ ==================== ==================
   d = 0                 0                E + 1 mod 2^24       expected
   1 <= d < 2^23         1                P + 1 mod 2^24       ahead
   d >= 2^23             2                E (unchanged)        behind
   ===================== ================ ==================== ==================

A lookup always sees every earlier update of the same record, including
one made by the header just before it at the previous edge. On a miss no
record changes, ``resN_psn_state`` is 3 and ``resN_ctx`` is 0.

The result is then checked against the context's epoch. The epoch of a
context is the value in the epoch table, or the new epoch of a migration
of that context that is pending (section 6.2). ``resN_stale`` is 1 when
the key hits and the path epoch of its record differs from its context's
epoch. A stale hit still updates the path record as above.

ECC: an entry read with a single-bit error is corrected and used as if it
had none. An entry read with an uncorrectable error never hits. When no
other way of the set hits, the lookup result has ``resN_ecc_error`` = 1 and
``resN_hit`` = 0. ``ECC_COUNT`` counts bank responses (of any operation)
that saw a corrected error, and those that saw an uncorrectable way.

Partition responses, per operation:

.. table:: Response fields of fqr_bank

   ========= ================================ ============================ =============================
   Op        ``rsp_hit``                      ``rsp_way``                  ``rsp_count``
   ========= ================================ ============================ =============================
   lookup    key found                        way that hit                 0
   insert    key was present and replaced     way written                  1 if written, 0 if set full
   delete    key found and invalidated        way invalidated              0
   scrub     0                                0                            ways invalidated
   ========= ================================ ============================ =============================

6 Commands
==========

6.1 Insert and Delete
---------------------

Software writes ``CMD_KEY_LO``, ``CMD_KEY_HI``, ``CMD_CTX`` and ``CMD_PSN``,
then ``CMD_OP``. The write to ``CMD_OP`` clears ``CMD_RESULT.done`` and
starts the command, and its write response is withheld until the bank has
done the operation. Under any traffic the response is raised no later than
edge *A* + 28, where *A* is the edge of the handshake, or *A* + 41 for the
first ``CMD_OP`` after a control reset, which may wait for a command that
the reset cut off. ``CMD_RESULT`` then holds the outcome with done = 1.

* Insert: if a valid way of the key's set holds the key, that way is
  overwritten with the new context and ``found`` is 1. Otherwise the
  lowest-numbered way that is invalid, or reads uncorrectable, is written.
  If there is none, nothing changes and ``full`` is 1. A written way's path
  record is set to expected PSN = ``CMD_PSN``, epoch = ``CMD_CTX.epoch``,
  state 0. ``CMD_OP[5:4]`` = 1 stores the entry with one bit flipped, and 2
  with two bits flipped, for tests of the ECC. 3 acts as 2.
* Delete: a valid way that holds the key is invalidated and ``found`` is 1.
  Otherwise nothing changes. A delete or a scrub writes the way as the
  all-zero word, so it keeps no stored error.
* ``CMD_OP`` with op 0 or 3 completes with SLVERR and no effect.

A write that the control port refuses before the core sees it (op 0 or 3,
core not ready, BIST draining or running) changes no register.

``CMD_RESULT.ecc`` gives ``rsp_ecc`` of the operation, which reports the
way entries as the operation read them, before its own write. An error
injected by an insert is therefore first seen, and counted, by the next
operation that reads the set. A header accepted
after the write response of a command sees its effect. A header accepted
before the response, whose key the command changes, sees the table either
before or after the command: the order is free.

6.2 Migration
-------------

A write to ``MIGRATE`` retires every path of context C = ``MIGRATE.ctx``
by giving C the new epoch. Software must give each migration the context's
current epoch plus one, mod 16. The block does not check this. An epoch
that returns to an old value before the scrub has removed the paths of that
value would make those paths current again, and with at most four jobs
outstanding the rule keeps 16 epochs clear of that. The migration is accepted when the single
pending-migration register is free. A write that arrives while it is busy
waits, with its response withheld, until it is released. On acceptance:

* if the core is not ready, the control port refuses the write with SLVERR
  and no register changes;
* if four scrub jobs are queued or running, or BIST is draining or running,
  the write completes with SLVERR and the migration has no effect
  (``MIGRATE`` reads back the value written);
* otherwise the pending register takes (C, epoch), and from the next edge
  every port compares results of C against the new epoch. Each of the four
  epoch copies is then written. The register is released no later than 40
  cycles after acceptance, whatever the header traffic.
* every queued or running scrub job of context C takes the new epoch, and
  a new job (C, epoch) is queued. The write then completes with OKAY.

Results that leave after the write response use the new epoch. Results
that leave before it may use either epoch. A migration that a core reset
ends completes with SLVERR, and ``MIGRATE`` keeps the value written. A
migration that is waiting when a control reset comes is still carried out,
and its response is dropped. Software that loses a ``MIGRATE`` response to
a control reset writes the same value to ``MIGRATE`` again. A migration to
the epoch that the context already has changes no result and queues one
more scrub job.

6.3 Scrub
---------

The scrub engine runs one job at a time, in the order the jobs were
queued, starting each once its migration's pending register is released.
A job (C, e) visits every set of every bank once and invalidates each way
that holds context C with a path epoch other than e, and each way that
reads uncorrectable. A visit writes no way that it keeps, so a corrected
single-bit error stays. A job completes within 5,000 cycles of its start,
whatever the header traffic. Scrub and commands share one bank slot in 16,
commands first. The bound holds when no command is issued during the job,
and each command adds up to 16 cycles.

While a job runs, a header whose entry the job removes may hit or miss.
Once ``STATUS.scrub_busy`` is 0 every entry that the jobs removed misses.
An entry inserted again with the new epoch is kept, whether or not the job
has passed its set.

7 Memory BIST
=============

A write to ``BIST_CTRL`` with bit 0 set starts the memory BIST. The write
completes with OKAY at once, or with SLVERR while the core is not ready.
While BIST runs, every write to ``BIST_CTRL`` completes with SLVERR and has
no effect. After the start:

1. Every ``hdrN_ready`` falls within four cycles of the address handshake
   of the write, possibly before its response, and commands complete with
   SLVERR.
2. The block waits until the FIFOs, the pipeline, the pending-migration
   register and the scrub queue are empty. Every header accepted before
   step 1 gets its normal result, and queued scrub jobs finish.
3. March C- runs on every macro at once. ``STATUS.bist_busy`` and
   ``BIST_CTRL.busy`` are 1 from the write until the end.
4. Every table entry, path record and epoch is cleared, ``BIST_CTRL.done``
   rises, the fail bits are valid and ``hdrN_ready`` rises again. Steps 3
   and 4 take less than 4,000 cycles. Let edge *r* be the first edge at
   which ``hdrN_ready`` is sampled high again. A read, ``CMD_OP`` or
   ``BIST_CTRL`` write whose handshake comes at *r* or later finds BIST
   ended (``BIST_CTRL.busy`` = 0, ``done`` = 1), one at *r* - 3 or earlier
   finds it running, and one at *r* - 2 or *r* - 1 may find either. The core
   decides a ``MIGRATE`` after its handshake, so one handshaken at *r* - 2
   or later is accepted, and one at *r* - 3 may be. A command accepted then
   acts on the cleared tables.

A fail bit is 1 for a macro that failed. ``done`` and the fail bits read 0
from a core reset until a BIST ends. With ``BIST_CTRL.inject`` = 1 the
compare of the macro whose fail bit is ``BIST_CTRL.target`` is inverted, so
that this macro, and only it, fails.

.. table:: BIST fail bits

   ================= ==================================
   Bit               Macro
   ================= ==================================
   12*b + w          way macro w of bank b
   12*b + 6 + w      path macro w of bank b
   48 + p            epoch copy of port p
   ================= ==================================

The 52 bits cover every macro of the block: 24 way macros, 24 path macros
and the 4 epoch copies. Bits 31:20 of ``BIST_STATUS1`` read 0.

8 Pass-Through Bus
==================

A beat presented on ``txp_in_valid`` and ``txp_in_data`` at edge *t*
appears on ``txp_out_valid`` and ``txp_out_data`` sampled at edge *t* + 2.
The bus has no backpressure and no reset, and passes beats through both
resets. After power-up ``txp_out_valid`` is unknown until ``txp_in_valid``
has been driven for two cycles. ``txp_out_data`` keeps its last valid value while
``txp_out_valid`` is 0.

9 Scan
======

In shift mode (``scan_en`` = 1, ``test_mode`` = 1, ``clk`` at 100 MHz)
``scan_in[i]`` shifts into chain *i*, and ``scan_out[i]`` gives its last
bit. Both resets are applied when the tester leaves shift mode.
