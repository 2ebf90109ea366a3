.. ============================================================================
.. R01_first_synthesis.rst : first full synthesis and the way count
.. ============================================================================

=====================================
R01 First Synthesis and the Way Count
=====================================

Both levels were synthesized at full size at the slow corner with the
project's script (``make synth-bank synth-top``, commit 728d098), with scan
flops still to be swapped in. The partition was then synthesized once for
each way count that the specification allows, by changing the default of
``WAYS`` in copies of the partition's RTL under the build folder.

.. table:: Synthesized cells of fqr_bank by way count

   ====== ========= ========== ====================== ===============
   WAYS   Cells     Area (um2) Design total (cells)   vs 106,000
   ====== ========= ========== ====================== ===============
   3      4,318     3,515      32,889                 -69%
   4      4,991     4,566      35,581                 -66%
   5      5,646     5,620      38,201                 -64%
   6      6,375     6,673      41,117                 -61%
   ====== ========= ========== ====================== ===============

The design total is four partitions and the top's own 15,617 cells (3,888
registers, 27 clock gates, 4 epoch macros). Of the top's cells about 2,300
are the pass-through bus (1,152 flops and their polarity inverters).

Diagnosis. The planned 22,000 cells per partition assumed a far larger
datapath than the bank has. The bank holds 1,116 registers, and its largest
logic is the four 42-bit key compares and the SEC-DED decoders, about 2,000
cells in all. No way count comes within 15% of the planned 106,000 cells.

Decision. The specification's rule applies: the planned size is corrected
and no logic is added or removed to reach it. ``WAYS`` stays at 4, which
keeps the 36 macros of the requirements. The placed counts of R02 are the
design's size.
