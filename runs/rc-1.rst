=====================================================================
rc-1: why the detailed route loads some nets far beyond the estimate
=====================================================================

In signoff-4 the detailed route took setup from -0.039 ns (global route, after repair) to
-0.959 ns, and fourteen nets broke the slew or load limit that the global route had estimated
them inside (runs/signoff-4.rst). rc-1 reads signoff-4's detailed-routed database
(5_2_route.odb, before the routed repair) with ``flow/net_layers.tcl``, which gives for each
net its routed length on each layer, the wire capacitance that the platform's layer RC gives
for those lengths (the figure that the global route's repair works with), and the wire
capacitance that the extraction rules give at the slow corner (x1.12). It ran at four threads.
release-1 (release 1.0) rebuilt this database byte for byte.

::

   env BUILD_DIR=<signoff-4 build>/acq DB=5_2_route.odb NET_PINS="<driver pins>" \
       TECH_LEF=... CELL_LEF=... MACRO_LEF=... SLOW_LIBS=... RC_TCL=<platform>/setRC.tcl \
       RCX_RULES=<platform>/IHP_rcx_patterns.rules RC_SCALE=1.12 \
       openroad -exit -threads 4 flow/net_layers.tcl

Result
======

Wire capacitance only (pins add about 0.005 pF). The first thirteen rows are the nets that
broke the 0.30 pF load limit; the lane-2 clock-gate enable (``_257768_/Y``) broke the slew
limit. The last two rows are nets of the same register bank that stayed inside the limits.

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Pin box (um)
     - Metal2 / Metal3 / Metal4 / Metal5 (um)
     - Layer RC (pF)
     - Extracted (pF)
   * - ``u_ring.captured0[12]`` Q
     - 19 x 488
     - 29 / 45 / 462 / 1,274
     - 0.199
     - 0.429
   * - ``u_ring.captured0[7]`` Q
     - 6 x 487
     - 4 / 8 / 491 / 1,423
     - 0.206
     - 0.420
   * - ``u_ring.captured0[28]`` Q
     - 28 x 491
     - 10 / 26 / 621 / 1,244
     - 0.217
     - 0.415
   * - ``u_ring.captured0[13]`` Q
     - 8 x 487
     - 51 / 79 / 445 / 1,252
     - 0.205
     - 0.396
   * - ``u_ring.captured0[21]`` Q
     - 8 x 487
     - 5 / 18 / 491 / 1,308
     - 0.198
     - 0.385
   * - ``u_ring.captured0[14]`` Q
     - 27 x 506
     - 5 / 73 / 530 / 1,323
     - 0.216
     - 0.369
   * - ``u_ring.captured0[8]`` Q
     - 12 x 499
     - 41 / 6 / 467 / 1,380
     - 0.204
     - 0.368
   * - ``u_ring.captured0[29]`` Q
     - 9 x 514
     - 8 / 3 / 652 / 1,098
     - 0.205
     - 0.340
   * - ``u_ring.captured0[31]`` Q
     - 52 x 510
     - 3 / 450 / 509 / 499
     - 0.210
     - 0.331
   * - ``u_ring.captured0[39]`` Q
     - 29 x 487
     - 2 / 425 / 652 / 395
     - 0.220
     - 0.313
   * - ``u_ring.captured0[33]`` Q
     - 9 x 514
     - 1 / 299 / 517 / 511
     - 0.185
     - 0.311
   * - ``u_ring.captured0[37]`` Q
     - 8 x 487
     - 4 / 29 / 614 / 851
     - 0.181
     - 0.308
   * - ``place20412`` X
     - 4 x 579
     - 1 / 11 / 579 / 1,235
     - 0.204
     - 0.346
   * - ``_257768_`` Y (lane-2 clock-gate enable)
     - 811 x 19
     - 1 / 1 / 28 / 812
     - 0.074
     - 0.218
   * - ``u_ring.captured0[0]`` Q
     - 8 x 488
     - 26 / 62 / 465 / 0
     - 0.093
     - 0.111
   * - ``u_ring.captured0[3]`` Q
     - 8 x 487
     - 489 / 119 / 0 / 0
     - 0.104
     - 0.088

Cause
=====

Two things add up.

- **A detour around the score memory.** The ``u_ring.captured0`` flops sit under the ring
  memory's bank 0 (y of about 940 to 970 um, x of about 150 um), and one load of each lies
  about 490 um further south, under the NSSS score memory (``u_nsss.u_score_mem``, x 10 to
  795 um, y 499 to 690 um). Metal4 is the vertical layer and the macro blocks it, so the
  global router's guides go east along Metal5 to the macro's east end, down Metal4 at
  x of about 800 um, and back west on Metal5: about 1.3 mm of Metal5 for a net whose pins are
  10 to 50 um apart across. The detailed router follows the guides (1,100 to 1,420 um of
  Metal5 on those nets). Nets of the same bank that the global router took straight down a
  free column (``captured0[0]``, ``captured0[3]``) stay near 0.1 pF.
- **Metal5's layer capacitance.** The platform's layer RC gives Metal5 8.6e-5 pF per um,
  half of Metal4's. On these nets the extraction gives Metal5 about 2.0e-4 to 2.3e-4 pF per um
  at the typical rules (fitted from the rows above with Metal2 to Metal4 at their layer RC).
  Every net with a long Metal5 run is therefore estimated at about half its extracted load,
  while Metal2 and Metal3 come out slightly below their estimate. By the layer RC these nets
  have 0.18 to 0.22 pF of wire at their routed lengths, under the 0.30 pF limit, so the global
  route's repair, which estimates with the same layer RC along the guides, left them alone.

What follows from it
====================

The routed repair buffers these nets and closes the base revision (signoff-4: +0.011 ns in the
flow, +0.019 ns at sign-off), so the signed-off result does not depend on it. A layer RC for
Metal5 correlated with the extraction rules, given to the global route's repair, would let
that repair buffer them before the detailed route, and a placement blockage or region that
keeps the ``u_ring.captured0`` loads on the north side of the score memory would remove the
detour. Neither is made: the base revision's flow is kept as the release builds it, and each
would need a new closing run.
