=======================
Acq integration notes
=======================

The block ``acq`` is built as one hard macro in IHP SG13G2, in a base revision and an ECO
revision that differ only in the report stream pins and two port budgets. The base revision is
taken through placement so far, and the ECO revision is not built yet. It sits between the
radio front end (north) and the DSP subsystem (south). Its ports, registers and report words are
given in *Acq interface*, and its function, floorplan and margins in *Acq cell-search
correlator*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
   * - core_clk
     - 8.696 ns (115 MHz)
     - chip clock generator
   * - ctrl_clk
     - 17.392 ns (57.5 MHz)
     - core_clk divided by two in the same generator, rising edges aligned with core_clk at the
       block pins
   * - smp_clk
     - 130.208 ns (7.68 MHz)
     - asynchronous to both

The core and control clocks are timed as one related pair without synchronizers, and the core
and control trees will be balanced to each other inside the block. You must therefore deliver the
two clocks to the block pins with their rising edges aligned. The control interconnect must run
on the same divided clock, so that the AXI port's clock is present at the boundary. The clock
ports are timed with an ``sg13g2_buf_8`` driver, and the other inputs with ``sg13g2_buf_4``.
Outputs are timed into a 20 fF load.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at both the slow and the fast
corner, with 5% OCV, a setup uncertainty of 3% of the period and a hold uncertainty of 50 ps.

Resets
======

Each domain has its own active-low reset (``core_rst_n``, ``ctrl_rst_n``, ``smp_rst_n``),
asserted asynchronously and released through a two-flop synchronizer inside the block. You can
reset any domain alone, and the others keep working. What each port does during such a reset is
given in *Acq interface*, section Resets.

Scan and test
=============

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - test_mode
     - scan_en
   * - func
     - as above
     - 0
     - 0
   * - shift
     - every clock port at 50 ns (20 MHz)
     - 1
     - 1

``test_mode`` bypasses the reset synchronizers, so the reset ports drive every flop directly,
and forces every clock gate on. Capture cycles run with ``test_mode`` high and ``scan_en`` low.
In shift mode the reset ports must be held high. The SRAM macros have no scan or BIST access
from outside the block, because their BIST inputs are tied off.

The floorplan stage replaces every flop with a scan flop (9,528 in the current netlist). The
eight chains below are planned, one clock domain to a chain, and are stitched after placement
by a stage that is not written yet. Until then ``scan_out`` stays tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - scan_in, scan_out bit
     - Clock
   * - 0 to 5
     - 0 to 5
     - core_clk
   * - 6
     - 6
     - ctrl_clk
   * - 7
     - 7
     - smp_clk

Power
=====

The supply pins are the TopMetal1 vertical straps (VDD and VSS, 4.0 um wide at an 80 um pitch).
Inside, Metal1 rails reach them through via stacks, and Metal5 straps run over the macros only,
where they connect the macros' Metal4 supply pins to TopMetal1. The macro array supply is
connected to VDD. Signals use Metal2 to Metal5 only, and TopMetal2 is free for the chip over the
whole block. The block must keep its static IR drop within 2% per rail from its TopMetal1 pins.
The chip grid's own drop adds to that, so the chip's share must be budgeted separately.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - clocks, resets and ``irq`` above the score store, scan ports below it
   * - north, west third
     - ``bb_i``, ``bb_q``, ``bb_valid`` (in the gap between ring memory 0 and lane 0 bank 0)
   * - east
     - AXI4-Lite, report stream
   * - south, middle third (ECO revision only)
     - ``rpt_data``, ``rpt_valid``, ``rpt_ready`` (in the gap between lane 1 bank 1 and lane 2
       bank 1)

The pin order is kept in ``flow/pins.cfg``, and *Acq cell-search correlator*, section
Floorplan, gives the spans and layers. In the ECO revision the report stream moves to the south
edge and the report and AXI budgets rise to 50%, as listed in *Acq interface*, section ECO
revision. Everything else will be frozen: the clock tree, flop placement, macros, power grid and
every other pin. The ECO will be a script on the routed base database, touch at most 600
standard cells and be proved equivalent to the base netlist.

Rebuilding
==========

The block rebuilds from its own checkout with the installed tools. Outputs go to ``build/acq/``.
The flow reads the SRAM's LEF and Liberty from the kit's ``sg13g2_sram`` folder, because the
flow platform's slow Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops
``repair_design``. Each stage keeps a stamp of its inputs and settings, and it is redone only
when their content changes. ``NUM_THREADS`` (default 4) sets the tool threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - netlist ``1_synth.v`` and the cell report ``reports/synth_cells.txt``
   * - ``make floorplan``
     - outline, macros, pins and scan flops (``2_1_floorplan.odb``), then the power grid
       (``2_2_pdn.odb``)
   * - ``make place``
     - placed database ``3_place.odb`` and DEF, slow-corner timing and electrical reports,
       picture ``reports/place.png``
   * - ``make check``
     - ``flow/check_floorplan.py`` on the placed database: utilization (48% to 56%), macro
       orientation, gaps and keep-outs, pin sides, routing layers and scan cells
   * - ``make ci``
     - the checks run on every landing (below)

Each target runs the stages before it when they are out of date. To see the floorplan check
fail, point ``CHECK_SETTINGS`` at a deliberately wrong copy of ``flow/flow.mk``. The stages after
placement (clock tree, scan stitching, routing, hand-off views and sign-off) and the ECO
revision are not written yet.

Checks on every landing
-----------------------

``make ci`` runs these steps in order, reports each as it finishes and fails when any step
fails:

#. ``signoff run signoff/acq.toml --only lock,design,bench`` (locked limits, design checks and
   the testbench)
#. ``make place``
#. ``make check``
#. ``signoff run signoff/acq.toml --early build/acq/3_place.odb``

The testbench is ``tb/acq_tb.sv``, and each run is chosen with a plusarg (``+test=workload``,
``short``, ``nsss``, ``nsss_between``, ``drift``, ``core_reset``, ``sample_reset``,
``ctrl_reset``, ``fifo_full``, ``overrun``, ``axi_traffic``, ``limits``). It reads its cases
from ``tests/cases/``, which ``model/gen_cases.py`` writes. ``ctrl_clk`` toggles on every rise
of ``core_clk``, so their rising edges are aligned, and ``smp_clk`` starts at 23.417 ns. The
workload run prints ``FIGURE pass_cycles`` (read from PASS_CYCLES), ``FIGURE pass_start_ns``
and ``FIGURE pass_end_ns``.

Sign-off
========

The block is not signed off yet. It will be signed off by the installed ``signoff`` command,
configured in ``signoff/acq.toml``, which includes the limits of the specification in
``signoff/acq.limits.toml``. The ECO revision will get its own configuration with the same
limits. Only a run whose last line is ``SIGNOFF PASS`` signs a revision off.
