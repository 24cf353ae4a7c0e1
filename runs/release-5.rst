==========================================================================
release-5: release 1.2 signed off, its macro diodes clear of held nets
==========================================================================

release-5 built release 1.0, 1.1 and 1.2 of both revisions by make from an empty build folder
on this machine (15 cores), at eight threads (the functional ECO stages at four, as
``R11_THREADS`` pins them), target by target: ``make finish`` with the 1.1 and 1.2 syntheses,
then ``make r11`` and ``make r12`` beside ``make eco``, ``make r11-eco`` and ``make r12-eco``.
Release 1.2's layouts come from commit c02a33d, whose stage ``diodes`` moves each macro diode
off the Metal1 and Metal2 of nets that keep their wire (``flow/diode_spots.py``, doc/integration.rst,
section Antenna diodes at the macros). One ``make signoff`` (``flow/release.sh``) with
``SIGNOFF_ARGS="--record -j 6"`` and ``ANTENNA_THREADS=2`` then ran on that build folder at
c02a33d: it found every layout stage current, wrote both revisions' 1.2 views, ran the own
checks and both 1.2 sign-off runs with ``--record`` (runs/signoff.csv). ``signoff run
--release`` of both configurations followed at commit 9646ce5, whose configurations differ only
in the planted rerouting fault's bound (140, where c02a33d had 150). Release 1.2 was therefore
not built by one ``make signoff`` from an empty build folder.

Two faults of the new stages showed in this run and were mended before its layouts were made:

* The first base revision attempt of stage ``diodes`` left 60 diodes overlapping others.
  ``flow/diode_spots.py`` placed the moved diodes before all the diodes that stay had claimed
  their sites, and went on after ``check_placement`` had reported the overlaps. Stage ``r12d``
  was stopped. The script now lets the diodes that stay hold their sites first, and fails when
  ``check_placement`` does: on a trial database with one diode put onto another it printed
  ``diode_spots: FAIL  check_placement rejects the diodes' places`` and exited 1.
* With the diodes clear, stage ``slew`` found no net over a limit, and stage ``r12e`` then
  stopped in its scratch route of no nets. ``route_held`` (``flow/eco_route.tcl``) now returns
  at once, with the antenna check of the whole design, when no net needs a wire, and
  ``flow/functional_eco.tcl`` skips the changed-net timing when there is no changed net.

That mend changed inputs of the functional route stages, so the base revision's stages ``r11``
and ``r12`` ran again. ``r11`` wrote the same database as before (its patch stage ``r12``,
which reads it, did not run again), and ``r12`` gave the same figures. The ECO revision's
1.1 and 1.2 ran once, with the mended stages.

The stages before release 1.2's diodes gave the figures of release-3 and release-4 again: base
1.0 after the routed repair setup +0.011 ns and hold +0.055 ns (flow's extraction), the ECO
revision's 1.0 in 41.8 minutes (setup +0.082 ns, hold +0.059 ns), 1.1 at +0.011 and +0.187 ns,
and in stage ``r12`` of both revisions the same 241 and 237 routed nets, with +0.113 and +0.134
ns through the changed nets.

Time by part
============

From the start of the base revision's synthesis at 22:37, with a CI run on the machine in its
first 15 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - base revision 1.0, synthesis to finish
     - 57
   * - ECO revision 1.0 (``eco: done after 41.8 min``)
     - 42
   * - functional route of 1.1 (``r11``), each revision
     - 5.8 and 6.0
   * - functional route of 1.2's patch (``r12``), each revision
     - 5.1 and 5.2
   * - stage ``diodes``, each revision, with ``flow/diode_spots.py``
     - about 4
   * - stage ``r12d``, each revision
     - 8.1 and 8.1
   * - stages ``slew`` and ``r12e``, each revision
     - under 1 and 1.1
   * - ``make signoff`` on the built folder: views, own checks (``make antenna`` at two threads
       a GDS among them) and both ``--record`` sign-offs at ``-j 6``, side by side
     - 35 (sign-offs 34 and 35, own checks 28)
   * - ``signoff run --release``, each configuration at ``-j 7``, side by side
     - 31 and 31

The diode stages
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Base revision
     - ECO revision
   * - ``diodes``: diodes placed
     - 1,737; 1,427 nets unwired
     - 1,738; 1,429 nets unwired
   * - ``diodes``: macro pins without a diode (their net has 8 loads)
     - 2,080
     - 2,079
   * - ``diodes``: ``flow/diode_spots.py`` (844,299 Metal1 and Metal2 shapes of held nets in
       the base revision)
     - 1,185 clear where placed; 552 moved, up to 14.34 um; none left over other nets' metal
     - 1,181 clear; 557 moved, up to 15.30 um; none left
   * - ``r12d``: nets routed
     - 1,427, none of them for crossing a diode; 0 diodes of the router's repair, 0 markers,
       0 antenna nets
     - 1,429; 0 crossing, 0 repair diodes, 0 markers, 0 antenna nets
   * - ``r12d``: through the routed nets
     - setup +0.703 ns, hold +0.141 ns
     - setup +0.829 ns, hold +0.140 ns
   * - ``slew``: nets over a slew or capacitance limit in ``r12d``'s timing
     - 0
     - 0
   * - ``r12e``
     - routed no net; 0 antenna nets
     - the same
   * - final, flow's extraction
     - setup +0.007 ns, hold +0.054 ns
     - setup +0.122 ns, hold +0.059 ns

Run release-4, whose diodes lay where the legalizer put them, routed 368 and 367 crossing
nets again in ``r12d``, on which the router's repair added 11 and 10 diodes, and left 2 and 3
ring-memory inputs over the slew limit for stage ``r12e``.

Stricter antenna deck
=====================

``make antenna`` (``flow/antenna_strict.py``) on this run's 1.2 GDS, from ``make signoff``:

::

   antenna: base (build/acq_r12)
   antenna_strict: 0 markers on 0 gate shapes in /var/cache/acq/build/acq_r12/6_final.gds
   antenna_strict: PASS  no marker in /var/cache/acq/build/acq_r12/6_final.gds
   antenna: eco (build/acq_eco_r12)
   antenna_strict: gate at (2358.9, 550.8) outside the macros: Ant.b_Metal4 200.1, Ant.b_Metal5 200.1, Ant.b_TopMetal1 200.1, Ant.b_TopMetal2 200.1
   antenna_strict: gate at (2358.9, 549.1) outside the macros: Ant.b_Metal4 200.1, Ant.b_Metal5 200.1, Ant.b_TopMetal1 200.1, Ant.b_TopMetal2 200.1
   antenna_strict: 8 markers on 2 gate shapes in /var/cache/acq/build/acq_eco_r12/6_final.gds
   antenna_strict: FAIL  2 gate shapes over the deck's limits

The base revision's GDS has no marker. The ECO revision's one gate (two fingers) is an input
of ``_225675_`` (``sg13g2_nand4_1``) at (2358.9, 550) um, at 200.1 from Metal4 up, on a net of
the ECO revision's 1.0 route that no macro pin joins; run antenna-1 found it at the same ratio
on the ECO revision's 1.0 layout. It is under the ratio of 220 that sign-off's notes on this
kit let stand, and a listed miss (row ``antenna`` in signoff/pending).

Own checks
==========

From ``make signoff`` on this build folder:

* ``make check``, ``make clocks``, ``make xcheck``, ``make r12-xcheck``, ``make eco-budgets``,
  ``make eco-cells`` and ``make r11-cells``: PASS.
* ``make r12-cells``: PASS in both revisions, 133 touched cells (96 added, 37 removed) against
  140, with the 1,737 and 1,738 macro diodes counted apart, none of them on a net without a
  macro pin; of 1,665 and 1,662 rerouted nets none lies outside the changed, touching or listed
  nets.
* ``make r12-scan-sim``: PASS in both revisions, 8 chains of 134 to 1,548 flops.
* ``make balance``: FAIL at the slow corner, the listed miss ``balance``::

     balance: base slow core_clk 4.107 ns ctrl_clk 3.986 ns difference +0.121 ns limit 0.050 ns FAIL
     balance: base fast core_clk 1.782 ns ctrl_clk 1.738 ns difference +0.044 ns limit 0.050 ns PASS
     balance: eco slow core_clk 4.104 ns ctrl_clk 3.988 ns difference +0.116 ns limit 0.050 ns FAIL
     balance: eco fast core_clk 1.781 ns ctrl_clk 1.738 ns difference +0.042 ns limit 0.050 ns PASS

* ``make antenna``: FAIL in the ECO revision, the listed miss ``antenna`` (above).

``flow/release.sh`` ended with ``release: failed, listed in signoff/pending: balance antenna``
and exit 0.

Sign-off
========

``signoff run --record`` (configurations of c02a33d) and ``signoff run --release``
(configurations of 9646ce5) on this run's databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision 1.2
     - ECO revision 1.2
   * - ``--record`` verdict
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, record
     - SIGNOFF PASS, 31 passed; the same
   * - ``--release`` verdict
     - SIGNOFF PASS, 32 passed (record and faults among them); not applicable: rebuilt, levels
     - SIGNOFF PASS, 32 passed; the same
   * - setup, hold
     - +0.015 ns (``core_acknowledge`` to ``axi_rdata[1]``), +0.053 ns
     - +0.126 ns, +0.051 ns
   * - antenna, electrical, frozen
     - PASS; PASS, 19 of 19; PASS, 9 of 9
     - the same
   * - drc, lvs
     - PASS (590 rules of the main deck); PASS, 270,856 instances
     - PASS; PASS, 270,944 instances
   * - power, IR drop
     - 94.33 mW; 0.092% VDD, 0.088% VSS
     - 94.33 mW; 0.091% VDD, 0.088% VSS
   * - clock slew, port skew
     - 145.5 ps; 0.297 ns
     - 146.0 ps; 0.297 ns
   * - mean arrivals core_clk, ctrl_clk, slow corner (ns)
     - 4.0642, 3.9510
     - 4.0604, 3.9525
   * - mean arrivals core_clk, ctrl_clk, fast corner (ns)
     - 1.8244, 1.7706
     - 1.8232, 1.7712
   * - mean arrival smp_clk, slow and fast corner (ns)
     - 0.6642, 0.2908
     - 0.6539, 0.2870
   * - eco_cells_touched (diodes left out)
     - 133
     - 133
   * - bench, coverage, mutants
     - 17 of 17; 98.909% of lines, 98.381% of branches; 26 of 30, 16 of 20
     - the same
   * - faults
     - PASS, 2 of 2
     - PASS, 2 of 2

The mean arrivals average the register clock arrivals (the ``sink`` rows) of sign-off's timing
report in func mode (``timing/func/CORNER/sta.tsv`` of the ``--record`` runs); its port skew
items give the same means to three places. They miss the specification's 0.05 ns (0.1132 and
0.0538 ns, 0.1079 and 0.0520 ns), so the own check ``make balance`` fails and
``signoff/pending`` lists the miss. Sign-off's bench check gave no note of a
run over its 40 s in either configuration.
