===========================================================
cts-6 to cts-8: balancing the control clock at both corners
===========================================================

``make clocks`` holds the difference of the core and control clocks' mean arrivals at the
registers to 0.05 ns at each corner. On signoff-2 it was +0.056 ns at the slow corner and
-0.059 ns at the fast one (core minus control), so the sign changed between corners. The
control clock then had four delay cells at its root and the tree builder's own repeaters
carried it 4.3 mm east to the AXI registers. The core clock reaches its registers over a trunk
of ``sg13g2_buf_16`` repeaters, delay cells and its leaf trees.

Cause
=====

The arrivals of trial-1 (commit 3234a60, ``4_2_cts.odb``, placement parasitics) show how the
parts of each path scale from the slow to the fast corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Slow (ns)
     - Fast (ns)
     - Slow over fast
   * - ``sg13g2_dlygate4sd3_1`` in a tree
     - 0.598
     - 0.273
     - 2.19
   * - ``sg13g2_dlygate4sd2_1``
     - 0.340
     - 0.161
     - 2.11
   * - ``sg13g2_buf_2`` used as a delay
     - 0.117
     - 0.050
     - 2.34
   * - trunk stage, ``sg13g2_buf_16`` and 500 um of wire
     - 0.23
     - 0.15
     - 1.5
   * - core_clk mean at the registers
     - 4.747
     - 2.543
     - 1.87

The control path had a larger share of delay cells than the core path, so it fell behind at the
slow corner whenever it matched at the fast one. A weaker buffer on a long wire scales by about
4 (an ``sg13g2_buf_4`` in place of an ``sg13g2_buf_16`` on the control leg added 0.116 ns at
slow and 0.026 ns at fast), so trimming buffer sizes moves the difference the wrong way.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slow (ns)
     - Fast (ns)
   * - signoff-2 (1bf235b)
     - delay cells at the root, tree builder's repeaters
     - +0.056
     - -0.059
   * - cts-6 (working copy of 5148c78)
     - a leg of trunk buffers from the pin to the middle of the control registers, delay cells
       at its root
     - -0.002
     - +0.066
   * - cts-7 (working copy)
     - cts-6 with every leg buffer trimmed among ``sg13g2_buf_4``, ``_8`` and ``_16``
     - -0.002
     - +0.066
   * - cts-8 (5148c78, with the report stage held at the south gap)
     - cts-6 with the leg lengthened out and back by the share of wire that balances the fast
       corner (426 um)
     - -0.043
     - +0.041

The figures are the flow's own at the end of ``flow/cts.tcl``, after timing repair. cts-7
changed nothing, because the trim judged each swap without a new parasitic estimate, which
hides the slower slew of a smaller buffer. The trim was dropped. cts-8 computes the extra leg
from the leg's measured slow and fast delays (1.728 and 1.119 ns over 4,311 um) and the delay
cells' ratio of 2.2 (``DELAY_CELL_RATIO``):

::

   cts: ctrl_clk leg 4311 um, 1.728 ns at slow and 1.119 ns at fast; 2.041 ns and 0.961 ns missing
   cts: ctrl_clk leg lengthened by 426 um, 1.790 ns and 0.832 ns missing
   cts: 3 delay cells at the ctrl_clk root, core_clk minus ctrl_clk -0.011 ns at slow, 0.052 ns at fast
   cts: 3 delay cells at the ctrl_clk root, core_clk minus ctrl_clk -0.043 ns at slow, 0.041 ns at fast

Before timing repair the spread between the corners was 0.063 ns, and repair widened it to
0.084 ns, because it resizes registers of both trees. Both corners were inside the limit, with 7
and 9 ps to spare.

signoff-3 and the ratio of the chains
=====================================

signoff-3 (fca2cba) carries the fix for finding R15, so its netlist and trees differ from
cts-8's. Its control clock missed the limit at the fast corner:

::

   cts: ctrl_clk leg lengthened by 513 um, 1.612 ns and 0.752 ns missing
   cts: 4 delay cells at the ctrl_clk root, core_clk minus ctrl_clk 0.074 ns at slow, 0.087 ns at fast
   cts: 4 delay cells at the ctrl_clk root, core_clk minus ctrl_clk 0.045 ns at slow, 0.077 ns at fast

The four delay cells gave 1.538 ns at the slow corner and 0.665 ns at the fast one, a ratio of
2.31, where the leg's length had assumed 2.2 from single cells inside the trees. The chain at the
control root is driven from the port and ends at a strong buffer, so its slew and load differ
from a tree's. Three runs of ``flow/cts.tcl`` on signoff-3's own scan database checked the
cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Change on signoff-3's scan database
     - Before repair, slow and fast (ns)
     - After repair, slow and fast (ns)
   * - signoff-3
     - ``DELAY_CELL_RATIO`` 2.2, leg lengthened by 513 um
     - +0.074, +0.087
     - +0.045, +0.077
   * - cts-9
     - a finer trim (one more small cell where it helps, among ``sg13g2_buf_1``, ``_2``,
       ``_4`` and ``sg13g2_dlygate4sd1_1``), ratio 2.2
     - -0.053, +0.033
     - -0.059, +0.033
   * - cts-10
     - ``DELAY_CELL_RATIO`` 2.3, leg lengthened by 900 um
     - +0.009, +0.018
     - -0.023, +0.007
   * - cts-11
     - cts-10 with the finer trim of cts-9
     - +0.009, +0.018
     - -0.023, +0.007

The finer trim only moves both corners together, so it cannot close a spread of 0.09 ns, and
it changed nothing once the spread was right. The flow now uses the ratio of 2.3 (commit after
signoff-3), and the finer trim was not kept. cts-10 was not routed; the next full run carries
the change.
