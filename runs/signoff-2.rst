=====================================================
signoff-2: the review fixes and the flow fixes, built
=====================================================

signoff-2 ran `make signoff` from a clean checkout with an empty build folder, at eight
threads, on the RTL after freeze (review findings R11 to R13) and the flow fixes that
signoff-1 called for. The checkout was taken at commit 47e86e7 and brought forward to 1bf235b
while it ran, each time before the stage that reads the changed file: route.tcl before
routing, repair.tcl before the routed repair and acq.toml before the sign-off. Every stage
therefore read the files of 1bf235b, and make ran the `signoff` target of 47e86e7, which
differs only in the `picture` target. The flow took about 150 minutes, because it shared the machine
with signoff-1's DRC.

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
     - 68,185 cells without buffers and ties (58,401 logic, 9,773 flops, 11 gates)
   * - placement (ideal clocks)
     - +0.194 / 0
     - -0.683 (macro inputs)
     - 75,129 cells, 1.220 mm2, 52.1%
   * - clock trees
     - -0.059 / -2.542
     - +0.114 / +0.037
     - placement parasitics, 1,278 hold buffers
   * - port buffers
     -
     -
     - 24 input and 112 output ``sg13g2_buf_2``
   * - global route, before repair
     - -1.640 / -11.968
     - -0.202 / -0.253
     - no overflow
   * - global route, after repair
     - -0.044 / -0.044
     - +0.138 / +0.065
     - 11.7 minutes, 123 antenna diodes
   * - detailed route
     - -1.316 / -2.319
     - +0.048 / -0.028
     - 35.1 minutes, 0 markers; extracted by the flow
   * - routed repair
     - -0.016 / -0.016
     - +0.177 / +0.053
     - 145 cells added (87 hold delay cells, no ``sg13g2_buf_1``), 67 resized, full reroute, 54.6 minutes

Own checks
----------

`make check`, `make xcheck` and `make scan-sim` pass: 52.1% utilization, no control output
unknown after reset, and eight chains of 134 to 1,548 flops shift through the final netlist.
`make clocks` fails its own limit of 0.05 ns: core_clk's mean arrival is 0.056 ns later than
ctrl_clk's at the slow corner and 0.059 ns earlier at the fast corner.

Sign-off
--------

::

   PASS  design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings
   PASS  placement, macros, grid, antenna, routing (6 of 6), power, ir, lvs, drc (3 of 3)
   PASS  corners, parasitics, electrical (19 of 19), clocks (22 of 22), sdc, constrained,
         exceptions, goals, faults
   FAIL  slack        35 of 36 items passed
   ERROR record       runs/signoff.csv has no row for acq: run once with --record, and commit it
   figures: synth_cells=1.4018e+05 core_area_um2=5.5061e+06 cell_area_um2=1.3973e+06
            power_mw=94.447 setup_slack_ns=-0.005579 hold_slack_ns=0.052227
   SIGNOFF FAIL acq (not signed off): 28 passed; failed: slack, record; not applicable:
            lock, frozen, rebuilt, levels

The DRC ran the main rules only (the extra rules are left out as at a release of this size)
and took 1,674 s with the rest of the run in parallel. Static IR drop is 0.06% on VDD and 0.12%
on VSS, with every TopMetal1 pin shape as an ideal supply. The checkout lay outside the
project's usual place, so lock was not applicable. It passes in CI.

Compared with signoff-1, the electrical check passes (macro input slews and port buffers), the
clock-pin slew passes at the typical corner, and the routing check passes once the routed
repair writes its database before extraction. The one setup miss is a core-to-control path that
carries the 0.15 ns pin skew of finding R14 on top of the 0.522 ns setup uncertainty::

   fail setup/func/slow_1p08V_125C: -0.005579 ns (at least 0),
        u_core_control.lane_request[3]$_DFF_PN0_/Q to acknowledge_data[27]$_DFFE_PN0P_/D;
        1 of 20906 endpoints miss

The flow's own timing after the routed repair showed -0.016 ns on one endpoint, which setup
repair did not close. It is left for a scripted ECO on the routed database.
