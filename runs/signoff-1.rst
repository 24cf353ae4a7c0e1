========================================
signoff-1: first full build and sign-off
========================================

signoff-1 built the frozen RTL (commit 7b8b89a) from a clean checkout of commit 9fdd99b with an
empty build folder, at eight threads, from synthesis to GDS and the hand-off views, and then ran
the whole sign-off (`signoff run signoff/acq.toml`, every check, both modes, every corner).
The flow took 123 minutes. `make signoff` stopped at its own `make clocks` step (below), so
`make xcheck scan-sim` and `signoff run signoff/acq.toml` were started by hand in the same
checkout with the commands of the `signoff` target. The target now runs the sign-off after a
failing own check.

The checkout lay outside the project's usual place, so the sign-off had no lock folder to
compare and printed lock as not applicable. The lock check passes in CI.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Notes
   * - synthesis
     -
     -
     - 67,746 cells without buffers and ties (57,993 logic, 9,742 flops, 11 gates)
   * - placement (ideal clocks)
     - +0.425 / 0
     - -0.670 (macro inputs)
     - 74,422 cells, 1.218 mm2, 52.1%
   * - clock trees
     - -0.015 / -0.085
     - +0.055 / +0.045
     - placement parasitics, 1,496 hold buffers
   * - global route, before repair
     - -0.572 / -7.889
     - -0.362 / -0.150
     - no overflow
   * - global route, after repair
     - -0.016 / -0.020
     - +0.088 / +0.069
     - 6.0 minutes, 85 antenna diodes
   * - detailed route
     - -0.255 / -1.488
     - -0.120 / -0.200
     - 26.4 minutes, two antenna rounds, 0 markers; extracted by the flow
   * - routed repair
     - +0.185 / 0
     - +0.120 / +0.006
     - 207 cells added (163 hold delay cells), 82 resized, full reroute, 61.5 minutes

The hold misses after detailed routing were control-to-core copies, which carry the 0.15 ns
pin skew of finding R14 on top of the 50 ps hold uncertainty::

   -0.200 access_address[8]$_DFFE_PN0P_ g_lane[0].u_lane.u_accum.win_addr[5]$_DFFE_PN0P_
   -0.176 register_frame_advance[23]$_DFFE_PN0P_ frame_advance[23]$_DFFE_PN0P_
   -0.175 register_nco_word[44]$_DFFE_PN0P_ g_lane[1].u_lane.nco_word[12]$_DFFE_PN0P_

Sign-off
--------

::

   PASS  design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings
   PASS  placement, macros, grid, antenna, power, ir, lvs
   PASS  corners, parasitics, slack (36 of 36), sdc, constrained, exceptions
   FAIL  electrical   12 of 19 items passed
         slew/func/slow_1p08V_125C: 35 pins over; worst u_nsss.u_score_mem.u_macro/A_DIN[4]
           1.358 ns (at most 0.5952)
         port_buffers: 18 ports meet logic with no buffer or pad between: axi_arready,
           axi_awready, axi_wready, scan_out[0], scan_out[1] and 13 more
   FAIL  clocks       20 of 22 items passed
         slew/func/typ_1p20V_25C: 178.23 ps (at most 150),
           g_lane[0].u_lane.result_valid$_DFF_PN0_/CLK; 2 of 9742 pins over
   FAIL  routing      5 of 9 items passed
         rules/Min_Area/Metal2: 17052, rules/Min_Area/Metal3: 1903, rules/Min_Area/Metal4: 627,
         rules/Metal_Spacing/Metal2: 9
   FAIL  drc          3 of 7 items passed, 10377 s
         rule/M2.b: 4, rule/M2.d: 67271, rule/M3.d: 7616, rule/M4.d: 2329
   PASS  goals, faults
   ERROR record       runs/signoff.csv has no row for acq: run once with --record, and commit it
   figures: synth_cells=1.3928e+05 core_area_um2=5.5061e+06 cell_area_um2=1.3977e+06
            power_mw=94.54 setup_slack_ns=0.2357 hold_slack_ns=0.012343
   SIGNOFF FAIL acq (not signed off): 25 passed; failed: routing, drc, clocks, electrical,
            record; not applicable: lock, frozen, rebuilt, levels

Setup and hold pass in both modes at the slow, typical and fast corners, with the sign-off's
own extraction (worst setup +0.236 ns, worst hold +0.012 ns). Static IR drop is 0.08% on VDD
and 0.06% on VSS with every TopMetal1 pin shape as an ideal supply, which says little about the
chip's grid. The DRC ran the kit's extra rules as well, in six parts, and took 10,377 s.
The run made no record row, since it was not run with --record.

Causes and fixes
----------------

* Macro input slew. The routed repair inserted 33 ``sg13g2_buf_1`` repeaters that were sized on
  estimated wires. Once the wires were extracted, one of them drove 162 fF into three A_DIN
  pins of the score store at 1.36 ns of slew. Routed repair and repair at global route now
  leave ``sg13g2_buf_1`` out, and slews are repaired once more after hold repair.
* Port buffers. No stage buffered the ports, and 18 of them met a flop or gate directly. The
  route stage now runs ``buffer_ports`` on inputs and outputs before global routing.
* Minimum area. The routed repair wrote 5_3_repair.odb after ``extract_parasitics``, which drops
  the router's patches. The stage now writes the database first. route-2, which wrote its
  database before any extraction, passed the routing check. The DRC's minimum-area markers
  (M2.d, M3.d, M4.d) have the same cause. One of the four M2.b spacing markers lies at the
  router check's Metal2 spacing markers (3175.37, 407.19 um). signoff-2's routing and DRC
  checks pass with the fix.
* Clock-pin slew at the typical corner. The flop ``g_lane[0].u_lane.result_valid`` hangs on an
  inner net of lane 0's gated tree, whose ``sg13g2_buf_16`` at (2772, 350) um also drives four
  leaf buffers about 800 um away. The flow has no fix for this, and signoff-2's clocks check
  passes on its own tree.
* ``make clocks`` failed its own limit: core_clk's mean arrival is 0.056 ns earlier than
  ctrl_clk's at the fast corner, against 0.05 ns (-0.024 ns at the slow corner). The six delay
  cells at the ctrl_clk root balanced it to -0.051 and -0.073 ns with placement parasitics.
  This is not fixed yet.
