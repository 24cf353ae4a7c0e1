======================================
route-1: first route of the clock tree
======================================

The first run of the routing, finishing, GDS and view stages took the clock-tree database
of run cts-1 (slow setup -0.897 ns), because cts-5 did not exist yet. It was run stage by
stage with the settings of flow/flow.mk in a build folder of its own, not through make.

The layout came out clean. Global routing had no overflow on any layer, and detailed routing
ended with no marker after two antenna rounds::

   Metal2          338974        138632           40.90%             0 /  0 /  0
   Metal3          620186        238410           38.44%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   flow: detailed route took 51.6 min

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - 1.4 min, no overflow (Metal2 41%, Metal3 38%, Metal4 11%, Metal5 15% of resources)
   * - antenna repair at global route
     - 111 diodes
   * - detailed route
     - 51.6 min at four threads, 20,297 markers after the first pass, none at the end
   * - antenna rounds after detailed route
     - 42 and then 2 diodes, no violation left (155 diodes in all)
   * - wire length
     - 4,646,507 um, 565,375 vias
   * - finish
     - 186,841 fill cells, no free site, supplies connected
   * - GDS
     - 224 labels on 224 pin shapes, instances equal to the DEF's

Timing after extraction did not close. The slow corner inherited the tree's miss and added
the routed wire, and hold, repaired against placement estimates, failed on the paths from the
control registers to their core copies:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - slow
     - -1.306 / -61.3
     - -0.439 / -52.6
   * - fast
     - +3.571 / 0
     - -0.223 / -32.6

The worst setup path ends at the score store's inputs (score_win_data[34]), and the worst hold
paths start at register_frame_advance, register_nsss_base and register_nsss_fword. The route
stage has no timing repair, so a scripted repair stage on the routed database follows it. The
route of the cts-5 tree (route-2) is the one that counts.
