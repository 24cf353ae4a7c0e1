==================================================
ir-1: static IR drop fed from the TopMetal2 straps
==================================================

The IR-drop figure of signoff-2 (0.06% on VDD, 0.12% on VSS) held every TopMetal1 pin shape at
its supply, so it showed only the drop below TopMetal1. The chip feeds the block from TopMetal2
straps instead, and only at their crossings with the block's straps. Sign-off now takes its
sources from those crossings. The chip straps are assumed 10 um wide at a 100 um pitch on each
net, running east to west, with VSS at y = 20 + 100k um and VDD at y = 70 + 100k um. That gives
12 crossings on each of the 59 TopMetal1 straps of a net, 708 points per net, which
``flow/power_sources.py`` (commit 39d041f) wrote into ``signoff/acq.toml``::

   power_sources: VDD 59 straps x 12 crossings, y = 70 to 1170 um
   power_sources: VSS 59 straps x 12 crossings, y = 20 to 1120 um

The run read the detailed-routed database ``5_2_route.odb`` of a build from commit 3234a60,
with four threads::

   signoff run signoff/acq.toml --only power,ir -j 4 -D stage=5_2_route_connected --out build/ir

Supplies
--------

The first attempt on ``5_2_route.odb`` itself measured the power and then stopped, because the
cells added after the power grid (tie cells, placement and scan-enable buffers, the clock trees,
hold cells and antenna diodes) have their supply pins on no net until finishing runs
``global_connect``::

   ERROR ir           0 of 1 items passed, 664 s
           error run: the current of ANTENNA_182, ANTENNA_181, ANTENNA_180 and 14705 more cannot
           be counted, since their supply pins are on no supply net

A copy of the database was therefore read, ``global_connect`` was run on it with the rules that
the power grid stage stores, and it was written as ``5_2_route_connected.odb`` in the build
folder. That tied 29,416 supply pins and left none loose. Nothing else in the layout changed.

Result
------

::

   PASS  power        5 of 5 items passed, 625 s
           pass total: 94.41 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 901 s
           pass drop/VSS: 0.11558 % (at most 2), 1.39 mV at clkbuf_3_0_0_clock_trunk_15_net (231.12, 706.47)
           pass drop/VDD: 0.060917 % (at most 2), 0.731 mV at clkbuf_5_9_1_g_lane[0].u_lane.gated_clk (1293.84, 581.612)
           note: static, with ideal supplies: VSS at the 708 points of power.sources; VDD at the 708 points of power.sources

The same database was also run with the sources left out of a copy of the configuration, so that
every pin shape was held ideal as in signoff-2.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - every TopMetal1 pin shape (177 per net)
     - 0.723 mV (0.0603%)
     - 1.38 mV (0.1153%)
   * - TopMetal2 crossings (708 per net)
     - 0.731 mV (0.0609%)
     - 1.39 mV (0.1156%)

Both rails stay far inside the 2% limit (24 mV). The worst points are clock buffers, the core
trunk at the west end and a lane 0 gated clock, and the worst cells do not move with the feed.
The largest current in one TopMetal1 segment is 0.23 mA (``VDD.current.csv``). Integrating
the currents along each strap from its nearest crossing bounds the TopMetal1 drop by 32 uV on VDD
and 30 uV on VSS, so nearly the whole drop lies in the Metal1 rails and the via stacks.

Not covered
-----------

- The database lacks the routed repair's cells and the fill cells. The run must be repeated on
  ``6_final.odb``.
- Only the typical corner was analysed, as sign-off does. No other offset of the chip straps was
  run.
- Each source is a 4 um square on its TopMetal1 strap, smaller than the 4 x 10 um crossing. The
  drop in the TopVia2 arrays and along the TopMetal2 straps is the chip's and is not in these
  figures.
- Current density is not judged by sign-off and was not checked here beyond the largest segment
  current.
