===================================================
eco-r11-1 to eco-r11-4: trials of release 1.1's ECO
===================================================

Release 1.1 puts the abort fixes (runs/bench-4.rst) into both revisions' routed 1.0 databases
by a functional ECO. These two trials ran the new stages, ``make r11 r11-eco``, on a copy of run
release-1's build folder, so on the very 1.0 databases that chip integration holds, at four
threads each beside other runs. The 1.0 stages were up to date there and did not run. The
trials decide the method. A release run of one clean ``make signoff`` is still to be made.

The patch
=========

``flow/patch_netlist.py`` compared the 1.0 netlist with the corrected one (run r11-synth, the
same flow settings). ABC had mapped 4,628 register inputs differently, and all but nine of them
were proved equal. The nine that differ are the D pins of ``detect_valid``, ``nsss_valid``,
``peak_done``, ``peak_valid``, ``status_last_detect`` and ``u_peak.state[0..2]``, and the enable
of the NSSS correlator's clock gate. One register is added, ``u_nsss.discard``. The new cones
reuse 57 signals of the database, and 64 logic cells are copied::

   patch_netlist: 27963 endpoints structurally equal, 4628 to check
   patch_netlist: 4619 of 4620 proved by sweeping the miter, 1 solved alone
   patch_netlist: 9 pins reconnected, 64 cells added (...), 57 database signals reused
   patch_netlist: PASS  equivalent

The last line is the patched database's netlist against the corrected netlist, with
``scan_en`` and ``test_mode`` held at 0. The same check on the unpatched database finds 12
endpoints that differ (the nine pins and the added flop's three), which is the planted fault
``r11_unpatched`` of both configurations.

eco-r11-1
=========

The first trial patched and routed both revisions, and then failed sign-off's electrical check
in both, on three causes.

.. list-table::
   :header-rows: 1

   * - Item
     - Seen
     - Cause
     - Fix
   * - slew and capacitance
     - ``u_nsss.discard/Q`` 357.3 fF (at most 300), its D pin 2.7 ns of slew (at most 2.507)
     - the flop was placed at the centre of every pin it joins, and its reset net's other
       loads lie 0.7 mm to the west, so it landed 1.8 mm from its own logic, and its reset came
       from a buffer at the west edge
     - place an added flop by its data pins only, and take its reset from the nearest driver of
       the same signal
   * - fanout
     - ``_138510_/Y`` 9 (at most 8)
     - the patch reused a signal that already had six loads and gave it three more
     - a database net that would pass 8 loads gets a buffer for its new loads
   * - fanout
     - ``clkbuf_leaf_82_u_nsss.g_group[0].u_group_gate.clk_flops_net/X`` 9 (at most 8)
     - the flop took the clock leaf of its nearest register, which already had 8 sinks
     - take the nearest register whose clock leaf has room, and likewise for the scan enable

The first route also showed how the held wires behave. With only the 141 nets whose pins changed
routed, the router ended its first try with 73 and 153 markers after 18 minutes, most of them
shorts between new wires and held wires of nets that run over the new cells on Metal2, where
fill used to be::

   eco_route: scratch 153 markers, 0 antenna nets, 0 unrouted nets, 1 new diodes, after 1076 s

The stage now takes the wires off every net whose Metal1 or Metal2 crosses a new or moved cell
(``flow/nets_over_cells.py``), 65 of them, and routes those with the changed nets. That route was
clean in its first try on Metal2 and Metal3, in 11.0 and 11.6 minutes. The rest of sign-off
passed in both revisions, DRC, LVS, IR drop, gate simulation, equivalence and the frozen
layout among them, apart from three items of the configurations themselves:

- sign-off does not count antenna diodes, so the moved diode of ``rpt_ready`` matched no change
  in ``frozen.except`` and was taken off the list;
- the fault of the patch's equivalence check had no ``build`` step, and the fault copies of the
  project lacked the layouts that the touched-cell check reads; both faults now plant a bad file
  and list what they need, and pass (run faults on eco-r11-1's layouts);
- ``record`` has no row for the new configurations until a run with ``--record``.

eco-r11-2
=========

The second trial had the three fixes above. Its flop went into chain 3 beside
``u_nsss.ending_root[6]``, its reset came from a leaf beside it, and two buffers kept reused
signals within 8 loads. The stage's own timing then showed the ECO revision at -0.194 ns of
setup on a path through the new cells, which the stage's margin check had missed::

   start_command$_DFF_PN0_/Q    0.603    4.978
   eco_patch_3/Y (nand2_1)      1.295    6.714   0.155 pF, slew 1.434 ns
   eco_patch_32/Y (nor3_1)      2.050    8.764   0.091 pF, slew 1.864 ns
   eco_patch_35/Y (nand4_1)     1.109    9.873
   u_nsss.u_clock_gate.u_cell/GATE       -0.194 slack (VIOLATED)

The copied cells are the weakest of their kind and drive up to 0.85 mm from where the centre
of their pins put them. The check took the first path group's worst path, not the worst of all
groups, and so missed this clock-gating check. The stage now drives every new net longer than
200 um through an ``sg13g2_buf_8`` beside its driver, and the check takes the worst of all
groups.

eco-r11-3
=========

The third trial added 12 such buffers. Both revisions routed clean in one try on Metal2 and
Metal3, with one antenna diode each, in 14.4 minutes (the stage 16.5 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - cells added, removed, moved (``make r11-cells``)
     - 80, 27, 0 (107 touched)
     - 80, 27, 1 (108 touched)
   * - nets routed again
     - 234, 79 of them crossing new cells
     - 236, 80 of them crossing new cells
   * - nets whose wiring differs from 1.0 (``make r11-cells``)
     - 231, none outside the changed, touching or listed nets
     - 231, the same
   * - setup, slow corner, flow's extraction
     - +0.010 ns (1.0: +0.011 ns)
     - +0.187 ns
   * - through changed or rerouted nets
     - +0.190 ns setup, +0.098 ns hold
     - +0.231 ns setup, +0.088 ns hold
   * - hold, fast corner
     - +0.055 ns
     - +0.060 ns
   * - ``make r11-scan-sim`` (own command line)
     - PASS, 9,774 flops, chain 3 with 1,548
     - PASS

Sign-off of eco-r11-3 reached 23 checks in each revision before it was stopped to free the
machine. 21 passed, frozen (9 of 9), routing, antenna, equivalence, slack (36 of 36) and clocks
among them, rebuilt had nothing to judge, and electrical failed (8 of 19 items) in both::

   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_nsss.discard$_DFFE_PN0P_/RESET_B 3.06 ns
     (at most 2.507), place20051/A 2.98 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _259235_/X 468.7 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_nsss.score_ready$_DFF_PN0_/Q 9 (at most 8)

The added flop's reset still came from ``_259235_``, a buffer of the synthesized netlist at the
west edge. The patch offered only the drivers that the 1.0 netlist also has, and the reset tree's
leaves are buffers of the flow, which it does not have. ``u_nsss.score_ready`` had 8 loads, and
the buffer that took its one new load became the ninth. Now the flop takes its reset from the
nearest register of the database whose reset pin carries the same signal, and a net at its limit
also moves as many old loads behind the new buffer as it needs. These fixes were made after
eco-r11-3 (commit 42a1969).

eco-r11-4
=========

The fourth trial, with commit 42a1969's stages, took the flop's reset from a register beside it
and moved one old load of ``u_nsss.score_ready`` behind the new buffer. It routed 235 and 237
nets clean in one try, with no new diode, in a stage of 22.5 and 22.8 minutes on a machine with a
load of 35. Sign-off ran only the checks that the fixes touch, ``--only
electrical,slack,frozen,goals``, on copies of the configurations that name this trial's folders:

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Base revision
     - ECO revision
   * - electrical
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - slack
     - PASS, 36 of 36; setup +0.019 ns, hold +0.054 ns
     - PASS, 36 of 36; setup +0.193 ns, hold +0.051 ns
   * - frozen
     - PASS, 9 of 9
     - PASS, 9 of 9
   * - eco_cells_touched (goal at most 120)
     - 106 (79 added, 27 removed)
     - 106
   * - nets_rerouted (sign-off's figure)
     - 257
     - 260
   * - ``make r11-cells`` (own command line)
     - PASS, 106 touched, 231 nets with other wiring, none outside the allowed ones
     - PASS, 107 (the moved diode), 233
   * - flow's extraction: worst setup, through changed or rerouted nets
     - +0.011 ns, +0.156 ns
     - +0.187 ns, +0.235 ns

The other two goals had nothing to read in a partial run. The ECO revision's setup rose from
release-1's +0.094 ns, since its worst path in 1.0 was on ``rpt_ready``, whose stub is gone.
The patch changed the pins of 155 nets in the base revision and 156 in the ECO revision, and
removed 27; the 80 and 81 crossing nets make up the rest of those routed.

A whole sign-off of eco-r11-4's layouts was then started in each revision. When this record was
written it had passed 22 checks in each, lock, design, size, placement, structure, antenna,
bench, grid, crossings, macros, coverage, equivalence, parasitics, electrical, slack, corners,
frozen, exceptions, constrained, clocks, sdc and routing, with none failed. DRC, LVS, IR drop,
power, gate simulation, rtl, mutants and faults had not finished, and the run stopped with the
session, so they are not judged on this layout. ``make r11-views`` wrote the slow corner's views
of the base revision's 1.1 on it; the other corners had not finished.

DRC, LVS, IR drop, power and gate simulation ran in full on eco-r11-1's layouts only, and passed
there in both revisions. No trial ran the whole sign-off on one layout.

Not run
=======

No trial ran ``make signoff`` as a whole, nor the 1.0 stages, which were taken from release-1.
The trials ran at four threads beside other runs, so their times are longer than a run alone.
