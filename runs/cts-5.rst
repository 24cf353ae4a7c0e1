==================================================
cts-1 to cts-5: macro clock branches and balancing
==================================================

cts-1 was the first clock tree on the place-6 placement. It closed hold but missed setup at
the slow corner by 0.897 ns, and `make clocks` failed.

::

   Startpoint: seq_read$_DFFE_PN0P_
   Endpoint: u_ring.u_ring_mem1.u_macro                  -0.897   slack (VIOLATED)
   FAIL core_clk and ctrl_clk differ by 0.083 ns at slow, limit 0.05 ns
   FAIL u_nsss.u_score_mem.u_macro/A_CLK is 0.188 ns ahead at fast, needs 0.35 ns
   u_nsss.u_score_mem.u_macro/A_CLK        0.38    2.16   -1.78 (VIOLATED)

There were three causes. The ring memories hung on the root leg of the trunk, so their clock
led the mean register arrival by 4.2 ns and the enable and address paths into them lost that
much. Every other macro clock buffer was placed beside its source (a clock gate in the middle
of the band) and drove up to 2.5 mm of wire, which gave the score store a 2.16 ns clock slew
and left its lead at the fast corner to chance. The delay cell table overstated the cells
(1.1 ns for dlygate4sd3, which measures 0.60 ns), so eight balancing rounds ended with the
leaf trees 0.25 ns apart and the control clock 0.08 ns early.

The clock script now gives every macro a branch of its own: a buffer beside the source's
driver, buf_16 repeaters at most 500 um apart, and a buf_8 beside the clock pin. A gated macro
starts at its gate's output. Where the gate's tree needs delay, the delay cells go ahead of
the tree's root buffer, so the macros keep the lead of the whole tree. The ring memories start
one trunk level above their tap. Delay cells are then added ahead of each branch's last buffer
until the lead is about 1.3 ns at the slow corner. The leaf trees are delayed ahead of their
tap, gate or buffer, which also gives the gate enables more time. Each tree is measured once
and then followed by the arrival after the delayed pin, so the balancing takes three rounds and
one trim of the last cell. The control clock is trimmed on both corners, once after the tree
and once after repair, because setup repair resizes registers and legalization moves the
delay cells. Registers that the tree builder left on a long inner net get a buffer of their
own (cts-5), because their clock slew reached 0.80 ns at the slow corner. The false path from
scan_en to smp_clk moved from the script into the SDC's flow mode, and flow/load.tcl now reads
both corners' libraries when a stage names them.

The delay cell figures now in DELAY_CELLS were measured on the cells placed in these trees
(mean of each kind):

.. list-table::
   :header-rows: 1

   * - Cell
     - Slow (ns)
     - Fast (ns)
   * - sg13g2_dlygate4sd3_1
     - 0.60
     - 0.27
   * - sg13g2_dlygate4sd2_1
     - 0.31
     - 0.13
   * - sg13g2_buf_2
     - 0.13
     - 0.06

cts-4 produced nothing. It stopped with STA-0341 (incomplete command at end of file) because
the script was edited while OpenROAD was still reading it. cts-2 ran on the scan database from
before the scan enable nets were renamed, and the others on the rebuilt place-6 placement,
which came out the same (WNS +0.032 ns, 74,394 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast hold (ns)
     - Macro lead, slow (ns)
     - Macro lead, fast (ns)
     - Core minus ctrl, slow / fast (ns)
     - Core mean, slow (ns)
     - Hold buffers
     - Time (min)
   * - cts-1
     - -0.897
     - +0.042
     - +0.026
     - 1.16 to 4.24
     - 0.19 to 2.27
     - +0.083 / +0.044
     - 4.77
     - 1,431
     - 15
   * - cts-2
     - +0.039
     - +0.046
     - +0.032
     - 0.89 to 1.32
     - 0.39 to 0.63
     - +0.014 / -0.049
     - 4.85
     - 1,406
     - 8
   * - cts-3
     - +0.047
     - +0.038
     - +0.033
     - 1.31 to 1.49
     - 0.46 to 0.71
     - +0.018 / -0.050
     - 4.82
     - 1,547
     - 9
   * - cts-5
     - +0.029
     - +0.068
     - +0.048
     - 1.32 to 1.48
     - 0.46 to 0.72
     - +0.021 / -0.041
     - 4.87
     - 1,593
     - 12

Fast setup stayed between +1.93 and +1.94 ns. cts-1 had seven macro clock pins over their
slew limit. From cts-2 on, the stage reports no slew, capacitance or fanout violation, and in
cts-5 no register or macro clock pin has a slew above 0.110 ns at the slow corner (0.80 ns in
cts-3). `make clocks` passes on cts-5, and fails as it should with MACRO_ADVANCE_SLOW=5 on the
command line. A rerun after a change to one comment (cts-6) gave the same figures.

CTS_BUFFER_DISTANCE = 200 took 0.21 ns off the latest leaf tree before balancing and left core
minus ctrl at +0.022 ns (slow) and -0.027 ns (fast), but the score store's lead
fell to 0.37 ns at the fast corner, against 0.35 ns. TRUNK_SPAN = 800 made the latest tree
0.03 ns later still. Both stay at their former values. Neither run was repaired.

The insertion delay stays at about 4.8 ns at the slow corner. Its largest part is the NSSS
flop tree below two gates, whose registers are spread over about 1.5 mm of the band and whose
tree is 14 buffers deep. About 1,500 hold buffers are still inserted, mostly on paths between
trees, because the early trees are delayed with delay cells, which scale from slow to fast by
0.44, and the late ones are buffers and wire, which scale by about 0.53. Clock-pin slew was
judged at the slow and fast corners only. The typical corner, where the limit of 150 ps
applies, was not loaded.
