=======================
Acq integration notes
=======================

The block ``acq`` is delivered as one hard macro in IHP SG13G2, in a base revision and an ECO
revision that differ only in the report stream pins and two port budgets. It sits between the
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
and control trees are balanced to each other inside the block. You must therefore deliver the
two clocks to the block pins with their rising edges aligned. The control interconnect must run
on the same divided clock, so that the AXI port's clock is present at the boundary. The clock
ports are timed with an ``sg13g2_buf_8`` driver, and the other inputs with ``sg13g2_buf_4``.
Outputs are timed into a 20 fF load.

Timing is signed off at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with
5% OCV, a setup uncertainty of 3% of the period and a hold uncertainty of 50 ps.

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
There are eight chains, one clock domain to a chain.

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

In shift mode the reset ports must be held high. The SRAM macros have no scan or BIST access
from outside the block, because their BIST inputs are tied off.

Power
=====

The supply pins are the TopMetal1 vertical straps (VDD and VSS). The grid inside uses Metal1
rails and Metal5 horizontal straps, and the macro array supply is connected to VDD. Signals use
Metal2 to Metal5 only, and TopMetal2 is free for the chip over the whole block. The block keeps
its static IR drop within 2% per rail from its TopMetal1 pins. The chip grid's own drop adds to
that, so the chip's share must be budgeted separately.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - clocks, resets, ``irq``, scan ports
   * - north, west third
     - ``bb_i``, ``bb_q``, ``bb_valid`` (in the gap between ring memory 0 and lane 0 bank 0)
   * - east
     - AXI4-Lite, report stream
   * - south, middle third (ECO revision only)
     - ``rpt_data``, ``rpt_valid``, ``rpt_ready`` (in the gap between lane 1 bank 1 and lane 2
       bank 1)

The pin order is kept in ``flow/pins.cfg``. In the ECO revision the report stream moves to the
south edge and the report and AXI budgets rise to 50%, as listed in *Acq interface*, section
ECO revision. Everything else is frozen: the clock tree, flop placement, macros, power grid and
every other pin. The ECO is a script on the routed base database, touches at most 600 standard
cells and is proved equivalent to the base netlist.

Sign-off
========

The block is signed off by the installed ``signoff`` command, configured in ``signoff/acq.toml``
for the base revision and ``signoff/acq_eco.toml`` for the ECO revision. Both include the
limits of the specification in ``signoff/acq.limits.toml``. Only a run whose last line is
``SIGNOFF PASS`` signs a revision off. Items that do not pass yet are listed with their figures
in ``signoff/pending``, and the README says whether the delivered databases are signed off.

Rebuilding
==========

The block rebuilds from its own checkout with the installed tools. Outputs go to ``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - netlist with its cell report
   * - ``make place``
     - floorplan, power grid and placed database, with the slow-corner timing report
   * - ``make signoff``
     - every stage of both revisions to GDS, the ECO included, then ``signoff`` and the
       project's own checks
   * - ``make views``
     - hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) of both revisions

``make signoff`` takes hours and runs outside CI. A stage is redone only when the content of its
inputs changes.
