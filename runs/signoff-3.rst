=====================================================
signoff-3: the closing base and the ECO on top of it
=====================================================

signoff-3 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit fca2cba
in the project's usual place, with an empty build folder, at eight threads. It built the RTL
with finding R15 fixed, the report stage held above the south gap, the control clock on its
own leg, the routed repair and the ECO stage. The base revision was built to GDS and its views
in 98 minutes. The ECO stage then stopped at once:

::

   eco: 66 pins moved
   Error: acq_eco.tcl, 160 invalid command name "NULL"

On this base the net of ``rpt_ready`` also carries the antenna diode ``ANTENNA_83``, which the
script took for the port buffer. ``make signoff`` therefore ended before its own checks and the
sign-off. The rest was run from the same build folder and checkout, none of its files changed:
the own checks by ``make check clocks xcheck scan-sim``, and the base revision's sign-off by
``signoff run signoff/acq.toml`` (without ``--record``, into its own folder). The ECO stage was
fixed (0a7f848) and run again on the same base database from a checkout of fca2cba with only
that fix, by ``make eco``, whose stamps kept every base stage.

signoff-3 is therefore not the one clean run that closes the base revision. It also misses
the own clock-balance limit and one setup endpoint, both below.

Base revision: flow
===================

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
   * - placement
     -
     -
     - 64 report flops held above the south gap, 52% utilization
   * - clock trees
     - +0.003 / 0
     - +0.108 / +0.045
     - placement parasitics, 1,773 hold buffers; ctrl_clk leg lengthened by 513 um
   * - global route, before repair
     - -0.621 / -20.271
     - -0.112 / -0.078
     - no overflow
   * - global route, after repair
     - -0.041 / -0.041
     - +0.084 / -0.042
     - 6.2 minutes, 102 antenna diodes
   * - detailed route
     - -0.358 / -1.330
     - +0.071 / -0.024
     - 18.0 minutes and two antenna rounds, 0 markers; extracted by the flow
   * - routed repair
     - -0.019 / -0.019
     - +0.184 / +0.059
     - 105 cells added, 83 resized, every signal net routed again, 36.6 minutes
   * - finish
     -
     -
     - 186,364 fill cells, no free site left

Base revision: own checks
=========================

``make check``, ``make xcheck`` and ``make scan-sim`` pass. ``make clocks`` fails:

::

   core_clk mean minus ctrl_clk mean at slow: 0.049 ns
   core_clk mean minus ctrl_clk mean at fast: 0.077 ns
   FAIL core_clk and ctrl_clk differ by 0.077 ns at fast, limit 0.05 ns

The leg of the control clock assumed that its delay cells scale by 2.2 between corners; the
chain built here scaled by 2.31. cts-6.rst gives the cause and the fix (a ratio of 2.3), which
gives -0.023 and +0.007 ns after repair on this run's own scan database (cts-10). The macros
lead the core registers by 1.262 to 1.429 ns at the slow corner and 0.476 to 0.696 ns at the
fast one.

Base revision: sign-off
=======================

``signoff run signoff/acq.toml`` on the final database, with signoff/pending as committed
before the run:

::

   PASS  lock, design, size, structure, crossings, equiv, placement, coverage, antenna, bench,
         grid, macros, lvs, power, routing, electrical, parasitics, corners, drc, exceptions,
         clocks, constrained, sdc, ir, rtl, gatesim (24 of 24), mutants, goals, faults
   OPEN  slack        35 of 36 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN acq (not signed off): 29 passed; open: slack, record; not applicable: frozen, rebuilt, levels

Both open checks stand on the rows of signoff/pending from before the run: the slack row from
signoff-2, whose path is gone but whose check still fails on another endpoint, and the record
row, because the run was made without ``--record``. The goals include the outline at RTL
freeze: the die is 5,637,092 um2 against at most 5,650,000 um2.

The setup miss is one endpoint in lane 0:

::

   fail setup/func/slow_1p08V_125C: -0.013963 ns (at least 0),
   g_lane[0].u_lane.bin_symbol[2]$_DFFE_PN0P_/Q to g_lane[0].u_lane.u_correlator.replica_re[1]$_DFF_P_/D;
   1 of 20906 endpoints miss

The routed repair had brought every endpoint to its 0.03 ns margin, and the new detailed route
after it took that path to -0.019 ns in the flow's extraction. signoff-2 lost 0.016 ns the
same way on another path. The path starts with a hold delay cell (0.637 ns) that the clock-tree
repair placed for the flop's other paths. The routed repair now repairs to 0.1 ns (a58381a),
which the next full run carries.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-2
     - signoff-3
   * - worst setup, slow corner
     - -0.0056 ns, 1 endpoint
     - -0.014 ns, 1 endpoint
   * - worst hold, any corner
     - +0.052 ns
     - +0.058 ns
   * - cells placed, cell area
     - 75,129 placed at freeze, 1.397 mm2 routed
     - 82,710, 1.396 mm2
   * - clock-pin slew, typical
     - passes
     - 140.8 ps (limit 150 ps)
   * - power, workload
     - 94.4 mW
     - 94.2 mW
   * - static IR drop
     - 0.06% VDD, 0.12% VSS, every pin shape ideal
     - 0.07% VDD (0.83 mV), 0.09% VSS (1.06 mV), at the 708 TopMetal2 crossings a net
   * - DRC (main rules), LVS
     - PASS, PASS
     - PASS, PASS
   * - mutants caught
     - 26 of 30, 16 of 20
     - 86.7% and 80% of the draws (26 of 30, 16 of 20)

ECO revision on the signoff-3 base
==================================

The ECO stage ran again on the signoff-3 base database (commit fca2cba with only the fix
0a7f848 applied, ``make eco`` in the same build folder). It is the second ECO trial, now on the
closing base, and it did not finish.

The first round ran through:

::

   eco: 186364 fill cells removed
   flow: base slow setup worst -0.019 ns total -0.019 ns
   flow: 66 pins on the south edge between bank1_1 and bank1_2
   eco: 21 repeaters on the moved ports' wires
   eco: cells added 22, resized 0, moved 65, removed 0; 153 nets touched
   flow: eco detailed route took 19.8 min
   flow: eco 0 antenna nets, 0 router markers, 0 unrouted nets
   flow: first slow setup worst -0.025 ns total -0.025 ns
   flow: first fast hold worst 0.059 ns total 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, ECO SDC)
     - Before the edits (pins east)
     - After the first round (pins south)
   * - worst setup, slow corner
     - -0.019 ns (the base's lane 0 path)
     - -0.025 ns (the same path, after the new route)
   * - worst report path, slow corner
     - not among the ten worst
     - +0.091 ns, ``rpt_ready`` to the load enable of ``rpt_data[34]``
   * - hold, slow and fast
     - +0.184, +0.059 ns
     - +0.183, +0.059 ns
   * - cells touched
     -
     - 87 (21 repeaters and a tie cell added, 64 ``sg13g2_buf_2`` and one ``sg13g2_buf_8``
       port buffers moved)
   * - electrical
     -
     - one fanout of 9 against 8 (``fanout23384``)

With the report stage above the gap, 21 repeaters carry the longer report wires, against 66
on trial-1's east stage, and the ready path closes at 50% with 0.091 ns to spare. The second
round, which repairs the rest, stopped at once:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_nsss.lookup_base\[1\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _050977_

The script had set every register dont_touch to keep its master and place. It now bars every
register master from the repairs instead (ed422aa), and legalization already keeps every
unchanged cell in place. That fix has not run yet, so the ECO revision has no final database,
views, ``make eco-cells`` figure and no sign-off from signoff-3. ``make eco-budgets``, which
needs only the ECO's SDC and the synthesized netlist, passes in all six sessions:

::

   PASS  slow     func   180 ports, axi input 8.6960 ns (50.0% of ctrl_clk 17.392 ns); ... rpt output 4.3480 ns (50.0% of core_clk 8.696 ns)
   PASS  fast     shift  180 ports, axi input 25.0000 ns (50.0% of ctrl_clk 50.000 ns); ... rpt output 25.0000 ns (50.0% of core_clk 50.000 ns)
   eco_budgets: PASS  6 corner and mode sessions
