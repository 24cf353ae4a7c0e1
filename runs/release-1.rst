====================================================
release-1: the run that signs off release 1.0
====================================================

release-1 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 01bacc3
in the project's usual place, with an empty build folder, at eight threads. No file of the
checkout changed while it ran: afterwards ``git status`` was clean, since the runs/signoff.csv
that the run wrote is byte for byte the committed one. It took 3 hours 39 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - base revision: synthesis to finish, GDS and views
     - 103
   * - ECO revision: both rounds, GDS and views
     - 71
   * - own checks (check, clocks, xcheck, scan-sim, eco-budgets, eco-cells)
     - 4
   * - ``signoff run --record`` for both configurations side by side
     - 37 (acq), 40 (acq_eco)

Other work shared the machine for part of the base revision's build, so its time is longer
than signoff-4's 92 minutes; the results do not depend on it, since the flow repeats exactly
at a fixed thread count.

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, record

``make signoff`` ended without a failed item. Then, in the same checkout and each in its own
output folder, ``signoff run signoff/acq.toml --release`` and
``signoff run signoff/acq_eco.toml --release`` read the same databases with the record
compared (below).

The same results as signoff-4 and eco-2
=======================================

Every flow figure below, every own check's figure (run times aside) and every sign-off figure
in report.json but the RTL simulation's run time equal those of signoff-4 (base revision, commit 8ba9a4f) and eco-2 (ECO
revision, commit e2b3f01 on signoff-4's base): the base flow has not changed since 8ba9a4f,
and the ECO script not since e2b3f01. release-1 is the first run that makes both from one
commit in one run.

Base revision: flow
===================

Flow figures are from the flow's own extraction, slow corner for setup.

::

   flow: after slow setup worst -0.039 ns total -0.072 ns        (global route, after repair)
   flow: before slow setup worst -0.959 ns total -4.956 ns       (detailed route)
   eco: cells added 165, resized 105, moved 0, removed 0; 667 nets touched   (routed repair)
   flow: repair 0 antenna nets, 0 router markers, 0 unrouted nets
   flow: after slow setup worst 0.011 ns total 0.000 ns
   flow: after slow hold worst 0.184 ns total 0.000 ns
   flow: after fast hold worst 0.055 ns total 0.000 ns
   flow: 186343 fill cells, 0.0 um2 of the rows left empty

The step from -0.039 to -0.959 ns at the detailed route is the Metal5 detour and layer RC
studied in rc-1.rst; the routed repair closes it.

ECO revision: flow
==================

::

   flow: base slow setup worst 0.011 ns total 0.000 ns
   eco: 66 pins moved
   eco: 21 repeaters on the moved ports' wires
   eco: cells added 22, resized 0, moved 65, removed 0; 153 nets touched
   flow: first slow setup worst 0.007 ns total 0.000 ns
   eco: place16272 keeps sg13g2_buf_1, since sg13g2_buf_2 does not fit at its place
   eco: 8 resized cells kept at their place, 1 given their old master back
   eco: cells added 22, resized 8, moved 0, removed 0; 64 nets touched
   flow: eco_second 0 antenna nets, 0 router markers, 0 unrouted nets
   flow: final slow setup worst 0.082 ns total 0.000 ns
   flow: final fast hold worst 0.059 ns total 0.000 ns
   eco: done after 64.0 min

Own checks
==========

::

   check_floorplan: passed, 0 checks failed
   core_clk mean minus ctrl_clk mean at slow: -0.022 ns
   core_clk mean minus ctrl_clk mean at fast: 0.005 ns
   clock_report: PASS
   XCHECK PASS
   scan: PASS, 8 chains of 134 to 1548 flops shift through (163 s)
   eco_budgets: PASS  6 corner and mode sessions
   eco_cells: added    56
   eco_cells: removed  0
   eco_cells: resized  8
   eco_cells: moved    65
   eco_cells: PASS  129 standard cells touched, each once, limit 600

The macros' clocks lead the core registers by 1.261 to 1.428 ns at the slow corner (at least
0.8) and 0.476 to 0.696 ns at the fast one (at least 0.35). Each ECO budget session reads the
ECO's SDC at one corner and mode; in func the report delays are 4.348 ns (50% of core_clk)
and the AXI delays 8.696 ns (50% of ctrl_clk).

Sign-off
========

Base revision, ``signoff run signoff/acq.toml --record``:

::

   PASS  lock, design, size, structure, placement, bench (17 of 17), antenna, crossings, grid,
         coverage, macros, equiv, parasitics, electrical (19 of 19), slack (36 of 36), corners,
         constrained, exceptions, clocks (22 of 22), sdc, routing, gatesim, mutants, power,
         rtl, ir, drc, lvs, goals, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, record

ECO revision, ``signoff run signoff/acq_eco.toml --record``:

::

   PASS  lock, design, placement, size, structure, bench (17 of 17), antenna, coverage, grid,
         equiv, crossings, macros, parasitics, electrical (19 of 19), corners, slack (36 of 36),
         frozen (10 of 10), exceptions, clocks (22 of 22), constrained, sdc, routing, gatesim,
         mutants, power, rtl, drc, lvs, ir, goals, faults (2 of 2)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base revision
     - ECO revision
   * - worst setup, slow corner, func
     - +0.019 ns (``core_acknowledge`` to ``axi_rdata[1]``)
     - +0.094 ns (``rpt_ready`` to ``rpt_data[34]``)
   * - worst setup, shift
     - +7.606 ns
     - +7.599 ns
   * - worst hold, any corner and mode
     - +0.054 ns (fast)
     - +0.051 ns (fast)
   * - cells placed, cell area
     - 82,742, 1.397 mm2 (55.4% of the core)
     - 82,798, 1.398 mm2 (55.4%)
   * - clock-pin slew, typical
     - 145.6 ps (limit 150)
     - 146.1 ps
   * - port skew, slow corner
     - 0.298 ns (limit 0.5)
     - 0.298 ns
   * - power, workload
     - 94.25 mW (clock 40.24 mW)
     - 94.26 mW
   * - static IR drop
     - 0.091% VDD (1.09 mV)
     - 0.090% VDD (1.08 mV)
   * - DRC (main rules), router markers, LVS
     - 0, 0, PASS
     - 0, 0, PASS
   * - wire length, vias
     - 4.816 m, 578,807
     - 4.831 m, 579,186
   * - touched cells (sign-off's count)
     -
     - 117: 44 added, 8 resized, 65 moved, 0 removed; 17,880 nets rerouted
   * - coverage, mutants
     - 98.9% of lines, 98.2% of branches; 86.7% of 30, 80.0% of 20 in control
     - the same
   * - die
     - 4,740 x 1,189.26 um, 5,637,092 um2
     - the same

runs/signoff.csv holds the 16 figures of ``acq`` and the 17 of ``acq_eco`` that this run
recorded.

Release mode
============

``signoff run signoff/acq.toml --release --out <own folder>`` on release-1's base revision:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/acq_eco.toml --release --out <own folder>`` on release-1's ECO
revision:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 672 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_eco: 32 passed; not applicable: rebuilt, levels

Both took about 43 minutes side by side. Every other check passed in release mode as in the
recorded run. The layout pictures runs/final.png and runs/final_eco.png, drawn again from
release-1's DEFs by ``flow/final_image.py``, are byte for byte the committed ones.

Not judged here
===============

- The kit's extra DRC rules: sign-off leaves them out for a design of over 10,000 cells.
- The stricter antenna deck of antenna-1.rst, which finds nets over the ratio of 200 in both
  revisions; sign-off's antenna check passes them.
- IR drop with the chip's own straps: sign-off holds the supplies ideal at the assumed
  TopMetal2 crossings.
