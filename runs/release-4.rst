===================================================================
release-4: release 1.2's layouts with antenna diodes at the macros
===================================================================

release-4 built release 1.0, 1.1 and 1.2 of both revisions by make, target by target, from an
empty build folder on this machine (15 cores), at eight threads (the functional ECO stages at
four, as ``R11_THREADS`` pins them). Release 1.2's layouts come from commit 2057dc7 (sign-off configurations of 659a099), whose
``make r12`` and ``make r12-eco`` put an antenna diode beside each macro input and each gate
that a macro drives (doc/integration.rst, section Antenna diodes at the macros). The run then
ran ``make antenna``, the own checks of the 1.2 layouts and ``signoff run --record`` for both
1.2 configurations. It was not one ``make signoff``, and the 1.2 views (``make views``) were
not written in it.

The stages before release 1.2's diodes gave the figures of release-3 again: base 1.0 after the
routed repair setup +0.011 ns and hold +0.055 ns (flow's extraction), the ECO revision's 1.0 in
44.0 minutes, and in stage ``r12`` of both revisions the same 241 and 237 routed nets, final
setup +0.011 and +0.134 ns and +0.113 and +0.134 ns through the changed nets.

Time by part
============

From the start of the base revision's synthesis at 15:35, with other work on the machine:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - base revision 1.0, synthesis to finish
     - 65
   * - ECO revision 1.0 (``eco: done after 44.0 min``)
     - 44
   * - functional route of 1.1 (``r11``), each revision
     - 7.2 and 7.3
   * - functional route of 1.2's patch (``r12``), each revision
     - 5.8 and 5.8
   * - stage ``diodes``, each revision
     - under 1
   * - stage ``r12d``, base and ECO revision (two at a time)
     - 23.3 and 18.2
   * - stages ``slew`` and ``r12e``, each revision
     - under 1 and 2.2
   * - ``make antenna``, both GDS side by side at two threads each
     - 20
   * - ``signoff run --record``, each configuration at ``-j 6``, side by side
     - 47 (ECO revision) and about 53 (base revision)

The diode stages
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Base revision
     - ECO revision
   * - ``diodes``: diodes placed
     - 1,737, at most 23.5 um from where they were put; 1,427 nets unwired
     - 1,738; 1,429 nets unwired
   * - ``diodes``: macro pins without a diode (their net has 8 loads)
     - 2,080
     - 2,079
   * - ``r12d``: nets routed
     - 1,795 (368 of them cross a diode), 11 diodes of the router's repair, 0 markers, 0
       antenna nets
     - 1,796 (367 crossing), 10 repair diodes, 0 markers, 0 antenna nets
   * - ``r12d``: through the routed nets
     - setup +0.285 ns, hold +0.098 ns
     - setup +0.570 ns, hold +0.101 ns
   * - ``slew``: nets over a slew limit in ``r12d``'s timing
     - 2 (``u_ring.u_ring_mem1.u_macro`` ``A_DIN[5]`` at 0.78 ns and ``A_DIN[10]`` at 0.62 ns,
       limit 0.60 ns)
     - 3 (``A_DIN[2]`` 0.76 ns, ``A_DIN[5]`` 0.70 ns, ``A_DIN[10]`` 0.69 ns)
   * - ``r12e``: those nets on Metal2 to Metal5
     - 0 markers, 0 new diodes; no slew, capacitance or fanout miss left in the flow's timing
     - the same
   * - final, flow's extraction
     - setup -0.000 ns (``core_acknowledge`` to ``axi_rdata[1]``), hold +0.054 ns
     - setup +0.108 ns, hold +0.056 ns

The base revision's worst path is the one that closes release 1.0 (+0.011 ns in the flow's
extraction before the diodes). It runs through no rerouted net; on a trial layout of the same
diodes its 11 ps went to the coupling of a rerouted macro net onto ``ctrl_clk``'s delay chain
by the west pins. That was not traced again on this layout.

Stricter antenna deck
=====================

``make antenna`` (``flow/antenna_strict.py``) on release 1.1's base GDS, which has no macro
diodes, failed, as it must: 82 markers on 16 gate shapes, eight nets over 200, up to 231.3 on
the gate inside ``g_lane[2].u_lane.u_bank1.u_macro`` at frame x 374.4 (``A_ADDR[6]``), and
221.8, 214.9, 211.8, 209.8, 207.3, 206.0 and 204.9 on the other seven, the figures of run
antenna-1.

On release 1.2's GDS of this run:

::

   antenna: base (build/acq_r12)
   antenna_strict: gate at (533.0, 195.3) inside u_ring.u_ring_mem1.u_macro (frame x 522.9): Ant.b_Metal2 208.2, ... Ant.b_TopMetal2 208.2
   antenna_strict: gate at (533.0, 197.1) inside u_ring.u_ring_mem1.u_macro (frame x 522.9): the same
   antenna_strict: FAIL  2 gate shapes over the deck's limits
   antenna: eco (build/acq_eco_r12)
   antenna_strict: gate at (2358.9, 550.8) outside the macros: Ant.b_Metal4 200.1, ... Ant.b_TopMetal2 200.1
   antenna_strict: gate at (2358.9, 549.1) outside the macros: the same
   antenna_strict: FAIL  2 gate shapes over the deck's limits

Every gate of release 1.1's list is now under 200. One gate of each revision is still over it,
both under the ratio of 220 that sign-off's notes on this kit let stand; they are a listed miss
(row ``antenna`` in signoff/pending):

* base revision: the gate (two fingers) inside ``u_ring.u_ring_mem1.u_macro`` at frame x
  522.9, at 208.2 from Metal2 up. It lies beside the pins ``A_DIN[40]``, which stage ``r12d``
  routed again with its new macro diode, and ``A_BIST_DIN[40]``, on a tie cell's net of eight
  loads that gets no diode. Release 1.1 had no marker there, so the new route made it; which of
  the two nets charges the gate was not traced.
* ECO revision: the gate of ``_225675_`` (``sg13g2_nand4_1``) at (2358.9, 550) um, at 200.1
  from Metal4 up. run antenna-1 found it at the same ratio on the ECO revision's 1.0 layout;
  none of its nets is a macro's.

Sign-off
========

``signoff run --record`` on this run's databases, with the configurations of 2057dc7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision 1.2
     - ECO revision 1.2
   * - verdict
     - SIGNOFF FAIL: 30 passed, faults failed
     - SIGNOFF FAIL: 30 passed, faults failed
   * - setup, hold
     - +0.008 ns, +0.051 ns
     - +0.112 ns, +0.050 ns
   * - antenna, electrical, frozen
     - PASS; PASS, 19 of 19; PASS, 9 of 9
     - the same
   * - drc, lvs
     - PASS (590 rules of the main deck); PASS, 270,477 instances
     - PASS; PASS, 270,563 instances
   * - power, IR drop
     - 94.32 mW; 0.092% VDD, 0.084% VSS
     - 94.32 mW; 0.092% VDD, 0.085% VSS
   * - clock slew, port skew
     - 145.5 ps; 0.249 ns
     - 146.0 ps; 0.254 ns
   * - eco_cells_touched (diodes left out)
     - 133
     - 133
   * - bench, coverage, mutants
     - 17 of 17; 98.909% of lines, 98.381% of branches; 26 of 30, 16 of 20
     - the same

The faults check failed in both because the planted fault ``r12_rerouted`` ran the cell count
without the macro diodes counted apart and at the bound of 140, so its command failed without
the fault (1,881 touched cells). Commit 659a099 gives it the count of ``make r12-cells`` at a
bound of 150; ``signoff run --only faults`` with it then gave PASS, 2 of 2, for both
configurations (SIGNOFF PARTIAL, as ``--only`` gives). A whole sign-off run with the mended
configurations was not made in this run, so release-4 gives no SIGNOFF PASS. The ``--record``
runs wrote their figures to runs/signoff.csv.

Own checks
==========

Run on this build folder:

* ``make r12-xcheck``, ``make check``, ``make xcheck``, ``make eco-cells``, ``make r11-cells``,
  ``make eco-budgets`` and ``make clocks``: PASS. They read the 1.0 and 1.1 layouts and the
  netlists, which the diodes do not change.
* ``make r12-cells``: FAIL in both revisions, a listed miss (row ``r12-cells`` in
  signoff/pending). The base revision has 144 touched cells (96 added, 37 removed, and 11
  antenna diodes of the router's repair in stage ``r12d``), the ECO revision 143 (10 repair
  diodes), against the goal of 140; the 1,737 and 1,738 macro diodes are counted apart, none of
  them on a net without a macro pin, and of 2,028 and 2,025 rerouted nets none lies outside the
  changed, touching or listed nets. The count of the macro diodes apart was seen to fail on a
  trial database in which one macro diode was moved to a net without a macro pin.
* ``make r12-scan-sim``: PASS in both revisions, 8 chains of 134 to 1,548 flops.
* ``make balance``: FAIL at the slow corner, the listed miss ``balance``::

     balance: base slow core_clk 4.106 ns ctrl_clk 3.979 ns difference +0.127 ns limit 0.050 ns FAIL
     balance: base fast core_clk 1.781 ns ctrl_clk 1.736 ns difference +0.046 ns limit 0.050 ns PASS
     balance: eco slow core_clk 4.102 ns ctrl_clk 3.980 ns difference +0.122 ns limit 0.050 ns FAIL
     balance: eco fast core_clk 1.780 ns ctrl_clk 1.736 ns difference +0.044 ns limit 0.050 ns PASS

  release-3 read +0.116 and +0.111 ns at the slow corner: the diode route takes about 12 ps
  off ``ctrl_clk``'s mean arrival.
