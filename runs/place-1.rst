=================================
place-1 and place-2: first layout
=================================

The first synthesis of the full RTL (four lanes, eleven macros) was placed on the plan's
outline (core 4,320 x 1,080 um) and then on a larger one.

Synthesis gave 66,631 cells without buffers and ties: 57,092 logic cells, 9,528 flops and
11 clock gates, with 70,354 further buffers that ABC had added and the floorplan removes. The
plan expected about 31,000 placed cells. Four lanes come nearest to that figure, so LANES stays
at 4. The lane (about 11,600 cells without buffers) and the NSSS correlator (about 11,000) are
the main causes: IHP SG13G2 has no full-adder or enable-flop cells, so the FFT's twiddle
multiplier, the replica and NSSS complex multipliers and every register with an enable cost
about twice the plan's estimate.

::

   macros                                  11
   flops                                 9528
   clock gates                             11
   buffers                              70354
   logic                                57092
   without buffers and tie cells        66631

On the plan's outline the floorplan check failed on utilization, because the cells need more
room than the plan allowed::

   FAIL  utilization            61.1% of 4.664 mm2 (74,200 cells, 11 macros), window 48 to 56%

The outline was grown to a core of 4,720 x 1,165 um (die 4,740 x 1,185 um, 4:1), which
placed at 51.8%.

Both runs missed setup by about 0.3 ns. The worst path was the lane's 32-bit running total,
which synthesis had mapped as a ripple carry chain of about 40 gates::

   Startpoint: g_lane[0].u_lane.u_accum.write_sum[1]$_DFFE_PN0P_
   Endpoint: g_lane[0].u_lane.total[31]$_DFFE_PN0P_
   ...
                                    -0.312   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - place-1
     - 4,320 x 1,080
     - 61.1%
     - -0.312
     - -0.586
   * - place-2
     - 4,720 x 1,165
     - 51.8%
     - -0.280
     - -1.890

Hold was -0.68 ns in both, at the macro inputs. It is not judged before the clock tree,
which clocks the macros early.
