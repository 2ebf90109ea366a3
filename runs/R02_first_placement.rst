.. ============================================================================
.. R02_first_placement.rst : first placement of both levels
.. ============================================================================

================================
R02 First Placement, Both Levels
================================

Both levels were placed with scan flops swapped in and chains stitched by
location (``make all``), and timed at the slow corner with ideal clocks,
5% derates, 10% on the macros and 27 ps of setup uncertainty.

First run (commit 8d07923). The partition met timing with 56.0 ps to spare.
The top failed on five control port outputs:

.. code-block:: text

   slack   depth  path
   -92.7   3      u_clock_divider.domain_reset -> cfg_bvalid
   -92.7   3      u_clock_divider.domain_reset -> cfg_arready (also rvalid, wready, awready)
   +60.7   19     u_ingress2.stage_crc[3] -> u_ingress0.entry_count[0]

Diagnosis. The control port gated its ready and valid outputs with the
control domain reset, a ``clk`` register, because the divided clock stops
in reset and the synchronous-reset flops could not clear themselves. A
``clk`` register that changes half a control cycle before the capture edge
leaves 909 ps less the 818 ps output budget.

Fix (commit 728d098). The divider now runs four ``clk`` edges into a control
reset before it stops, so every control flop is cleared by a divided edge,
and the outputs come straight from ``ctl_clk`` registers. The interface
specification gives the minimum reset length of eight cycles and the new
assertion timing.

.. table:: Placed timing, slow corner, ideal clocks

   ========== ========== ========== ================ ================
   Level      Run        WNS (ps)   TNS (ps)         Placed cells
   ========== ========== ========== ================ ================
   fqr_top    8d07923    -92.7      -457             19,285
   fqr_top    728d098    +44.9      0                19,329
   fqr_bank   728d098    +56.0      0                5,524
   ========== ========== ========== ================ ================

The partition's outline is 93.312 x 120.96 um (1:1.30). At 54% the cells and
macros would need 82.1 x 106.7 um, but the planned macro columns need 119.3
um of height, so the height follows the columns and utilization starts at
41.9%. The top's die is 233.28 x 252.72 um with a 46.656 um spine (from the
epoch macros and their halos) and a 9.952 um channel. Early sign-off runs
on both placed layouts pass lock, placement, sdc, constrained and
exceptions. Hold, clock trees, routing and IR were not run here.
