===========================================
eco-1: ECO trial on the first routed base
===========================================

The ECO revision moves the report stream to the south gap between lane 1 bank 1 and lane 2
bank 1 and raises the report and AXI budgets to 50%. Its placement of every flop is frozen, so
the trial had to show, before the base closed, whether the report stage sat where both pin sets
close. It ran ``eco/acq_eco.tcl`` (the ECO SDC and pin file from ``make eco-sources``) on
trial-1, a build of commit 3234a60, whose placer had put the report stage at the east end.

Where the report stage sat
==========================

.. list-table::
   :header-rows: 1

   * - Cells (trial-1, placed)
     - x (um)
     - y (um)
   * - 64 output flops ``rpt_data``, ``rpt_valid``
     - 4,180 to 4,434
     - 242 to 484
   * - 504 FIFO entry flops
     - 3,990 to 4,399
     - 231 to 507
   * - east pins (report and AXI)
     - 4,740
     - 210 to 979
   * - south gap for the ECO's report pins
     - 2,762 to 2,962
     - 0

Timing with the ECO's SDC
=========================

A first pass timed the trial's globally routed layout (``5_1_grt.odb``) with placement
parasitics, before and after the ECO's edits: the 66 report pins moved to the south gap, each
port buffer moved beside its pin, and ``sg13g2_buf_8`` repeaters at most 600 um apart on the
wires between the buffers and the logic.

.. list-table::
   :header-rows: 1

   * - Worst path (slow corner, placement parasitics)
     - Base, pins east
     - After the edits
   * - ``rpt_ready`` to the ``rpt_data`` load enables
     - -0.410 ns
     - -1.720 ns
   * - report outputs (``rpt_valid``)
     - not reported
     - +1.869 ns
   * - AXI inputs (``axi_rready``) and outputs (``axi_rdata[18]``)
     - not reported
     - +4.042 ns, +6.540 ns

The ready path already missed 50% at the east pins: ``rpt_ready`` reaches the load enables of 64
flops through ``sg13g2_nand2_1``, ``sg13g2_inv_1`` and a tree of small buffers (3.6 ns), and those
flops are clocked 0.67 ns before the mean arrival. With the pins in the south gap, 1.7 mm of
repeated wire (1.1 ns) came on top. Sizing alone would have had to win back about 1.8 ns on a
path of frozen flops, within 600 cells.

The edits touched 132 cells (66 repeaters added, 66 port buffers moved) and 197 nets. On the
routed layout (``5_2_route.odb``) the same edits gave 67 cells added (a tie cell of its own for
the constant ``rpt_data[63]``) and 65 moved, 198 nets. The incremental route after them did not
complete (see repair-2.rst). With every signal net routed again (commit fca2cba, four threads,
55 minutes) the first round timed at -1.128 ns worst and -45.9 ns total at the slow corner:
trial-1's own unrepaired path from ``u_ring.read_bank`` to ``acknowledge_data[5]``, and the
ready paths at -0.856 ns. The second round, which was to repair them, stopped on RSZ-3006 (see
signoff-3.rst).

Decision
========

The base now holds the 64 report output flops above the south gap during global placement
(commit 4f0a770), and the FIFO follows them: on the placed database of the closing flow the
output flops sit at x = 2,727 to 2,979 um, y = 215 to 242 um, and the entry flops at x = 2,534
to 3,272 um, y = 227 to 401 um. From there the ECO's ready path is about 0.3 mm long, while the
base's, 1.9 mm to the east pins, has the 0.87 ns that 40% leaves over 50% and the base flow's
repair without any cell limit. The ECO on the closing base, run by ``make signoff`` in
signoff-3, is the second trial.
