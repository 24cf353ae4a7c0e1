=======================
Acq integration notes
=======================

The block ``acq`` is built as one hard macro in IHP SG13G2, in a base revision and an ECO
revision that differ only in the report stream pins and two port budgets. The block sits between
the radio front end (north) and the DSP subsystem (south). Release 1.0 is commit 01bacc3: run
release-1, one clean ``make signoff`` of that commit, built the base revision to GDS and its
views, made the ECO revision on that base database by script, and signed both off (SIGNOFF
PASS for each, and ``signoff run --release`` PASS for each). Release 1.1 is commit d99f212: run
release-2, one clean ``make signoff`` of that commit, built release 1.0 of both revisions again,
put the fix of a START or NSSS_START after an ABORT into each revision's routed 1.0 database by
a functional ECO, and signed both 1.1 revisions off (SIGNOFF PASS for each; ``signoff run
--release`` PASS for each). Release 1.2 puts the mends of section Release 1.2 into each revision's routed 1.1
database by a second functional ECO, with antenna diodes at the macros (section Antenna diodes
at the macros); its layouts come from commit c02a33d. Run release-5 built both revisions'
1.0, 1.1 and 1.2 from an empty build folder and ran one ``make signoff`` on it: SIGNOFF PASS
for each 1.2 revision with ``--record``, and ``signoff run --release`` gave SIGNOFF PASS for both at
commit 9646ce5. ``make balance`` fails in both revisions and ``make antenna`` in the ECO
revision (rows ``balance`` and ``antenna`` of ``signoff/pending``). Chip integration takes
release 1.2: ``build/acq_r12/6_final.*`` (base revision) and ``build/acq_eco_r12/6_final.*``
(ECO revision), with their views from ``make views``.
The block's ports, registers and report words are given in *Acq interface*, and its
function, floorplan and margins in *Acq cell-search correlator*.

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

The core and control clocks are timed as one related pair without synchronizers. You must
therefore deliver the two clocks to the block pins with their rising edges aligned within
0.15 ns either way, divider and unshared branches included. The block's constraints add these
0.15 ns to the setup and hold uncertainty of every path between the two clocks, on top of the
specified uncertainty, so hold between them is repaired to 0.2 ns and setup carries 0.411 ns
(into core_clk) or 0.672 ns (into ctrl_clk). A larger skew at the pins is not covered by
sign-off. The control interconnect must run on the same divided clock, so that the AXI port's
clock is present at the boundary. The clock ports are timed with an ``sg13g2_buf_8`` driver,
and the other inputs with ``sg13g2_buf_4``. Outputs are timed into a 20 fF load.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at both the slow and the fast
corner, with 5% OCV, a setup uncertainty of 3% of the period and a hold uncertainty of 50 ps.

Insertion delay
---------------

The clock trees inside the block delay the clocks on their way to the registers. Sign-off gives
these mean arrivals at the registers on the routed and extracted layout of each revision's
release 1.2, with the macro diodes, in run release-5. Releases 1.1 and 1.2 keep both
revisions' trees of 1.0, and 1.1 adds one register to a leaf of the core clock's tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Base revision, slow corner
     - Base revision, fast corner
     - ECO revision, slow corner
     - ECO revision, fast corner
   * - core_clk
     - 4.064 ns
     - 1.824 ns
     - 4.060 ns
     - 1.823 ns
   * - ctrl_clk
     - 3.951 ns
     - 1.771 ns
     - 3.952 ns
     - 1.771 ns
   * - smp_clk
     - 0.664 ns
     - 0.291 ns
     - 0.654 ns
     - 0.287 ns

The control tree reaches its registers 0.113 ns (slow) and 0.054 ns (fast) before the core
tree in the base revision, and 0.108 ns and 0.052 ns in the ECO revision. The specification
(Clock trees) asks for 0.05 ns, which the trees meet only on the estimated wires of ``make
clocks`` (core_clk 4.55 ns slow and 2.49 ns fast in release-1). Sign-off times this offset
inside the block with the pins aligned, so it must not be balanced away outside. Align the pins,
not the registers: when you build the chip clock tree, give both ``core_clk`` and ``ctrl_clk``
the insertion delay of ``core_clk``, and keep their rising edges at the pins within 0.15 ns of
each other. A tree that took the smaller ``ctrl_clk`` figure for that pin would deliver it
0.11 ns late before any other mismatch.

The port budgets in *Acq interface* are counted from the mean arrival at the port registers, not
from the clock pins. The block's timing views give the ports' times from the pins, so that the
chip's timing takes the offset of the control registers into account. ``smp_clk`` is
asynchronous and is not balanced to the other two.

Resets
======

Each domain has its own active-low reset (``core_rst_n``, ``ctrl_rst_n``, ``smp_rst_n``). In
functional mode a domain enters and leaves reset only through the two flops of its synchronizer
inside the block, so a reset does nothing until that clock has run two edges, and the clock
must run while the reset is low. ``ctrl_rst_n`` is synchronized on ``core_clk`` and counts its
edges, the others on their own clocks. You can reset any domain alone, and the others keep
working. What each port does during such a reset is given in *Acq interface*, section Resets.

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

Every flop is a scan flop (9,773 in run release-1, in both revisions; release 1.1 adds the
flop ``u_nsss.discard`` to chain 3, 9,774 in all), and the flops are stitched into eight chains
after placement, one clock domain a chain. Each chain is shifted by the clock of its domain.
Both ends of every chain sit near the scan pins on the west edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - scan_in, scan_out bit
     - Clock
     - Flops
   * - 0 to 5
     - 0 to 5
     - core_clk
     - 1,547 each, and 1,548 in chain 5 (release 1.0); chain 3 has 1,548 in release 1.1
   * - 6
     - 6
     - ctrl_clk
     - 356
   * - 7
     - 7
     - smp_clk
     - 134

A full load therefore takes 1,548 shift cycles. The scan stage writes the order of every chain
to ``reports/scan_chains.txt`` (chain, position from ``scan_in``, flop), which you need for
pattern generation. *Acq cell-search correlator*, section Scan, describes how the chains are
ordered and how they are checked.

Power
=====

The supply pins are the TopMetal1 vertical straps, 4.0 um wide and 80 um apart on each net, and
every strap runs the full height of the block. VSS straps are centred at x = 30.08 + 80k um and
VDD straps at x = 70.08 + 80k um (k = 0 to 58). Inside, Metal1 rails reach them through via
stacks, and Metal5 straps run over the macros only, where they connect the macros' Metal4
supply pins to TopMetal1. The macro array supply is connected to VDD. Signals use Metal2 to
Metal5 only, and TopMetal2 is free for the chip over the whole block.

TopMetal2 straps over the block
-------------------------------

You must feed the block from TopMetal2 straps that run east to west across its TopMetal1 pins,
with a TopVia2 array at every crossing of two straps of the same net. The block's IR-drop figures
assume the straps below, with VDD and VSS alternating 50 um apart. They are an assumption about
the chip grid, not part of the block. A chip grid with a larger pitch or narrower straps must be
analysed again.

.. list-table::
   :header-rows: 1

   * - Net
     - Width
     - Pitch
     - Centre lines (block coordinates)
   * - VSS
     - 10 um
     - 100 um
     - y = 20 + 100k um, k = 0 to 11
   * - VDD
     - 10 um
     - 100 um
     - y = 70 + 100k um, k = 0 to 11

The block draws about 78.7 mA (94.4 mW at 1.2 V at the typical corner, run signoff-2), so each
of these straps carries about 6.6 mA of block current. Across the 4,740 um of the block a strap
has 6.9 ohm (0.0145 ohm per square in the PDK's technology LEF), and it drops about 5.6 mV (0.47%)
at its middle when it is fed from both ends. The current density stays below 0.7 mA/um, against
the LEF's 16 mA/um. A TopVia2 array of 2 x 5 cuts fits each crossing (0.22 ohm) and carries
about 0.11 mA on average. With the block's current spread evenly, a TopMetal1 strap drops
about 7 uV between crossings 100 um apart, and the block's own drop is set by its lower grid. The
24 straps take 20% of TopMetal2 over the block.

Static IR drop
--------------

The 2% limit of the specification applies to the block's own drop, from these crossings to the
cells. The chip grid's drop up to the crossings, including the drop along the straps above, adds
to it and must be budgeted in the chip.

Sign-off holds each net at its supply at the crossings of its own straps, 708 points per net, given
as ``power.sources`` in ``signoff/acq_common.toml``, which both revisions include.
``flow/power_sources.py`` writes those points from the power grid database, and you must run it
again when the straps of either level move::

   openroad -no_init -no_splash -exit -python flow/power_sources.py --odb build/acq/2_2_pdn.odb

Run ir-1 gave the figures below at the workload's 94.41 mW (typical corner, 1.2 V). It read
the detailed-routed database ``5_2_route.odb`` of a build from commit 3234a60, in a copy in which
``global_connect`` had tied the supply pins of the cells added after the power grid, as
finishing does. The routed repair's cells and the fill cells are therefore missing from it.
Run signoff-3 repeated the analysis on its final database at the same feed and gave 0.829 mV
(0.07%) on VDD and 1.06 mV (0.09%) on VSS, and the signed-off base of release 1.0 (run
release-1) gave 1.09 mV (0.091%) on VDD and 1.05 mV (0.088%) on VSS.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Limit
     - Worst point (um)
   * - VDD
     - 0.731 mV (0.061%)
     - 2% (24 mV)
     - ``clkbuf_5_9_1_g_lane[0].u_lane.gated_clk`` at (1293.84, 581.61)
   * - VSS
     - 1.39 mV (0.116%)
     - 2% (24 mV)
     - ``clkbuf_3_0_0_clock_trunk_15_net`` at (231.12, 706.47)

Nearly all of this drop lies in the Metal1 rails and the via stacks. Held at every TopMetal1
pin shape instead, the same database drops 0.723 mV on VDD and 1.38 mV on VSS, within 8 uV of
the figures above. A chip grid at this pitch with another offset is therefore expected to give
much the same drop, although no such run has been made.

Pins
====

Every signal pin lies in a gap between two macros of a row, or between the rows on the east and
west edges. North and south pins use Metal2 and Metal4 in turn and east and west pins Metal3.
The two revisions differ only in the report stream, which the ECO revision moves to the south
gap between lane 1 bank 1 and lane 2 bank 1. That gap lies in the middle third of the south
edge, facing the DSP subsystem.

.. list-table::
   :header-rows: 1

   * - Edge
     - Base revision
     - ECO revision
   * - west, above the score store
     - clocks, resets and ``irq``
     - the same
   * - west, below the score store
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the same
   * - north, west third
     - ``bb_valid``, ``bb_i``, ``bb_q``
     - the same
   * - east, across the band
     - report stream, then AXI4-Lite
     - AXI4-Lite, each pin where the base revision has it
   * - south, middle third
     - none
     - ``rpt_data``, ``rpt_valid``, ``rpt_ready``

The tables below give the order of every pin, from the first macro named towards the second.
``flow/pin_table.py`` generates them from ``flow/pins.cfg`` and from ``eco/pins.patch`` applied
to a copy of it. Each group is spread evenly over its span, 5 um clear of each macro.

.. include:: pin_order.rst

ECO revision
============

The ECO revision is the base revision with the report stream on the south edge and the report
and AXI4-Lite budgets raised to 50% of their clock. Its function is the same. It is made by
``eco/acq_eco.tcl`` on the routed base database (``build/acq/6_final.odb``), so the base
revision's RTL and scripts stay as they are and ``make`` still rebuilds the base database.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - ECO revision
   * - ``rpt_data``, ``rpt_valid`` (outputs), ``rpt_ready`` (input)
     - core_clk
     - 40% (3.48 ns)
     - 50% (4.35 ns)
   * - AXI4-Lite inputs and outputs
     - ctrl_clk
     - 40% (6.96 ns)
     - 50% (8.70 ns)

Only the ``-max`` delays change. The ``-min`` delays stay at 0 ns, and ``irq``, the baseband and
the scan ports keep their budgets. In shift mode the same shares apply to the 50 ns clocks.

The base revision places the report stage above the south gap, so that its flops already sit
where both pin sets close. The ECO then moves the 66 report pins into the gap, moves each port
buffer beside its pin (a new tie cell drives the constant ``rpt_data[63]``), and repeats the
wires between the buffers and the logic with ``sg13g2_buf_8`` cells at most 600 um apart. New
and moved cells are legalized with every other cell locked, and the stage extracts and times
the result. Where setup or hold misses, or a slew or load limit is broken, it repairs once more
on the extracted layout. Registers, clock cells and macros are kept out of that repair. A cell
that the repair resizes keeps its origin: if the new master does not fit there, the cell gets
its old master back, and every resized cell is locked during legalization, so that only added
cells and the moved port buffers take new places. The fill is taken out before the edits and put back after
them, and every signal net is routed again from its guide (see runs/repair-2.rst for why the
untouched nets' wires cannot be kept).

What is frozen
--------------

The ECO keeps the clock trees, the place of every flop, the eleven macros, the power grid
(TopMetal1 and TopVia1, which carry the grid alone), the outline and every pin other than the
report stream. It may add, remove, resize or move at most 600 standard cells in all, each
counted once. Fill and decap cells carry no logic and are not counted. The final netlist must
be equivalent to the base revision's synthesized netlist.

Checks
------

``signoff/acq_eco.toml`` signs the ECO revision off. It includes the same locked limits as the
base revision and ``signoff/acq_common.toml``, which holds the macros, crossings, allowed
structure, power feed and decks of both revisions. Its ``[frozen]`` table starts from the routed
base database and keeps logic, clock tree, placement, outline, ports, pins and pin order, and
the wires of TopMetal1 and TopVia1. The report stream's pins and their port buffers are exempt,
and so is ``axi_awaddr[0]``, which loses its neighbour ``rpt_ready`` on the east edge.

Sign-off applies the first port entry that matches, and the locked 40% entries come first, so
it holds the report and AXI delays to at least 40% only. Two scripts of the project check what
it does not, and each is shown failing by a planted fault in ``signoff/acq_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``make eco-budgets``
     - ``flow/eco_budgets.py`` reads the ECO's SDC at the slow, typical and fast corner in both
       modes, each in a session of its own, and fails unless every report and AXI port has a
       ``-max`` delay of exactly 50% of its clock's period in that mode (fault: the AXI delays
       at 45%)
   * - ``make eco-cells``
     - ``flow/eco_cells.py`` compares ``build/acq/6_final.odb`` with
       ``build/acq_eco/6_final.odb``, writes every touched cell and every net whose connections
       changed to ``build/acq_eco/reports/eco_cells.txt``, and fails above 600 touched cells
       (fault: the placed base database in place of the ECO's)

The sign-off configuration also bounds its own count of added, removed, resized and moved cells
at 600 as the goal ``eco_cells_touched``.

What the ECO touched
--------------------

In release 1.0 (run release-1) the ECO touched 129 standard cells, each counted once, and
changed the connections of 98 nets (``make eco-cells``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Which
   * - added
     - 56
     - 21 ``sg13g2_buf_8`` repeaters on the report wires (``eco_repeater_1`` to ``_21``), the
       tie cell ``eco_tie_rpt_data_63`` for the constant ``rpt_data[63]``, 20 buffers and 2
       ``sg13g2_dlygate4sd3_1`` hold cells of the second round's repair, and 12
       ``sg13g2_antennanp`` diodes of the router's antenna repair
   * - moved
     - 65
     - the report stream's port buffers (``port_rpt_*``: 64 ``sg13g2_buf_2`` and one
       ``sg13g2_buf_8``), beside their new pins
   * - resized
     - 8
     - seven buffers and one ``sg13g2_mux2_2``, each at its base origin
   * - removed
     - 0
     -

The second round started on one load of 0.32 pF against 0.30 pF after the first round's new
route, and repaired that load and the setup paths under its 0.1 ns margin. The report and AXI
wires, the moved buffers, the repeaters and the nets of the repaired cells are the changed
nets. ``make eco-cells`` writes every cell and net to ``build/acq_eco/reports/eco_cells.txt``,
and ``eco/acq_eco.tcl`` its own lists of changes to ``build/acq_eco/reports/eco_changes.txt``
and ``eco_changes_second.txt``.

Release 1.1
===========

Release 1.1 fixes a START or NSSS_START that follows an ABORT (findings R16 and R17 of the
design review): the new command now drops what the stopped search or job has not yet written,
as *Acq interface*, section Where requests meet, states. Both revisions with chip integration
are changed by a functional ECO on their routed 1.0 databases, not by a new layout, so ports,
pins, outline, power grid, clock trees and the place of every other cell stay as they were.

.. list-table::
   :header-rows: 1

   * - Revision
     - Take
     - Views
     - Sign-off
   * - base
     - ``build/acq_r11/6_final.gds`` (and ``6_final.odb``)
     - ``build/acq_r11/views/``
     - ``signoff/acq_r11.toml``
   * - ECO
     - ``build/acq_eco_r11/6_final.gds`` (and ``6_final.odb``)
     - ``build/acq_eco_r11/views/``
     - ``signoff/acq_eco_r11.toml``

The release 1.0 RTL and bench stay in ``rtl/`` and ``tb/``, and ``make`` still rebuilds both
revisions' 1.0 databases from them (``build/acq/``, ``build/acq_eco/``). Release 1.1's RTL and
bench are that tree with ``eco/abort/rtl.patch`` and ``eco/abort/bench.patch`` applied, which
``make r11-sources`` copies to ``build/r11/src/``, and ``make r11-synth`` synthesizes them with
the release flow's settings.

How the ECO is made
-------------------

``flow/patch_netlist.py`` compares the 1.0 and 1.1 netlists register by register, with the
registers, ports and macro pins matched by name as leaves. Equal structure is taken as equal,
and every other register input is proved equal by ABC or shown different by simulation; a proof
that does not finish fails the stage. It then takes the new netlist's cone of each changed
register, cut wherever a signal equals one that the routed database already carries. An added
register becomes the scan flop of its master. ``flow/patch_database.py`` applies the patch to a
revision's ``6_final.odb``: it creates the cells, reconnects the changed pins, sweeps the gates
that drive nothing then, clocks the added flop from the clock net of the nearest register of
its tree, takes its reset from the nearest register with the same reset, stitches it into the
clocking register's scan chain, and legalizes the new cells with
every other cell locked. The patched netlist must equal the 1.1 netlist, with ``scan_en`` and
``test_mode`` at 0, before the stage writes ``6_1_patched.odb``.

New cells that drive more than 200 um get an ``sg13g2_buf_8`` beside them, and a reused signal
that would pass 8 loads gives its new loads a buffer of their own.
``flow/functional_eco.tcl`` then routes only the nets whose pins changed, and the nets whose
Metal1 or Metal2 crosses a new or moved cell, whose wires would cover the cell's pins. Every
other net is written as a special net with its exact wiring into the DEF of a scratch session,
which routes the changed nets on Metal2 and Metal3 (Metal2 to Metal5 if that fails) and repairs
their antennas. Their wires are copied back into the patched database (``flow/eco_route.tcl``,
``flow/hold_nets.py``). Fill goes back in, and the layout is extracted and timed. The stage fails
unless every path through a changed or rerouted net keeps 0.1 ns of setup at the slow corner.
In the ECO revision the stage also moves the antenna diode of ``rpt_ready`` from the old east
pin's side to its port buffer, which takes the 1.3 mm stub off that net.

What changes between 1.0 and 1.1
--------------------------------

The ECO adds the logic that the fix needs and one register, ``u_nsss.discard``, in scan chain 3
on the NSSS correlator's gated clock. It changes the next-state logic of eight registers and the
enable of the NSSS correlator's clock gate. Figures are from run release-2, the release run of
1.1 (runs/release-2.rst).

.. list-table::
   :header-rows: 1

   * - Change
     - Base revision
     - ECO revision
   * - cells added
     - 79: 64 logic cells, 12 ``sg13g2_buf_8`` on the new long nets, 2 buffers that keep
       reused signals within 8 loads, and the scan flop
     - 79, the same kinds
   * - cells removed
     - 27 gates of the old cones
     - 27, the same
   * - cells moved or resized
     - none
     - the antenna diode of ``rpt_ready``
   * - nets routed again
     - 235: those whose pins changed and the 80 whose Metal1 or Metal2 crosses a new cell;
       every other wire is kept
     - 237, the ``rpt_ready`` net and 81 crossing nets among them
   * - layers
     - new wires on Metal2 and Metal3; the wires taken off had run on Metal1 to Metal5;
       TopMetal1 and TopVia1 unchanged
     - the same
   * - ports, pins, outline, grid, clock trees
     - unchanged, but for the added flop on a clock leaf
     - unchanged, the same
   * - setup and hold, sign-off
     - +0.019 ns and +0.054 ns, as in 1.0
     - +0.193 ns (1.0: +0.094 ns, on the stub that 1.1 removes) and +0.051 ns

The scan chain order of release 1.1 is ``reports/scan_chains.txt`` in each 1.1 build folder.

Release 1.2
===========

Release 1.2 mends three faults where an ABORT or an error meets the end of a search or job: an
ABORT before every lane result has reached the peak unit drops the peak search, the final
sample of a stream that an ABORT or an error halts completes nothing, and an ERROR word that
the FIFO takes in the cycle of an ABORT comes with its events (*Acq interface*, section Where
requests meet). Both revisions are changed by the same kind of functional ECO, now on their
routed 1.1 databases, so ports, pins, outline, power grid, clock trees and the place of every
other cell stay as they were in 1.1.

.. list-table::
   :header-rows: 1

   * - Revision
     - Take
     - Views
     - Sign-off
   * - base
     - ``build/acq_r12/6_final.gds`` (and ``6_final.odb``)
     - ``build/acq_r12/views/``
     - ``signoff/acq_r12.toml``
   * - ECO
     - ``build/acq_eco_r12/6_final.gds`` (and ``6_final.odb``)
     - ``build/acq_eco_r12/views/``
     - ``signoff/acq_eco_r12.toml``

Release 1.2's RTL and bench are release 1.1's with ``eco/end/rtl.patch`` and
``eco/end/bench.patch`` applied as well (``make r12-sources``, in ``build/r12/src/``). The ECO
is made as for 1.1, from the 1.1 and 1.2 netlists, and ``make r12`` and ``make r12-eco`` build
it on ``build/acq_r11/`` and ``build/acq_eco_r11/``. Its new cells are named ``eco_end_*``.

Antenna diodes at the macros
----------------------------

The macro's LEF abstract carries its pins' gate area but none of its own wire, which takes up
to 41% of the antenna limit of 200, so the router's ``check_antennas`` and sign-off's antenna
check pass a wire into a macro that the metal inside it takes over the limit. Release 1.2
therefore puts an ``sg13g2_antennanp`` diode beside each input pin of the eleven macros and
beside each gate that a macro output drives (the capture flops' D pins), so that every later
route of those nets stays protected:

#. stage ``r12`` routes the functional ECO as above, into ``6_2_routed.odb``;
#. stage ``diodes`` (``flow/patch_database.py --macro-diodes``) takes the fill out, places a
   diode just outside the halo at each macro input pin and beside each capture flop,
   legalizes the diodes with every other cell locked, and takes the wires off the nets that
   they join (``reports/r12d_patch.json``). The diodes are named ``eco_end_macro_diode_N``.
   ``flow/diode_spots.py`` then moves each diode whose box, with 0.3 um round it, lies on a
   Metal1 or Metal2 wire or via of a net that keeps its wire to the nearest free sites within
   ``DIODE_DISTANCE`` (20 um) that lie clear of such metal, outside every macro's halo, so that
   no held net need be routed again (``6_3_diodes.odb``);
#. stage ``r12d`` routes the nets that the diodes join, and any net whose Metal1 or Metal2
   still crosses a diode, in the same way, fills, and times the paths through them against
   the same 0.1 ns margin, into ``6_4_routed.odb``;
#. stage ``slew`` (``flow/reroute_nets.py``) takes the wires off the nets that stage ``r12d``'s
   own timing (``reports/r12d_final_electrical.txt``) finds over a slew or capacitance limit,
   and fails on a fanout miss (``6_5_slew.odb``);
#. stage ``r12e`` routes those nets on Metal2 to Metal5 at once (``R12E_ROUTE_LAYERS``), where
   the functional route tries Metal2 and Metal3 first, fills, and times them in the same way,
   into ``6_final.odb``. Data inputs of the ring memory, which run up to it from far off, can
   miss the slew limit on Metal2 and Metal3 alone. With no net to route, as in run release-5,
   it only fills the rows again and times the design.

Two kinds of macro pin get no diode. A pin whose net already has Liberty's fanout limit of
8 loads gets none, since the diode is a load too: these are the tie cells' nets of the BIST
inputs, of ``A_DLY`` and of unused data and mask bits, and the buffers that drive eight
``A_BM`` pins each, whose drivers sit beside the pins. The macros' clock pins get none either,
since their nets belong to the clock trees that the ECO keeps. ``make antenna`` runs a stricter
form of the kit's antenna deck on both GDS, with the metal and gates inside the macros, and
judges every net, these included (section Rebuilding).

What changes between 1.1 and 1.2
--------------------------------

The ECO changes the next-state logic of seven registers (``error_event``, ``search_done``,
``peak_done``, the peak unit's three state bits and ``u_sequencer.align_final``) and adds no
register, so the scan chains are those of 1.1.

.. list-table::
   :header-rows: 1

   * - Change
     - Base revision
     - ECO revision
   * - cells added
     - 96: 87 logic cells, 6 ``sg13g2_buf_8`` on the new long nets and 3 buffers that keep
       reused signals within 8 loads
     - 96, the same kinds
   * - cells removed
     - 37 gates of the old cones, 34 of them release 1.1's patch cells
     - 37, the same gates
   * - nets routed again
     - 241: the 156 whose pins changed and the 85 whose Metal1 or Metal2 crosses a new cell;
       every other wire is kept
     - 237: the 156 whose pins changed and 81 crossing nets
   * - antenna diodes at the macros (stages ``diodes`` to ``r12e``, run release-5)
     - 1,737, 552 of them moved off held nets' metal; 1,427 nets routed again in ``r12d``, none
       for crossing a diode; no diode of the router's repair; none in ``r12e``
     - 1,738, 557 moved; 1,429 nets in ``r12d``, none crossing; none in ``r12e``
   * - ports, pins, outline, grid, clock trees, scan chains
     - unchanged
     - unchanged
   * - setup and hold, sign-off
     - +0.015 ns and +0.053 ns (run release-5)
     - +0.126 ns and +0.051 ns (run release-5)

Rebuilding
==========

Both revisions rebuild from their own checkout with the installed tools. The base revision goes
to ``build/acq/`` and the ECO revision to ``build/acq_eco/``. The flow reads the SRAM's LEF and
Liberty from the kit's ``sg13g2_sram`` folder, because the flow platform's slow Liberty gives
A_DOUT a maximum capacitance of 6.4e-14 pF, which stops ``repair_design``. Each stage keeps a
stamp of its inputs and settings, and it is redone only when their content changes.

``NUM_THREADS`` (default 8) sets the tool threads. It is part of the stamp of placement, and
every later stage follows that stamp, so a different count rebuilds everything from placement
on. Use one count for a whole build, because results repeat exactly only at the same count.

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
     - placed database ``3_place.odb`` and DEF, with the report stage held above the south gap,
       slow-corner timing and electrical reports, picture ``reports/place.png``
   * - ``make scan``
     - scan chains and the ``scan_en`` tree (``4_1_scan.odb``), chain order
       ``reports/scan_chains.txt``
   * - ``make cts``
     - clock trees repaired at both corners (``4_2_cts.odb`` and DEF), timing reports at both
       corners, picture ``reports/cts.png``
   * - ``make clocks``
     - ``flow/clock_report.py`` on ``4_2_cts.odb``: insertion delay, skew, macro clock lead and
       the core-to-control difference at both corners (``reports/clocks.txt``), failing outside
       their limits
   * - ``make route``
     - port buffers named after their ports, global route with repair at both corners and
       antenna diodes (``5_1_grt.odb``), then detailed route (``5_2_route.odb``)
   * - ``make repair``
     - the routed layout extracted and timed at both corners, kept when it passes, else
       repaired, legalized with every unchanged cell locked and routed again (``5_3_repair.odb``)
   * - ``make finish``
     - fill cells and final checks (``6_final.odb`` and DEF)
   * - ``make gds``
     - ``6_final.gds`` with the kit's cell and SRAM layouts
   * - ``make base-views``
     - in ``views/``, Liberty and SPEF at the slow, typical and fast corners, each written in a
       session of its own with only that corner loaded and without the SDC's driving cells, the
       abstract LEF and final netlist, and the SDC of each mode (``acq_func.sdc``,
       ``acq_shift.sdc``)
   * - ``make eco``
     - the ECO revision's pin file and SDC in ``build/acq_eco/src/`` (``make eco-sources``), then
       its database ``build/acq_eco/6_final.odb`` and DEF from the base revision's
   * - ``make eco-gds``, ``make eco-views``
     - the ECO revision's GDS and views, as for the base revision
   * - ``make eco-budgets``, ``make eco-cells``
     - the ECO's own checks (section ECO revision)
   * - ``make check``
     - ``flow/check_floorplan.py`` on the placed database: utilization (48% to 56%), macro
       orientation, gaps and keep-outs, pin sides, routing layers and scan cells
   * - ``make xcheck``
     - four-state reset simulation of the synthesized netlist
   * - ``make scan-sim``
     - shift simulation through every chain of the final netlist
   * - ``make picture``
     - ``reports/final.png``, the final layout's cell density, macros and pins
   * - ``make ci``
     - the checks run on every landing (below)
   * - ``make r11-sources``, ``make r11-synth``
     - release 1.1's RTL and bench in ``build/r11/src/``, and its netlist ``build/r11/1_synth.v``
   * - ``make r11-patch``, ``make r11-eco-patch``
     - the functional ECO's patch on each revision's 1.0 database (``6_1_patched.odb`` in
       ``build/acq_r11/`` and ``build/acq_eco_r11/``), checked equal to the 1.1 netlist
   * - ``make r11``, ``make r11-eco``
     - the patched nets routed with every other wire held, fill and timing (``6_final.odb``)
   * - ``make r11-gds``, ``make r11-eco-gds``
     - release 1.1's GDS of each revision
   * - ``make r11-cells``, ``make r11-scan-sim``, ``make r11-xcheck``
     - the functional ECO's own checks: touched cells (at most 120) and rerouted nets against
       each 1.0 database, the shift simulation of both 1.1 netlists with their new chain order,
       and the reset simulation of the 1.1 netlist
   * - ``make r12-sources``, ``make r12-synth``, ``make r12-patch``, ``make r12-eco-patch``,
       ``make r12``, ``make r12-eco``, ``make r12-gds``, ``make r12-eco-gds``
     - release 1.2 in the same way: its RTL and bench in ``build/r12/src/`` and its netlist
       ``build/r12/1_synth.v``, the functional ECO on each revision's 1.1 database
       (``build/acq_r12/``, ``build/acq_eco_r12/``), checked equal to the 1.2 netlist, and the GDS
   * - ``make views``
     - the views of both revisions' 1.2, as above (``make r11-views`` and ``make r11-eco-views``
       for 1.1)
   * - ``make r12-cells``, ``make r12-scan-sim``, ``make r12-xcheck``
     - the own checks of the 1.2 ECO against each 1.1 database, as for 1.1; ``r12-cells``
       counts the macro antenna diodes apart from the 140 touched cells and fails if one is on
       a net without a macro pin, and allows the crossing nets of stages ``r12``, ``r12d`` and
       ``r12e``
   * - ``make balance``
     - the mean arrivals of ``core_clk`` and ``ctrl_clk`` at their registers on each revision's
       routed and extracted release 1.2, at the slow and fast corner, each in a session of its
       own, failing above 0.05 ns (``CTRL_BALANCE_LIMIT``)
   * - ``make antenna``
     - a stricter form of the kit's antenna deck on each revision's release 1.2 GDS, side by
       side (``flow/antenna_strict.py``). The copy, made at run time in the build folder, counts
       a diode or a driver's diffusion for a layer only where the metal up to that layer joins
       it, where the kit's deck counts one joined anywhere on the net; it reads the metal and
       gates inside the macros from the GDS, and fails on any marker (cumulative metal over
       gate area of 200 or more). It takes about 20 minutes a revision at four threads
       (``ANTENNA_THREADS``). ``ANTENNA_BASE_DIR=build/acq_r11`` and
       ``ANTENNA_ECO_DIR=build/acq_eco_r11``, release 1.1's layouts without the diodes, show it
       fail
   * - ``make signoff``
     - release 1.2 in one run (``flow/release.sh``): both revisions' 1.0 layouts, their 1.1
       and 1.2, the 1.2 views, the own checks (``check``, ``clocks``, ``xcheck``,
       ``r12-xcheck``, ``eco-budgets``, ``eco-cells``, ``r11-cells``, ``r12-cells``,
       ``r12-scan-sim``, ``balance``, ``antenna``), and ``signoff run`` for ``signoff/acq_r12.toml`` and
       ``signoff/acq_eco_r12.toml``, with the time of each part in
       ``build/logs/release_times.txt``. A failing own check with a row of its name in
       ``signoff/pending`` is reported as a listed miss
   * - ``make signoff-r10``
     - release 1.0 as run release-1 made it: both revisions through GDS and views, its own
       checks, then ``signoff run`` for ``signoff/acq.toml`` and ``signoff/acq_eco.toml``

Each target runs the stages before it when they are out of date. To see the floorplan check
fail, point ``CHECK_SETTINGS`` at a deliberately wrong copy of ``flow/flow.mk``, and to see the
cell count fail, give ``ECO_CELL_LIMIT=10``.

Checks on every landing
-----------------------

``make ci`` runs these steps in order, reports each as it finishes and fails when any step
fails:

#. ``make place``
#. ``make check``
#. ``signoff run signoff/acq.toml --early build/acq/3_place.odb``
#. ``signoff run signoff/acq.toml --only lock,design,faults`` (locked limits, design checks and
   the planted floorplan fault; the 1.0 RTL and bench are frozen)
#. ``make r12-sources``
#. ``signoff run signoff/acq_r12.toml --only design,bench,coverage,mutants`` (release 1.2's
   testbench, its coverage and mutants)

The testbench is ``tb/acq_tb.sv`` (release 1.1's is that file with ``eco/abort/bench.patch``,
and release 1.2's adds ``eco/end/bench.patch``), and each run is chosen with a plusarg (``+test=workload``,
``short``, ``nsss``, ``nsss_between``, ``drift``, ``core_reset``, ``sample_reset``,
``ctrl_reset``, ``fifo_full``, ``overrun``, ``axi_traffic``, ``limits``). It reads its cases
from ``tests/cases/``, which ``model/gen_cases.py`` writes. ``ctrl_clk`` toggles on every rise
of ``core_clk``, so their rising edges are aligned, and ``smp_clk`` starts at 23.417 ns. The
workload run prints ``FIGURE pass_cycles`` (read from PASS_CYCLES), ``FIGURE pass_start_ns``
and ``FIGURE pass_end_ns``.

Sign-off
========

Both revisions are signed off by run release-1 (commit 01bacc3, release 1.0: SIGNOFF PASS for
each from one clean ``make signoff``, then ``signoff run --release`` PASS for each). The
installed ``signoff`` command signs each off, the base
revision with ``signoff/acq.toml`` and the ECO revision with ``signoff/acq_eco.toml``. Both
include the limits of the specification in ``signoff/acq.limits.toml`` and the shared part in
``signoff/acq_common.toml``. ``make signoff-r10`` builds both revisions' 1.0, runs the
project's own checks and then both sign-off runs side by side. Only a run whose last line is
``SIGNOFF PASS`` signs a revision off. ``signoff/pending`` lists what is still missed, each
row with its figure and cause. It holds two rows, each a miss of the project's own checks:
``balance``, the core and control trees' mean arrivals further apart than the specification's
0.05 ns in every release (section Insertion delay); and ``antenna``, one gate over the ratio of
200 in the ECO revision's release 1.2 under the stricter antenna deck (section Antenna diodes
at the macros).

Release 1.1 is signed off by ``signoff/acq_r11.toml`` and ``signoff/acq_eco_r11.toml``, which
include the same locked limits and shared part, prove the final netlist equal to the 1.1 netlist
and to the 1.1 RTL, and hold the 1.0 database of their revision in a ``[frozen]`` table. Their
planted faults show the ECO's own checks fail: the touched-cell and rerouted-net count on a
layout routed again everywhere, and the patch's equivalence check on the unpatched netlist.
Run release-2 (commit d99f212) gave SIGNOFF PASS for both configurations, and
``signoff run --release`` PASS for each (runs/release-2.rst); runs/eco-r11.rst gives what the
trials before it reached.

Release 1.2's sign-off configurations are ``signoff/acq_r12.toml`` and
``signoff/acq_eco_r12.toml``, which hold the 1.1 database of their revision in a ``[frozen]``
table that lists the 37 swept gates, prove the final netlist equal to the 1.2 netlist and RTL,
and plant the same two kinds of fault: the rerouting fault runs the count of ``make r12-cells``,
with the macro diodes counted apart, at its touched-cell bound of 140. ``make signoff`` is
release 1.2's run: both revisions' 1.0, their 1.1 and 1.2, the 1.2 views, the own checks and
both 1.2 sign-off runs. In run release-5, one ``make signoff`` on a build folder whose layouts
it had built target by target, both ``--record`` runs gave SIGNOFF PASS, and ``signoff run
--release`` gave SIGNOFF PASS for both (runs/release-5.rst).
