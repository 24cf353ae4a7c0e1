===========================================================
antenna-1: a stricter antenna deck on both signed-off GDS
===========================================================

Sign-off's antenna check and the router's check_antennas pass both revisions. The kit's own
antenna deck, as its text reads, treats a net as protected once a diode of more than 0.16 um2
joins it anywhere, even where only a higher metal joins that diode or the driver, so it can pass a gate whose lower-metal wire is charged before
the driver is connected. antenna-1 ran a stricter copy of the kit's deck, made at run time
outside the repository: a net counts as protected only by a diode of more than 0.16 um2 that
is already joined at the layer being judged.

::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=acq -rd report=X.lyrdb -rd threads=4

It read signoff-4's base GDS and eco-2's ECO GDS (28 minutes each at four threads). Both
runs ended normally. The GDS of release-1 (release 1.0) have the same records as these two,
date stamps aside, so the result holds for release 1.0.

Result
======

Only rule Ant.b (metal area to gate area, limit 200, cumulative from Metal1 up) has markers.
Each net below has two gate fingers, and its markers repeat on every layer above the one where
the ratio first passes 200. The positions are the gate's, in um on the die; the macro frame's
x is the position less the macro's origin, and the pins listed lie at that x on the macro's
pin edge (the gate itself sits inside the macro, so the pin is named by position only).

.. list-table::
   :header-rows: 1

   * - Gate (die, um)
     - Where
     - Base revision, ratio
     - ECO revision, ratio
   * - 3335.9, 161 to 164
     - ``g_lane[2].u_lane.u_bank1.u_macro``, frame x 374.3 (A_ADDR[6], A_BIST_ADDR[6], A_ADDR[7])
     - 231.3
     - 231.3
   * - 1367.9, 157 to 160
     - ``g_lane[0].u_lane.u_bank1.u_macro``, frame x 374.3 (the same pins)
     - 221.8
     - 221.8
   * - 384.4, 157 to 160
     - ``u_ring.u_ring_mem1.u_macro``, frame x 374.3 (the same pins)
     - 215.6
     - 215.6
   * - 407.4, 157 to 160
     - ``u_ring.u_ring_mem1.u_macro``, frame x 397.3 (A_ADDR[5], A_BIST_ADDR[5])
     - 212.5
     - 212.5
   * - 384.4, 161 to 164
     - ``u_ring.u_ring_mem1.u_macro``, frame x 374.3 (the same pins)
     - 209.8
     - 209.8
   * - 125.4, 504 to 507
     - ``u_nsss.u_score_mem.u_macro``, frame x 115.3 (A_DIN[10], A_BIST_DIN[10])
     - 207.3
     - below 200
   * - 780.3, 195 to 197
     - ``u_ring.u_ring_mem1.u_macro``, frame x 770.2 (A_DIN[62], A_BIST_DIN[62])
     - 206.0
     - 206.0
   * - 1539.0, 195 to 197
     - ``g_lane[0].u_lane.u_bank1.u_macro``, frame x 545.4 (A_DIN[42], A_BIST_DIN[42])
     - 204.9
     - 202.7
   * - 396.1, 170 to 172
     - ``u_ring.u_ring_mem1.u_macro``, frame x 386.1
     - below 200
     - 211.2
   * - 2358.9, 549 to 551
     - a standard cell in the core
     - below 200
     - 200.1

Eight nets of the base revision and nine of the ECO revision pass the limit of 200; all but
one are macro inputs, and two (221.8 and 231.3, on the address inputs of two bank-1 macros)
pass 220. The ECO's routing changed three of them and added two.

What follows from it
====================

The nets are listed as a weakness of both revisions. Sign-off's antenna check passes them
(signoff-4, eco-2); the kit's unmodified deck was not run here. A fix is an antenna diode placed beside
each macro input before the global route, so that the router's repair sees it, in the base
flow and again in the ECO; it needs a new closing run of both revisions and is not made in
release 1.0.
