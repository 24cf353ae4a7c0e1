=============================================
place-4 to place-6: capture flops at the pins
=============================================

Every macro output is captured by a flop, and the plan gives that read path only about
1.3 ns after the macro's 6.5 ns access, before the macro clock is made early by at least
0.8 ns. In place-3 the placer had pulled the score store's capture flops about 1 mm towards
their loads, leaving +0.007 ns and no room for the early clock.

The placement script now puts each of the 704 capture flops next to its A_DOUT pin and holds it
there (FIRM) during global placement. Legalization may move it a few sites afterwards. The
script stops if an A_DOUT pin drives anything but one flop's D pin.

With the capture flops held, two RTL paths came to the top, each fixed in the RTL:

- place-4: the peak search selected a lane's peak and total through a lane multiplexer and fed
  them straight into its 41-bit compare (-0.373 ns). A LOAD state now registers the operands
  first, which costs one cycle a lane.
- place-5: the lane's running total read the new sum behind its 60-pin fanout to the macro
  inputs (-0.125 ns). The tracking now works on a one-cycle copy, and result_valid follows one
  cycle later.

::

   place-4  Startpoint: u_peak.lane[1]$_DFFE_PN0P_
            Endpoint: u_peak.difference[40]$_DFFE_PN0P_        -0.373   slack (VIOLATED)
   place-5  Startpoint: g_lane[0].u_lane.u_accum.write_sum[1]$_DFFE_PN0P_
            Endpoint: g_lane[0].u_lane.total[29]$_DFFE_PN0P_   -0.125   slack (VIOLATED)
   place-6  worst slack max 0.032

place-6 also moves the tie cell that keeps the first loads of each original tie net to those
loads. Before, it stayed at the die centre and drove u_ring.u_ring_mem1's A_BM[0..7] with a
2.1 ns slew against the 0.6 ns limit.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Placed cells
     - Utilization
     - Slew violations
   * - place-3
     - +0.007
     - 0.000
     - 74,144
     - 51.9%
     - 10
   * - place-4
     - -0.373
     - -1.706
     - 73,863
     - 51.8%
     - not kept
   * - place-5
     - -0.125
     - -0.140
     - 74,143
     - 51.9%
     - 8
   * - place-6
     - +0.032
     - 0.000
     - 74,394
     - 52.1%
     - 1 (A_DIN[39] of lane 2 bank 1, 0.61 ns against 0.60)

The bench passed after each RTL change (17 of 17 items). The one remaining slew miss is left to
the repair after the clock tree. Hold (-0.675 ns at the ring and bank inputs) is judged only
after the tree, which clocks the macros early by design.
