=====================================================
repair-2: routed repair without a full reroute, tried
=====================================================

The routed repair of signoff-2 took every wire off the block and routed it again, about 55
minutes of the run. This record covers three tries to reroute only the nets that a repair
touches. They ran on trial-1, a build of commit 3234a60 stopped after detailed routing, at four
threads each beside other runs. None gave a usable route, so the flow still routes every signal
net again after a routed change (commit fca2cba).

What stays incremental is the rest of the stage (``flow/eco.tcl``). The repair's new and resized
cells are legalized with every other cell locked, the global router follows the edits from
``global_route -start_incremental`` and updates the guides of the touched nets only, and the
layout is written before its extraction.

Repair on trial-1
=================

The repair itself worked the same in every try. It read the routed layout, extracted it at
both corners and repaired slews, setup and hold in 2.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - trial-1 routed
   * - slow setup worst and total
     - -1.316 ns, -2.319 ns
   * - fast hold worst and total
     - -0.028 ns, -0.038 ns
   * - cells added, resized, moved, removed by the repair
     - 145, 67, 0, 0
   * - nets whose pins changed or that touch a changed cell
     - 493

The worst setup path runs from ``u_ring.read_bank`` to ``acknowledge_data[5]``. Once routed, an
``sg13g2_buf_1`` from placement drives 0.218 pF at 1.376 ns of slew, and an
``sg13g2_nand2b_1`` 0.167 pF at 1.66 ns. After its own repair, global routing had put the worst
slack at -0.044 ns.

Tries
=====

.. list-table::
   :header-rows: 1

   * - Try
     - Wires removed
     - Result
   * - 1 (commit 8d81047)
     - the 493 touched nets
     - the router stopped at once: ``[ERROR DRT-1010] Unsupported non-orthogonal wire
       begin=(4459.82, 202.55) end=(4459.68, 203.28), layer Metal2 on net net17811``, on the
       jogs that it had made to reach macro pins
   * - 2 (commit b0e843a)
     - touched nets and every net of a macro pin (1,913), and again, after each DRT-1010 stop,
       the nets that it named
     - two more stops, on ``scan_out[1]``, then ``rpt_data[29]`` and ``rpt_data[45]``, jogs to
       block pins; the third start in the same session reached ``Completing 70% with 443504
       violations`` in its first pass
   * - 3 (commit 706c1c2)
     - touched nets and every net of a macro pin or a block pin (2,123), one start
     - ``Completing 10% with 569277 violations`` in the first pass, stopped by hand

A detailed route of trial-1 from empty wires had 11,280 violations at the end of its first pass.
The third try shows that the router, started in a new session on a routed layout, routes every
net again from its guide and treats the kept wires of the other nets as obstacles. Every net of
trial-1 had its guide (82,991 of 83,001 nets, the ten others unrouted). The stage therefore
takes every signal wire off, as before, and the time saved is only that of the global route.

Not tried: keeping the router in the session that routed the block, which would need the
repair inside ``flow/route.tcl``; and other releases of the router.
