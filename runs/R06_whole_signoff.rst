.. ============================================================================
.. R06_whole_signoff.rst : whole sign-off runs of both levels, recorded
.. ============================================================================

======================================
R06 Whole Sign-Off of Both Levels
======================================

Both levels were signed off whole with ``--record``, the partition first, on
the layouts of commit 737f533 and the RTL frozen at 3087bd9, with the
testbench of commit ce9ca7b and the sign-off configurations of commit
17471d1 (runs ``fqr_bank`` and ``fqr_top``). The recorded figures stand in
runs/signoff.csv.

The testbench's workload now counts the lookup rate over a window whose two
ends hold the same number of headers in flight. Over a fixed window of
6,000 cycles it had read 2,199.8 against the goal of 2,200, since the window
held 33 headers in flight at its end and 32 at its start. At exactly the
specified offer such a window reads either side of 2,200 by that edge
effect (2,199.6 to 2,200.4 over eleven seeds), and the new window reads
2,200.0 whenever it closes, which it does within 36 cycles of its minimum
length on every seed. The power check takes its activity from the same
window, which is the specification's peak.

Partition. The run ends in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS fqr_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures: setup +97.8 ps, hold +12.3 ps, clock skew 24.7 ps, drop
0.357% against its 0.4% share at 53.6 mW (of which the macros 51.0 mW,
estimates), 6,413 placed cells, mutants 86.7% over all modules and 95% in
control logic.

Top. The run ends in SIGNOFF PASS, with the partition's pass standing for
the levels check and the goals met:

.. code-block:: text

   PASS  levels  1 of 1 items passed
   PASS  goals   2 of 2 items passed       lookup_rate_mlps 2200.0 (min 2200), lookup_latency_cycles 15 (max 16)
   PASS  mutants 2 of 2 items passed       90% over all modules, 75% in control logic
   SIGNOFF PASS fqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures: setup +45.3 ps, hold +1.9 ps (func and shift, FF), clock
slew 31.3 ps, port skew 26.8 ps, drop 1.86% against its 2.0% share at
257.0 mW with the four partitions (of which the top's own 42.4 mW), 24,286
placed cells of its own, no router violation.

.. table:: Both levels, record R06

   ============ ========= ========= ========= ========= ============ ==========
   Level        Setup     Hold      Drop      Share     Power        Verdict
   ============ ========= ========= ========= ========= ============ ==========
   ``fqr_bank`` +97.8 ps  +12.3 ps  0.357%    0.4%      53.6 mW      PASS
   ``fqr_top``  +45.3 ps  +1.9 ps   1.86%     2.0%      257.0 mW     PASS
   ============ ========= ========= ========= ========= ============ ==========

The project's own checks ran on the same final netlists (``make own-checks``):
scan shift through 4 and 16 chains, four-state on the RTL and the netlist,
the BIST run on the netlists, flat timing in both modes, and the SLVT share.
Their results stand in the README.

Not run: ``make signoff`` in one piece from a clean checkout. The layouts
were built by make in the working build, stage by stage, and the two runs
were started by hand with the commands that target runs. The top's hold
slack of +1.9 ps at the fast corner leaves little for a rebuild on another
machine, where the flow's results may move by a few picoseconds.
