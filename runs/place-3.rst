===========================
place-3: prefix carry trees
===========================

Every adder that synthesis maps through its default carry unit ripples, which costs 40 gate
delays on a 32-bit add. The synthesis script now maps the carry units to Han-Carlson prefix
trees ahead of ABC. This is a change of the flow, not of the RTL, and it speeds up every adder
of the design: the lane totals, the coherent accumulators, the FFT butterflies and the NSSS
accumulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Cell area (mm2)
     - WNS (ns)
     - TNS (ns)
   * - place-2
     - 57,092
     - 1.201
     - -0.280
     - -1.890
   * - place-3
     - 57,635
     - 1.206
     - +0.007
     - 0.000

The cost is 543 cells (0.4% of the cell area). Setup now passes at placement with scan flops,
clock gates, 5% derates and 3% uncertainty in. The worst paths are the score store's read
data into its capture flops, which the placer had pulled about 1 mm towards their loads::

   Startpoint: u_nsss.u_score_mem.u_macro
   Endpoint: score_win_data[4]$_DFF_P_
      6.859    6.859 ^ u_nsss.u_score_mem.u_macro/A_DOUT[4]
      0.270    7.129 ^ wire20717/X (sg13g2_buf_4)
      0.275    7.404 ^ wire20716/X (sg13g2_buf_4)
      0.280    7.684 ^ wire20715/X (sg13g2_buf_4)
      0.197    7.881 ^ place17713/X (sg13g2_buf_16)
                                     0.007   slack (MET)

That path has no room for the early macro clock (at least 0.8 ns), so the next run places
every capture flop at its macro pin.

The electrical report still lists eight slew violations on u_ring.u_ring_mem1's A_BM pins,
which a shared tie cell drives over a long wire (2.6 ns against 0.6 ns), and two marginal ones
on the score store's A_DIN. repair_design leaves constant nets alone, so the tie cells must be
placed closer.
