===============================================
signoff-4: the closing run of the base revision
===============================================

signoff-4 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 8ba9a4f
in the project's usual place, with an empty build folder, at eight threads. No file of the
checkout changed while it ran. It built the base revision to GDS and its views in 92 minutes,
the ECO revision on top of it in 60 minutes and that revision's GDS and views in 5, ran the
project's own checks, and then ran ``signoff run --record`` for both configurations side by
side (38 minutes each).

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, record
   signoff: failed: signoff:acq_eco

The base revision is signed off. The ECO revision fails one item of its frozen check, below;
its fix (e2b3f01) was run on the same base as eco-2.

Base revision: flow
===================

The flow's figures are from its own extraction, at the slow corner for setup.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Notes
   * - synthesis
     -
     -
     - 67,938 cells without buffers and ties (58,152 logic, 9,773 flops, 11 gates)
   * - clock trees
     - +0.003 / 0
     - +0.108 / +0.048
     - 1,745 hold buffers; ctrl_clk leg lengthened by 900 um, then three delay cells at its
       root; core_clk minus ctrl_clk -0.023 ns slow, +0.007 ns fast
   * - global route, before repair
     - -0.628 / -18.641
     - -0.114 / -0.078
     - no overflow
   * - global route, after repair
     - -0.039 / -0.072
     - +0.087 / -0.042
     - 5.2 minutes, 97 antenna diodes
   * - detailed route
     - -0.959 / -4.956
     - +0.044 / -0.075
     - 18.8 minutes and two antenna rounds, 0 markers
   * - routed repair
     - +0.011 / 0
     - +0.184 / +0.055
     - 165 cells added, 105 resized, every signal net routed again; 32.4 minutes
   * - finish
     -
     -
     - 186,343 fill cells, no free site left

The detailed route took setup from -0.039 to -0.959 ns. The worst path ends at the clock gate
of lane 2 (``g_lane[2].u_lane.u_clock_gate.u_cell/GATE``), whose enable net was extracted at
0.22 pF with a 3.03 ns slew from an ``sg13g2_nand3b_1``. Thirteen other nets broke the slew or
load limit in the same way, most of them the ``u_ring.captured0`` outputs (up to 0.43 pF
against 0.30 pF). The global route had estimated these nets well inside the limits. The routed
repair, which repairs slews and loads first, buffered them, and with its new 0.1 ns margin
the new detailed route after it left +0.011 ns, against -0.019 ns in signoff-3 with a
0.03 ns margin. The worst path after it is a core-to-control path,
``core_acknowledge`` to ``axi_rdata[1]``.

Base revision: own checks
=========================

``make check``, ``make clocks``, ``make xcheck`` and ``make scan-sim`` pass in the same run.

::

   core_clk mean minus ctrl_clk mean at slow: -0.022 ns
   core_clk mean minus ctrl_clk mean at fast: 0.005 ns
   clock_report: PASS
   XCHECK PASS
   scan: PASS, 8 chains of 134 to 1548 flops shift through (122 s)
   check_floorplan: passed, 0 checks failed

The control clock's leg, built with the measured delay-cell ratio of 2.3, meets the own
0.05 ns limit at both corners (signoff-3: +0.049 and +0.077 ns). The macros lead the core
registers by 1.261 to 1.428 ns at the slow corner (at least 0.8) and 0.476 to 0.696 ns at the
fast one (at least 0.35).

Base revision: sign-off
=======================

::

   PASS  lock, design, size, structure, placement, bench (17 of 17), grid, antenna, crossings,
         coverage, equiv, macros, parasitics, electrical (19 of 19), slack (36 of 36), corners,
         exceptions, constrained, clocks (22 of 22), sdc, routing, power, gatesim (24 of 24),
         mutants, rtl, ir, drc, lvs, goals, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-3
     - signoff-4
   * - worst setup, slow corner
     - -0.014 ns, 1 endpoint
     - +0.019 ns (``core_acknowledge`` to ``axi_rdata[1]``)
   * - worst hold, any corner
     - +0.058 ns
     - +0.054 ns
   * - cells placed, cell area
     - 82,710, 1.396 mm2
     - 82,742, 1.397 mm2 (55.4% of the core)
   * - clock-pin slew, typical
     - 140.8 ps
     - 145.6 ps (limit 150 ps)
   * - port skew, slow corner
     - passes
     - core_clk 0.298 ns (limit 0.5), ctrl_clk 0.074 ns
   * - power, workload
     - 94.2 mW
     - 94.25 mW (clock 40.2 mW)
   * - static IR drop
     - 0.07% VDD, 0.09% VSS
     - 0.091% VDD (1.09 mV), 0.088% VSS (1.05 mV), at the 708 TopMetal2 crossings a net
   * - DRC (main rules), LVS
     - PASS, PASS
     - PASS (590 rules, 0 markers), PASS
   * - wire length
     - 4.815 m
     - 4.816 m, 578,807 vias
   * - coverage, mutants
     - 98.9% and 98.2%; 26 of 30, 16 of 20
     - the same
   * - die, goal
     - 5,637,092 um2
     - 5,637,092 um2 (at most 5,650,000)

runs/signoff.csv holds the 16 figures that this run recorded for ``acq``.

ECO revision in signoff-4
=========================

The ECO stage's first round moved the report pins and port buffers and added 21 repeaters and
the tie cell, as in the trial on signoff-3. Its second round ran this time. A load of 0.32 pF
against 0.30 pF on ``place16468`` after the new route started it:

::

   flow: first slow setup worst 0.007 ns total 0.000 ns
   eco: cells added 22, resized 9, moved 0, removed 0; 66 nets touched
   flow: eco_second 0 antenna nets, 0 router markers, 0 unrouted nets
   flow: final slow setup worst 0.082 ns total 0.000 ns
   flow: final fast hold worst 0.059 ns total 0.000 ns

``make eco-budgets`` passed in all six corner and mode sessions, and ``make eco-cells``
counted 130 touched cells (56 added, of them 12 antenna diodes of the routing; 9 resized; 66
moved), limit 600. Its sign-off passed every check but one item:

::

   FAIL  frozen       9 of 10 items passed
           fail placement: 1 changes: place16272 (was 3263.04 555.66 R0, is 3262.56 555.66 R0)

The second round resized ``place16272`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. The wider
cell did not fit at its origin, and the legalizer, which locked only unchanged cells, moved it
by one site. The change order allows the move, but the configuration keeps the placement of
every cell but the report port buffers. The ECO script now gives a resized cell its old master
back when the new one does not fit at its old origin, and locks every resized cell during
legalization (e2b3f01). eco-2 below ran it.

The sign-off figures of this ECO database: setup +0.093 ns, hold +0.051 ns, power 94.26 mW,
eco_cells_touched 119 (sign-off's own count).

eco-2: the ECO stage again, on the signoff-4 base
=================================================

eco-2 ran ``make eco-gds eco-views`` from a clean checkout of e2b3f01 in the project's usual
place, in a build folder holding a copy of signoff-4's ``build/acq``. The stamps found every
base stage up to date, so the ECO ran on signoff-4's own base database.

::

   flow: base slow setup worst 0.011 ns total 0.000 ns
   eco: 66 pins moved
   eco: 21 repeaters on the moved ports' wires
   eco: cells added 22, resized 0, moved 65, removed 0; 153 nets touched
   flow: first slow setup worst 0.007 ns total 0.000 ns
   eco: place16272 keeps sg13g2_buf_1, since sg13g2_buf_2 does not fit at its place
   eco: 8 resized cells kept at their place, 1 given their old master back
   eco: cells added 22, resized 8, moved 0, removed 0; 64 nets touched
   flow: eco_second detailed route took 22.1 min
   flow: final slow setup worst 0.082 ns total 0.000 ns
   flow: final fast hold worst 0.059 ns total 0.000 ns
   eco: done after 82.9 min

Both rounds and the figures before the second legalization are those of signoff-4's ECO, as
the runs repeat at eight threads. The second round differs only in ``place16272``, which
keeps its ``sg13g2_buf_1``. The ECO took 83 minutes here against 60 in signoff-4, because a
sign-off ran beside it.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, ECO SDC)
     - Base, pins east
     - After the first round
     - Final
   * - worst setup, slow corner
     - +0.011 ns
     - +0.007 ns
     - +0.082 ns (``rpt_ready`` to ``rpt_data[34]``)
   * - worst report output, slow corner
     -
     -
     - +1.275 ns (``rpt_data[54]``)
   * - worst AXI output, slow corner
     -
     -
     - +6.135 ns (``axi_rdata[0]``)
   * - hold, slow and fast
     - +0.184, +0.055 ns
     - +0.177, +0.056 ns
     - +0.179, +0.059 ns
   * - electrical
     - clean
     - one load of 0.32 pF against 0.30 pF
     - clean

``make eco-budgets`` passes in all six sessions, and ``make eco-cells`` counts:

::

   eco_cells: added    56
   eco_cells: removed  0
   eco_cells: resized  8
   eco_cells: moved    65
   eco_cells: nets with changed connections 98
   eco_cells: PASS  129 standard cells touched, each once, limit 600

The 56 added cells are the 21 repeaters, the tie cell, the second round's 20 buffers and 2
hold delay cells, and 12 antenna diodes that the router's antenna repair put on rerouted nets.
The 65 moved cells are the report stream's port buffers.

Sign-off of eco-2, ``signoff run signoff/acq_eco.toml --record`` in the same checkout:

::

   PASS  lock, design, placement, size, structure, bench (17 of 17), antenna, grid, coverage,
         macros, crossings, equiv, parasitics, electrical (19 of 19), corners, slack (36 of 36),
         mutants, exceptions, clocks (22 of 22), constrained, sdc, frozen (10 of 10), routing,
         power, gatesim, rtl, ir, drc, lvs, goals, faults (2 of 2)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ECO in signoff-4
     - eco-2
   * - verdict
     - FAIL (frozen placement, one cell)
     - PASS
   * - worst setup, slow corner
     - +0.093 ns
     - +0.094 ns (``rpt_ready`` to ``rpt_data[34]``, at the 50% budget of the ECO's SDC)
   * - worst hold
     - +0.051 ns
     - +0.051 ns
   * - frozen: added, resized, moved, removed
     - 119 touched
     - 44, 8, 65, 0 (``eco_cells_touched`` 117, at most 600); logic, clock tree, outline,
       ports, pins, pin order, TopMetal1 and TopVia1 unchanged but for the listed exceptions
   * - equivalence
     - PASS
     - 107 of 107 outputs and 9,778 register next states proved equal to the base netlist
   * - clock-pin slew, typical
     -
     - 146.1 ps
   * - power, workload
     - 94.26 mW
     - 94.26 mW
   * - static IR drop
     -
     - 0.090% VDD (1.08 mV), 0.088% VSS (1.05 mV)
   * - DRC (main rules), LVS
     - PASS, PASS
     - PASS (0 markers), PASS

Sign-off's count leaves the 12 antenna diodes out, which ``make eco-cells`` counts, and lists
17,880 rerouted nets, since the ECO routes every signal net again.

runs/final.png shows signoff-4's base layout and runs/final_eco.png eco-2's, with the report
pins in the south gap (``flow/final_image.py``). runs/signoff.csv holds signoff-4's 16 figures for ``acq`` and eco-2's 17 for ``acq_eco``.
eco-2 is the ECO stage alone on signoff-4's base database, not one clean run of one commit,
so release 1.0 waits for the next full run. ``signoff run signoff/acq.toml --release`` on
signoff-4's base, in its own output folder, passed with the record compared:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/acq_eco.toml --release`` on eco-2's database, also in its own output
folder, passed too:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_eco: 32 passed; not applicable: rebuilt, levels

Both release runs judge what release 1.0 asks of each revision, but the two databases come from
two runs (signoff-4 and eco-2), not from one clean run of one commit, so they are not release
1.0.

