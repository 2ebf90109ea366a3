.. ============================================================================
.. R03_first_routing.rst : first routed layouts and whole sign-off runs
.. ============================================================================

==============================================
R03 First Routing and Sign-Off, Both Levels
==============================================

Both levels were taken through the clock tree, routing, fill, extraction and
GDS with the stages of commit 58996fd, and the sign-off command was run whole
on each, with the RTL and bench of commit 534f75b (runs
``flow2_fqr_bank_full`` and ``flow2_fqr_top_full``, then a DRC and LVS rerun of
the top after the GDS merge was mended).

.. table:: Routed results, flow's own extraction

   ========== ============ ============ ============ ========== ============ ==========
   Level      Setup SS     Hold SS/FF   GR overflow  Router DRC Placed cells Util.
   ========== ============ ============ ============ ========== ============ ==========
   fqr_bank   -64.2 ps     +29.0/+5.6   0            0          6,200        49%
   fqr_top    -42.2 ps     +10.0/+4.1   260          538        24,428       92%
   ========== ============ ============ ============ ========== ============ ==========

Partition. The whole run passes placement, macros, grid, routing, DRC, LVS,
equivalence, rtl, structure, crossings, clocks, electrical and sdc. It fails
slack on its request inputs:

.. code-block:: text

   setup/func/SS: -0.063829 ns, req_valid to u_gate_request.u_cell/ENA;
                  98 of 3110 endpoints miss, by 1.437 ns in all

The request register's clock gate is enabled straight from a port that
arrives 740 ps into the cycle, and the gate's clock comes about 125 ps before
its registers'. The 97 data bits miss by 15 to 36 ps. The budget of 740 ps is
what the top's cycle-3 arbitration needed at placement. The fix is to spend
one of the plan's two spare cycles on a request register at the top's side of
the boundary (latency 15), which also relieves the top's own worst paths. It
is an RTL change and stays open here.

Top. The whole run (44 minutes) passes 13 checks, among them ir (1.17% at
the workload's power), grid, power and sdc. Open, each with its cause:

* routing, drc, lvs: 260 global-route overflows where six header pins share
  each 0.192 um slot on the west channel edge, and where the bus pins sit under
  the epoch macros. 538 router violations and 93 shorts follow.
* slack: -24.4 ps from ``u_control.migrate_start`` into the migration
  registers (a start pulse of the control clock with a wide fan-out), and
  shift-mode hold on scan-in paths (-12.2 ps), which the flow does not repair.
* clocks: 78 ps of clock slew at 210 ingress register pins (limit 60), behind
  header clock gates in the channel fence.
* electrical: 24 scan enable pins at 0.357 ns (limit 0.32).
* gatesim, mutants, coverage and the lookup-rate goal follow the bench, which
  was still being brought up to the specification.
* levels: the partition's own run does not pass yet.

Decision. Routing of the top stops short of sign-off until the pin plan of
the channel edge and the bus pins is redone. The partition's input budget is
fixed by the transport register.
