=====================================================
release-3: the layouts and sign-off of release 1.2
=====================================================

release-3 built release 1.0, 1.1 and 1.2 of both revisions by make, target by target, on this
checkout with an empty build folder, at eight threads (the functional ECO stages at four, as
``R11_THREADS`` pins them), and ran release 1.2's sign-off on the result. It was not one
``make signoff``: three flow faults stopped it on the way and were mended between its stages (below). The machine has
15 cores; beside the flow it ran the bench experiments of runs/bench-5.rst and the function
sign-off fn-r12b.

Time by part
============

Clock times of the session, from the start of the base revision's synthesis at 14:59:

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Minutes
   * - base revision 1.0: synthesis to finish (routed repair 55.5 min)
     - 17:18
     - 139
   * - ECO revision 1.0: both rounds (``eco: done after 100.9 min``)
     - 18:59
     - 101
   * - base revision 1.1 again after the chain-order fix, then 1.2 (route 11.8 min) and GDS
     - 18:38
     -
   * - ECO revision 1.1 (12.9 min) and 1.2 (10.9 min), GDS
     - 19:45
     - 46
   * - views of the base and ECO revision's 1.2, each corner in a session of its own
     - 19:54
     - 17 and 9
   * - ``signoff run signoff/acq_r12.toml --record`` (-j 4, at a lower priority)
     - 20:15
     - 97

The remaining sign-off runs ran later on the same build folder and databases, with nothing
rebuilt, each at ``-j 7`` and a lower priority:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - ``signoff run signoff/acq_r12.toml --release``, beside the next
     - 71
   * - ``signoff run signoff/acq_eco_r12.toml --record``, beside the one before
     - 70
   * - ``signoff run signoff/acq_eco_r12.toml --release``, beside a CI run for its first 20 minutes
     - 61

Faults met and mended
=====================

* ``flow/patch_database.py`` wrote the chain order only when the patch added a register. Release
  1.2 adds none, so the patch stage stopped on the missing ``reports/scan_chains.txt``. It now
  writes the database's order whenever it is given one. The base revision's 1.1 stages were
  built again with it, with the same figures.
* ``flow/nets_over_cells.py`` took the first ``MACRO`` word of the cell LEF, which stands among
  its property definitions, as a cell, so the first real cell, ``sg13g2_a21o_1``, had no size,
  and release 1.2's route stage stopped on it. It now reads only ``MACRO`` statements at the
  start of a line. Release 1.1's patch has no cell of that kind, so the script gives release 1.1
  the same nets as before; the base revision's 1.1 route stage of this run ran with the old
  script, and the ECO revision's with the new.
* ``flow/clock_balance.tcl`` extracted the layout but never read the parasitics back, so its
  first figures on the base revision's 1.0 (2.951 and 3.153 ns at the slow corner) were without
  wires. With the SPEF read back it gave 4.106 and 3.992 ns there, against sign-off's 4.06 and
  3.96 ns of release-2.
* The planted fault ``r12_rerouted`` ran the own cell count with release 1.1's bound of 120,
  which the 133 touched cells of release 1.2 exceed, so the command failed without the fault and
  the ``--record`` run's faults check failed. Both 1.2 configurations now run it at 140.

Release 1.2's patch
===================

The same in both revisions::

   patch_database: swept 37 cells: 1 sg13g2_a21o_1, 1 sg13g2_a21oi_1, 1 sg13g2_a221oi_1, 2 sg13g2_a22oi_1, 7 sg13g2_inv_1, 7 sg13g2_nand2_1, 1 sg13g2_nand3_1, 5 sg13g2_nor2_1, 4 sg13g2_nor3_1, 8 sg13g2_o21ai_1
   patch_database: cells added 96, removed 37, resized 0, moved 0
   patch_database: 156 nets with changed pins (60 of them unwired), 37 nets removed

The 96 added cells are the corrected cones' 87 cells, 6 ``sg13g2_buf_8`` on nets of 202 to
318 um and 3 buffers that keep ``start_command``, ``u_peak.lane[1]`` and ``u_peak.state[1]``
within 8 loads. 34 of the swept gates are release 1.1's patch cells.

Base revision::

   r12: 85 nets over new or moved cells routed again
   r12: 241 nets routed in 1 tries, 0 new diodes, 0 antenna nets, 0 router markers, 0 unrouted nets
   r12: final slow setup worst 0.011 ns total 0.000 ns
   r12: final fast hold worst 0.055 ns total 0.000 ns
   r12: changed and rerouted nets slow setup worst 0.113 ns

ECO revision::

   r12: 81 nets over new or moved cells routed again
   r12: 237 nets routed in 1 tries, 0 new diodes, 0 antenna nets, 0 router markers, 0 unrouted nets
   r12: final slow setup worst 0.134 ns total 0.000 ns
   r12: final fast hold worst 0.059 ns total 0.000 ns
   r12: changed and rerouted nets slow setup worst 0.134 ns

Own checks
==========

* ``make r12-xcheck``: PASS, no control output unknown after reset.
* ``make r12-cells``: PASS in both revisions, 133 touched cells each (limit 140); 239 and 234
  rerouted nets, none outside the changed, touching or listed nets.
* ``make r12-scan-sim``: PASS in both revisions, 8 chains of 134 to 1,548 flops, 9,774 flops.
* ``make balance``: FAIL at the slow corner, the listed miss::

     balance: base slow core_clk 4.107 ns ctrl_clk 3.992 ns difference +0.116 ns limit 0.050 ns FAIL
     balance: base fast core_clk 1.782 ns ctrl_clk 1.739 ns difference +0.043 ns limit 0.050 ns PASS
     balance: eco slow core_clk 4.104 ns ctrl_clk 3.993 ns difference +0.111 ns limit 0.050 ns FAIL
     balance: eco fast core_clk 1.781 ns ctrl_clk 1.740 ns difference +0.041 ns limit 0.050 ns PASS

  With ``CTRL_BALANCE_LIMIT=0.2`` every line passes.
* Release 1.0's and 1.1's own checks on this run's databases: ``make check``, ``make clocks``,
  ``make xcheck``, ``make eco-budgets``, ``make eco-cells`` (129 touched, limit 600) and
  ``make r11-cells`` (106 and 107 touched, limit 120) PASS.

Sign-off
========

The first ``signoff run signoff/acq_r12.toml --record``, on commit 7e6ee8d's configuration,
passed every check but faults (1 of 2, above); rebuilt, levels and record were N/A. It wrote the
acq_r12 rows of runs/signoff.csv. After the fault bound was corrected (a1901d6), these runs
gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/acq_r12.toml --release``
     - c87b915
     - SIGNOFF PASS acq_r12: 32 passed; not applicable: rebuilt, levels
   * - ``signoff run signoff/acq_eco_r12.toml --record``
     - c87b915
     - SIGNOFF PASS acq_eco_r12: 31 passed; not applicable: rebuilt, levels, record
   * - ``signoff run signoff/acq_eco_r12.toml --release``
     - 06eb7bb (the ECO rows of runs/signoff.csv committed)
     - SIGNOFF PASS acq_eco_r12: 32 passed; not applicable: rebuilt, levels

Figures of the ``--release`` run of the base revision and the ``--record`` run of the ECO
revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision 1.2
     - ECO revision 1.2
   * - setup, hold (ns)
     - +0.018871, +0.054002
     - +0.13905, +0.051034
   * - touched cells; nets rerouted (sign-off's count)
     - 133 (96 added, 37 removed); 276
     - 133 (96 added, 37 removed); 271
   * - frozen, faults
     - 9 of 9, 2 of 2
     - 9 of 9, 2 of 2
   * - bench, gatesim
     - 17 of 17 (44 s), 24 of 24
     - 17 of 17 (43 s), 24 of 24
   * - coverage of lines, branches
     - 98.909%, 98.381%
     - 98.909%, 98.381%
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - DRC, LVS
     - 0 markers (main rules), PASS
     - 0 markers (main rules), PASS
   * - power, IR drop
     - 94.26 mW, 0.091% (1.09 mV)
     - 94.27 mW, 0.090% (1.08 mV)
   * - clock slew, port skew
     - 145.6 ps, 0.296 ns
     - 146.1 ps, 0.296 ns
   * - mean arrivals core_clk, ctrl_clk, slow corner (ns)
     - 4.064, 3.956
     - 4.060, 3.958
   * - mean arrivals core_clk, ctrl_clk, fast corner (ns)
     - 1.824, 1.772
     - 1.823, 1.773

Release 1.2 is not signed off, although both configurations gave SIGNOFF PASS and
``--release`` PASS here: the mean arrivals miss the specification's 0.05 ns (0.108 and
0.052 ns, 0.103 and 0.050 ns), so the own check ``make balance`` fails in both revisions and
``signoff/pending`` lists the miss, and this run was not one ``make signoff``. Chip integration
takes release 1.2 as the best routed database. Sign-off's bench notes that its runs took over
40 s.
