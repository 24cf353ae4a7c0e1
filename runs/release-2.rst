====================================================
release-2: the run that signs off release 1.1
====================================================

release-2 ran ``make signoff SIGNOFF_ARGS=--record`` (``flow/release.sh``) from a clean checkout
of commit d99f212 in the project's usual place, with an empty build folder, at eight threads
(the functional ECO stages at four, as ``R11_THREADS`` pins them). It built release 1.0 of both
revisions from the RTL, their 1.1 by the functional ECO, the views and the own checks, and
signed both 1.1 revisions off. The machine has 15 cores of 2.0 GHz. The only file of the
checkout that the run changed is runs/signoff.csv, to which ``--record`` added the 1.1 rows of
both configurations; release 1.0's rows stayed as they were.

Time by part
============

It took 6 hours 12 minutes (``build/logs/release_times.txt``, minutes from the start):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended after
     - Minutes
   * - base revision 1.0: synthesis to finish (1.1 synthesis beside it, 2 minutes)
     - 173
     - 173
   * - base revision 1.1: patch, route, fill, GDS (beside the ECO revision's 1.0)
     - 199
     - 26
   * - ``signoff run signoff/acq_r11.toml --record`` (at a lower priority beside the ECO
       revision's 1.0)
     - 267
     - 68
   * - ECO revision 1.0: both rounds (``eco: done after 132.0 min``) and GDS
     - 305
     - 132
   * - ECO revision 1.1: patch, route, fill, GDS
     - 326
     - 21
   * - views of both revisions' 1.0 and 1.1, each corner in a session of its own
     - 362
     - 36
   * - own checks
     - 372
     - 10
   * - ``signoff run signoff/acq_eco_r11.toml --record`` (beside the views and own checks)
     - 371
     - 45

The critical path is the base revision's 1.0 (173 minutes), the ECO revision's 1.0 (132), its
1.1 (21) and its sign-off (45): 371 minutes. The machine has 15 cores of 2.0 GHz; its 1.0
stages took about 1.7 times release-1's (base revision 173 against 103 minutes, ECO revision's
ECO 132 against 64), so this run is itself a measure on a slower machine, and it is over the
five hours asked for. Release 1.1's own part of the critical path is 66 minutes (the ECO
revision's functional ECO and its sign-off); the rest is release 1.0, rebuilt as released, whose
routed repair and two ECO rounds each route every signal net again (39 to 46 minutes a detailed
route here). Besides the run, the machine ran CI run ci-16 (four threads) during the base
revision's placement and clock tree, and ``signoff run signoff/acq_r11.toml --release`` at a
lower priority from minute 272 to 331 (below).

Release 1.0 again
=================

The 1.0 stages gave the figures of release-1 (runs/release-1.rst) again:

::

   flow: after slow setup worst 0.011 ns total 0.000 ns        (base revision, routed repair)
   flow: after slow hold worst 0.184 ns total 0.000 ns
   flow: after fast hold worst 0.055 ns total 0.000 ns
   eco: cells added 22, resized 0, moved 65, removed 0; 153 nets touched   (ECO revision)
   flow: first slow setup worst 0.007 ns total 0.000 ns
   eco: cells added 22, resized 8, moved 0, removed 0; 64 nets touched
   flow: eco_second 0 antenna nets, 0 router markers, 0 unrouted nets
   flow: final slow setup worst 0.082 ns total 0.000 ns
   flow: final fast hold worst 0.059 ns total 0.000 ns
   eco: done after 132.0 min

Release 1.0's databases of both revisions are therefore those of release-1, as far as these
figures show; the 1.1 sign-off's frozen check compares each 1.1 layout with the 1.0 database of
this run.

The functional ECO
==================

``flow/patch_netlist.py`` compared release 1.0's netlist with the 1.1 synthesis (``make
r11-synth``, release 1.0's flow settings) and found the patch of the trials again: nine pins
changed and one register added, 64 logic cells::

   patch_netlist: 27963 endpoints structurally equal, 4628 to check
   patch_netlist: 4619 of 4620 proved by sweeping the miter, 1 solved alone
   patch_netlist: different: 9
   patch_netlist: registers: 9784 in old, 9785 in new, 1 added, 0 removed

Base revision (``make r11``, from ``build/acq/6_final.odb``)::

   patch_database: cells added 79, removed 27, resized 0, moved 0
   patch_database: 155 nets with changed pins (76 of them unwired), 27 nets removed
   patch_netlist: PASS  equivalent
   eco_route: try 1 on Metal2-Metal3 routed 235 nets in 16.4 min: 0 markers, 0 antenna nets,
              0 unrouted, 0 held nets to release, 0 held nets beyond the layers
   r11: 80 nets over new or moved cells routed again
   r11: final slow setup worst 0.011 ns total 0.000 ns
   r11: final fast hold worst 0.055 ns total 0.000 ns
   r11: changed and rerouted nets slow setup worst 0.156 ns
   r11: changed and rerouted nets fast hold worst 0.100 ns
   r11: done after 21.5 min

ECO revision (``make r11-eco``, from ``build/acq_eco/6_final.odb``; its report pins, budgets
and ECO cells stay as they are)::

   patch_database: antenna diode ANTENNA_88 of rpt_ready moved beside port_rpt_ready
   patch_database: cells added 79, removed 27, resized 0, moved 1
   patch_database: 156 nets with changed pins (77 of them unwired), 27 nets removed
   patch_netlist: PASS  equivalent
   eco_route: try 1 on Metal2-Metal3 routed 237 nets in 13.3 min: 0 markers, 0 antenna nets,
              0 unrouted, 0 held nets to release, 0 held nets beyond the layers
   r11: 81 nets over new or moved cells routed again
   r11: final slow setup worst 0.187 ns total 0.000 ns
   r11: final fast hold worst 0.059 ns total 0.000 ns
   r11: changed and rerouted nets slow setup worst 0.235 ns
   r11: changed and rerouted nets fast hold worst 0.091 ns
   r11: done after 16.4 min

In both revisions the first route on Metal2 and Metal3 was clean: the second try on Metal2 to
Metal5 was not needed. Every other net of the 1.0 database (82,729 and 82,771 nets, 1.24
million shapes) was held as a special net and kept its wires. The paths through changed or
rerouted nets keep 0.156 and 0.235 ns of setup at the slow corner in the flow's extraction,
over the stage's margin of 0.1 ns. The figures equal those of trial eco-r11-4
(runs/eco-r11.rst), which ran the same stages on release-1's databases.

Own checks
==========

Each own check ran in the release run (``build/logs/check_*.log``):

::

   check_floorplan: passed, 0 checks failed                              (make check)
   core_clk mean minus ctrl_clk mean at slow: -0.022 ns; at fast: 0.005 ns
   clock_report: PASS                                                    (make clocks)
   xcheck: PASS on 1_synth.v, no control output unknown after reset     (make xcheck)
   xcheck: PASS on 1_synth.v, no control output unknown after reset     (make r11-xcheck)
   eco_budgets: PASS  6 corner and mode sessions                        (make eco-budgets)
   eco_cells: PASS  129 standard cells touched, each once, limit 600    (make eco-cells, 1.0)
   eco_cells: added 79, removed 27, moved 0                             (make r11-cells, base)
   eco_cells: nets rerouted 231, 76 of them listed as routed again on purpose, 0 with
              unchanged connections, no touched cell and not listed
   eco_cells: PASS  106 standard cells touched, each once, limit 120
   eco_cells: added 79, removed 27, moved 1                             (make r11-cells, ECO)
   eco_cells: nets rerouted 233, 77 of them listed as routed again on purpose, 0 with
              unchanged connections, no touched cell and not listed
   eco_cells: PASS  107 standard cells touched, each once, limit 120
   scan: 9774 scan flops and 0 plain flops in the netlist, 9774 flops on the chains
   scan: PASS, 8 chains of 134 to 1548 flops shift through (180 s)      (make r11-scan-sim, base)
   scan: PASS, 8 chains of 134 to 1548 flops shift through (180 s)      (make r11-scan-sim, ECO)

``make r11-cells`` is the functional ECO's own touched-cell and rerouted-net count; sign-off's
planted fault ``r11_rerouted`` sees it fail on a layout whose wires all differ (faults 2 of 2
below). ``make views`` wrote each 1.1 revision's LEF, netlist, Liberty and SPEF at the slow,
typical and fast corners, each corner in a session of its own, and the SDC of each mode
(``build/acq_r11/views/`` and ``build/acq_eco_r11/views/``).

Sign-off
========

Base revision 1.1, ``signoff run signoff/acq_r11.toml --record``:

::

   PASS  lock, design, size, structure, placement, bench (17 of 17), antenna, grid, macros,
         crossings, equiv, coverage, frozen (9 of 9), parasitics, electrical (19 of 19),
         slack (36 of 36), corners, constrained, clocks (22 of 22), exceptions, sdc, routing,
         power, gatesim (24 of 24), mutants, rtl, drc, ir, lvs, goals, faults (2 of 2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_r11: 31 passed; not applicable: rebuilt, levels, record

ECO revision 1.1, ``signoff run signoff/acq_eco_r11.toml --record``:

::

   PASS  lock, design, size, structure, bench (17 of 17), antenna, placement, parasitics,
         electrical (19 of 19), corners, slack (36 of 36), grid, macros, crossings, coverage,
         equiv, clocks (22 of 22), exceptions, constrained, sdc, mutants, frozen (9 of 9),
         routing, gatesim (24 of 24), power, rtl, ir, drc, lvs, goals, faults (2 of 2)
   N/A   rebuilt, levels
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_eco_r11: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base revision 1.1
     - ECO revision 1.1
   * - worst setup, slow corner, func
     - +0.019 ns (``core_acknowledge`` to ``axi_rdata[1]``, as 1.0)
     - +0.193 ns (``g_lane[0].u_lane.bin_symbol[2]`` to ``u_correlator.replica_re[1]``; 1.0: +0.094 ns on the ``rpt_ready`` stub that 1.1 removes)
   * - worst setup, shift
     - +7.606 ns
     - +7.599 ns
   * - worst hold, any corner and mode
     - +0.054 ns (fast)
     - +0.051 ns (fast)
   * - touched cells (``eco_cells_touched``, at most 120)
     - 106: 79 added, 27 removed, 0 resized, 0 moved
     - 106: 79 added, 27 removed, 0 resized, 0 moved (sign-off does not count the moved antenna diode)
   * - nets rerouted (sign-off's count), nets whose pins changed
     - 257; 155 (the flow routed 235: those and 80 crossing new cells)
     - 260; 156 (the flow routed 237: those and 81 crossing new or moved cells)
   * - frozen against the revision's 1.0 database
     - 9 of 9: clock tree, placement, outline, ports, pins, pin order, TopMetal1, TopVia1
       unchanged but for the listed flop and swept gates; no listed name unused
     - 9 of 9, the same items
   * - cells placed, cell area
     - 82,794, 1.397 mm2 (55.4% of the core)
     - 82,850, 1.398 mm2 (55.4%)
   * - registers, all on scan chains
     - 9,774
     - 9,774
   * - clock-pin slew, typical
     - 145.6 ps (limit 150)
     - 146.1 ps
   * - port skew, slow corner
     - 0.296 ns (limit 0.5)
     - 0.297 ns
   * - mean clock arrival, slow and fast corner
     - core_clk 4.06 and 1.82 ns, ctrl_clk 3.96 and 1.77 ns, smp_clk 0.67 and 0.29 ns
     - core_clk 4.06 and 1.82 ns, ctrl_clk 3.96 and 1.77 ns, smp_clk 0.66 and 0.29 ns
   * - power, workload
     - 94.26 mW (clock 40.25 mW)
     - 94.27 mW (clock 40.26 mW)
   * - static IR drop
     - 0.091% VDD (1.09 mV), 0.088% VSS (1.05 mV)
     - 0.090% VDD (1.08 mV), 0.088% VSS (1.05 mV)
   * - DRC (main rules), router markers, LVS
     - 0, 0, PASS
     - 0, 0, PASS
   * - wire length, vias
     - 4.830 m, 579,368
     - 4.843 m, 579,685
   * - coverage, mutants
     - 98.906% of lines, 98.188% of branches; 86.7% of 30, 80.0% of 20 in control
     - the same RTL and bench
   * - bench run time (sign-off's note)
     - 45.2 s in all, under a load of about 20 with the run's sign-off process at a lower
       priority; over sign-off's 40 s
     - 48.2 s in all, beside the views and own checks, and 46 s in the ``--release`` run
       below; over 40 s

runs/signoff.csv holds the 17 figures of ``acq_r11`` and the 17 of ``acq_eco_r11`` that this run recorded.

Release mode
============

``signoff run signoff/acq_r11.toml --release --out <own folder>``, in the same checkout on the
base revision's 1.1 once its sign-off had recorded (58 minutes, beside the ECO revision's
build at a lower priority):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed
   PASS  faults       2 of 2 items passed, 194 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_r11: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/acq_eco_r11.toml --release --out <own folder>``, in the same checkout on
the ECO revision's 1.1 once its sign-off had recorded (44 minutes, on an otherwise quiet
machine but for CI run ci-17 at four threads):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 715 s
   PASS  faults       2 of 2 items passed, 185 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_eco_r11: 32 passed; not applicable: rebuilt, levels
