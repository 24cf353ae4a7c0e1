============================================
repair-1: timing repair on the routed layout
============================================

The route stage has no timing repair, so `make repair` now runs between route and finish
(flow/repair.tcl). It reads 5_2_route.odb with both corners, extracts it with the platform's
rules scaled by 1.12 (slow) and 0.88 (fast) as the hand-off views do, and times it in the
functional mode with port budgets that follow the tree. It then runs repair_design, setup
repair, hold repair with a margin of 0.04 ns and setup repair once more, legalizes the new and
resized cells with every other cell locked, routes again and times the result from a second
extraction. finish reads 5_3_repair.odb.

The script was developed on a copy of route-1's routed database (the cts-1 tree), whose first
extraction gave route-1's view figures again (slow setup -1.306 / -61.3 ns, slow hold
-0.439 / -52.6 ns, fast hold -0.223 / -32.6 ns). `make repair` then ran once on route-2's
database (the cts-5 tree).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - slow, route-2 before repair
     - -0.523 / -12.2
     - -0.282 / -13.0
   * - fast, route-2 before repair
     - +3.480 / 0
     - -0.158 / -13.0
   * - slow and fast after repair
     - not measured yet
     - not measured yet

Worst paths
-----------

On both layouts the worst setup path is the score store's read-modify-write. On route-2::

   score_win_data[52]$_DFF_P_/CLK                     4.474   (capture flop at x = 652 um)
   score_win_data[52]$_DFF_P_/Q      0.323 pF  2.034  6.134
   place15469/X (sg13g2_buf_2)       0.202 pF  0.650  7.306   (x = 1699 um)
   _208226_/Y (sg13g2_nand3b_1)                       9.480   (compare, x = 2680 um)
   place12822/X (sg13g2_buf_2)       0.184 pF  0.590 10.809   (x = 2635 um)
   place12821/X (sg13g2_buf_2)       0.287 pF  0.914 11.747   (x = 1697 um)
   place12820/X (sg13g2_buf_4)       0.184 pF  0.314 12.541   (x = 749 um)
   u_nsss.u_score_mem.u_macro/A_DIN[4]                12.608
   u_nsss.u_score_mem.u_macro/A_CLK                   11.592   (clock network delay 2.896)
                                                      -0.523   slack (VIOLATED)

The capture flops (score_win_data, read_word in acq_nsss) sit beside the macro's outputs at
x = 0 to 0.8 mm, but the rest of the NSSS unit, field select and compare included, is placed
between x = 1.3 and 3.0 mm. The path therefore crosses about 2 mm of the band out and 2 mm
back in one cycle, and the five stages that drive those wires take 5.1 ns of it. The macro clock leads the flops by
1.58 ns, which a write into the macro pays for. Setup repair reached +0.001 ns on it only by
sizing up 12 cells, and on route-1 the same path was at -1.306 ns. The lasting fix is in
placement or RTL. The NSSS store logic (read_word, stored_score, kept_score and the field
mask) can be held beside the score store by a region, or kept_score can be registered beside
the macro and written one cycle later.

Hold failed on paths from control-clock registers into their core copies, for example
event_taken[2] to u_core_control.event_taken_previous[2] (-0.282 ns slow, -0.158 ns fast) and
register_nco_word[51] to g_lane[0].u_lane.nco_word[3] (-0.203 ns slow). On the first of them
the control clock reaches the launching register at 3.850 ns and the core clock reaches the
capturing one at 4.708 ns at the slow corner, with no logic between them.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - route-2 (make)
     - route-1 (development copy)
   * - repair_design
     - 24 slew, 38 capacitance, 4 fanout misses; 6 resized, 9 buffers
     - 24 slew, 23 capacitance, 4 fanout misses; 9 resized, 5 buffers
   * - setup repair
     - 41 endpoints, 12 sized up, 1 pin swap
     - 65 endpoints, 54 sized up, 2 pin swaps
   * - hold repair (0.04 ns margin)
     - 364 endpoints, 362 sg13g2_dlygate4sd3_1
     - 395 endpoints, 416 sg13g2_dlygate4sd3_1
   * - after legalization
     - 371 added, 18 resized, none moved or removed, largest move 102 um
     - 421 added, 57 resized, none moved or removed, largest move 116 um
   * - time to this point
     - 3.0 min
     - 2.3 to 2.9 min

The resizer ended at +0.001 ns setup and +0.041 ns hold on route-2. These are its own
figures, not a measurement, because it times changed nets without parasitics::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 362 hold buffers.

Routing after the repair
------------------------

Two attempts on the development copy to route only the changed nets failed. With the wires
of the changed nets removed (559 wires), the router stopped on saved wires of other nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1245.155, 202.55) end=(1245.6, 203.7), layer Metal2 on net tie_sg13g2_tielo_24

Every one of the 43 nets it named has an extended point in its saved wire. With the wires of
all 1,824 nets that have such a point removed as well, the router ran, but its first pass
ended with 550,801 markers against 20,297 in route-1's own first pass. A detailed route in a
new session routes every net again, and the kept wires clash with the new ones.

The stage therefore removes every signal and clock wire after legalization (81,313 on
route-2) and routes the block again from its guides, with the antenna rounds of the route
stage. On the development copy that first pass ended with 20,396 markers, against 20,297 in
route-1's own. The repair stage thus costs about one full detailed route (50 min at four
threads on route-2) plus its antenna rounds, which took 18 to 19 min each in route-1, 9 to
10 min of it pin access.

What is not measured yet
------------------------

The development run was stopped in its second routing pass, so route-1's layout has no timing
after the repair. `make repair` on route-2 was still in detailed routing when this record was
written. Its router markers, antennas, unrouted nets and timing after the repair will stand in
build/acq/reports/repair_summary.txt and belong in the table above. Sign-off has not been run
on the repaired layout.

After this run the RTL took the second fix: acq_nsss now registers the write data and writes
candidate 1's score three cycles after the read instead of two, so the path ends at a flop.
The layout has not been rebuilt with it, and the repair run had not finished when this record
was written. Its after figures will come from the next build.
