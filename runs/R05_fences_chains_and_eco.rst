.. ============================================================================
.. R05_fences_chains_and_eco.rst : fences, scan order, partition grid, hold ECO
.. ============================================================================

=================================================
R05 Fences, Scan Order, Partition Grid, Hold ECO
=================================================

This record follows R04 through four layout rounds of both levels and their
sign-off runs of the layout and timing checks (the function checks were run
apart, on the testbench of the same day).

Round 1 (commit 4084367, runs ``s5_top_phys`` and ``s5_bank_phys``). Buffers
whose loads all lie in one fence now join that fence, so the header clock
gates drive their registers inside the ingress fence, and the scan enable is
repaired with a 20% slew margin. Each top chain now starts with its partition
chain, fed straight from the scan port that the RTL connects, so equivalence
no longer meets a rewired partition input. The partition's M5 straps come
every 2.7 um and every 1.08 um over its macros. The top passed every layout
and timing check that ran: setup +40.7 ps, hold +5.2 ps, clock slew 36.9 ps,
port skew 36.7 ps, drop 1.64% against its 2.0% share, no router violation,
LVS and equivalence clean. The partition passed all of them but its drop:

.. code-block:: text

   FAIL  ir   drop/VDD: 0.79529 % (at most 0.4), 5.57 mV at clkbuf_leaf_4_clk (38.016, 32.4)

Diagnosis. The drop was one VDD rail two rows under a way macro, where that
macro overhangs the path macro below it. The grid's log names it:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (38.2920 um, 32.3940 um) for VDD

The macro grid's halo of 2 um had removed that rail's vias to M5 over 8 um,
so its cells hung on 18 nm rails. The macro grid now keeps off the macros by
the placement halo across and by a single macro gap above and below, and no
via is removed. The flow's own estimate fell from 1.15% to 0.52%.

Round 2 (commit d92cff4, run ``s9_top_phys``, stopped after DRC). The routed
top missed hold by up to 6.0 ps on bus inputs into their stage-one registers,
since their detailed routes on M5 and M7 came out faster than the global
routes on which hold had been repaired. A scripted ECO stage now repairs hold
on the extracted wires of the routed database, routes again only the nets of
added or moved cells, and hands over to fill and the views. DRC passed.
Three new misses came from the ECO and from one unlucky tree:

.. code-block:: text

   FAIL  electrical slew/func/SS: 17 pins over; worst u_bist_top.epoch_fail[3]$_SDFFE_PP0P_/SE 0.3512 ns (at most 0.32)
   FAIL  clocks     port_skew/func/SS/clk: 0.052411 ns (at most 0.04545), u_ingress3.header_word[22]$_DFF_P_/CLK
                    slew/func/TT: 87.558 ps (at most 60), u_clock_divider.divided_clock$_DFF_P_/CLK; 1 of 4281 pins over

Round 3 (commit de3e77d, run ``s10_top_phys``, stopped after DRC). The
divider, which the flow moves up the tree by the clock-to-output, select and
tree delay of the divided clock, now hangs on that trunk through a leaf
buffer beside it. A clock gate that moves up the tree for its port
registers' hold goes at most 15 ps past its target. The ECO repairs the scan
enable's slew again on the extracted wires. Slack, electrical, DRC and LVS
passed. Two misses remained:

.. code-block:: text

   FAIL  routing  rules/Short/M6: 2 ... inst:u_bank0 and net2101 at 93.239 147.216 um,
                  inst:u_bank2 and net2089 at 93.239 105.488 um
   FAIL  clocks   port_skew/func/SS/clk: 0.049445 ns (at most 0.04545),
                  u_ingress1.header_word[21]$_DFF_P_/CLK at 0.3479, mean 0.3974

The ECO had routed two scan-input nets into their partition pins from the
inside: the pins were 0.07 um long, and the wire's end reached 5 nm past the
pin into the partition. The header registers came 49 ps ahead of the mean
with no gate moved: the tree builder had balanced the trees under the header
gates with their buffers outside the ingress fence, and the move into the
fence took that much wire away. A blocked abstract of the partition (every
used layer closed over its outline) was tried against the first miss and
dropped, since its M7 blockage broke spacing with the top's M7 straps in the
channel and it also covered the pins.

Round 4 (commit 737f533, runs ``s13_top_phys`` and ``s13_bank_phys``). The
partition's pins are 0.288 um long. A clock gate whose registers come more
than 30 ps ahead of the mean gets a leaf buffer behind it (one of the four
header gates in this round). The ECO routes again, twice at most, the nets
that the router leaves with violations; none were left. The top passed all
21 checks of the run:

.. code-block:: text

   PASS  slack    42 of 42 items passed      setup +45.3 ps (func, SS), hold +1.9 ps (func and shift, FF)
   PASS  clocks   13 of 13 items passed      clock slew 31.3 ps, port skew 26.8 ps
   PASS  routing  5 of 5 items passed        no router violation
   PASS  ir       2 of 2 items passed        1.59% (11.1 mV) against its 2.0% share
   PASS  drc, lvs, equiv, rtl, electrical, power, sdc, constrained and the rest

.. table:: Flow's own figures at the end of each round, slow corner setup, fast corner hold

   ======== ============ ============ ============ ============ =================
   Round    Top setup    Top hold     Bank setup   Bank hold    Top ECO
   ======== ============ ============ ============ ============ =================
   1        +36.1 ps     +5.7 ps      +43.2 ps     +9.1 ps      none
   2        +31.3 ps     +6.7 ps      +57.9 ps     +12.9 ps     140 buffers
   3        +33.3 ps     +5.9 ps      +57.9 ps     +12.9 ps     242 buffers
   4        +40.5 ps     +4.2 ps      +86.3 ps     +12.7 ps     728 nets rerouted
   ======== ============ ============ ============ ============ =================

Two tries were dropped. A lower ingress fence density (0.36) left the one
global-route overflow where it was and cost setup, and a hold margin of 10 ps
at global routing still left -6.0 ps after detailed routing; the ECO replaced
both.

Left open: the global route of the top ends with one or two tracks of
overflow at the east end of the ingress fence, which the detailed router
resolves. The top's hold slack of +1.9 ps at the fast corner is thin. The
partition's figures of round 4 follow below.
