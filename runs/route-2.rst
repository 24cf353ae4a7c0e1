==================================
route-2: route of the closed tree
==================================

route-2 routed the clock-tree database of run cts-5 with `make route finish gds` (commit
90052c6 flow, four threads). Global routing took 1.3 minutes with no overflow, detailed
routing 50.3 minutes, and two antenna rounds left no antenna net, router marker or unrouted
net. Finishing filled every free site (186,667 fill cells), and the GDS carries 224 pin
labels, each on its pin shape::

   flow: 0 antenna nets, 0 router markers, 0 unrouted nets
   gds: 224 pin labels, each on its pin shape

Part of the sign-off was run on it (placement, grid, antenna, routing, parasitics, clocks,
electrical, slack; run so-route2). The layout checks and the clock checks pass. Timing and
the electrical limits do not:

::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  electrical   6 of 19 items passed
   FAIL  slack        29 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.48672 ns, score_win_data[52]$_DFF_P_/Q to
          u_nsss.u_score_mem.u_macro/A_DIN[4]; 38 of 20789 endpoints miss
     fail hold/func/slow_1p08V_125C: -0.28486 ns, event_taken[2]$_DFF_PN0_/Q to
          u_core_control.event_taken_previous[2]$_DFF_PN0_/D; 147 of 20784 endpoints miss
     fail hold/shift/slow_1p08V_125C: -3.1988 ns, capture_word[26]$_DFFE_PN0P_/Q to
          u_ring.u_ring_mem0.write_data[26]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (cts-1 tree)
     - route-2 (cts-5 tree)
   * - setup WNS, func, slow (ns)
     - -1.255
     - -0.487
   * - failing setup endpoints
     - 65
     - 38
   * - hold WNS, func, slow / fast (ns)
     - -0.468 / -0.235
     - -0.285 / -0.157
   * - hold WNS, shift, slow (ns)
     - -2.312
     - -3.199
   * - clocks check
     - 3 clock pins over 150 ps at typical
     - pass
   * - wire length (um)
     - 4,646,507
     - 4,651,469
   * - cell area (um2)
     - not kept
     - 1,378,500

Each remaining miss has a known cause:

- The setup miss runs from the score store's captured read data through a field select, a
  compare and a multiplexer into the store's A_DIN, which the early macro clock makes one cycle
  less 1.3 ns. The RTL now registers the write data one cycle later (three cycles after the
  read instead of two); the bench, mutants and coverage pass on it. The layout has not been
  rebuilt with it.
- The shift-mode hold misses are the sample word's functional inputs into core flops. The flops'
  Liberty checks their D pins in shift mode too, where all clocks run at 20 MHz from trees of
  very different depth. The asynchronous crossing's bound and hold exception now apply in shift
  mode as in func.
- The functional hold misses (control events and configuration copies between ctrl_clk and
  core_clk) and the electrical misses (the ring capture flops drive up to 488 fF against
  300 fF, and ring memory 1's A_DIN and A_ADDR slews at the typical and fast corners) are left
  to a repair stage on the routed database, which repairs at all three corners.

drc and lvs were run on route-1's GDS only (run so-route1): lvs passed (10 of 10 items, the
macros as the kit's black boxes). The drc run had not finished when this record was written.
Power, IR drop, gate-level simulation, equivalence and the rest of the sign-off have not been
run on either layout.
