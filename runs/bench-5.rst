==================================================
bench-5: an ABORT or an error at the end of a pass
==================================================

Release 1.1 has three faults where an ABORT or an error meets the last cycles of a search or an
NSSS job. Release 1.2 adds one bench test for each, as eco/end/bench.patch on top of release
1.1's patches. The RTL change is eco/end/rtl.patch. ``make r12-sources`` applies all four
patches to a copy in build/r12/src.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Case
     - Expected
   * - ``abort_lanes`` (ctrl_reset)
     - ABORT 4, 18, 34, 50, 64, 66, 96 and 130 cycles after START + 176 W, then 96 bank window
       reads; ABORT at 34 followed by NSSS_START with both candidates in the ring; ABORT at 132
       and 140, once the peak search is under way; ABORT 22,176 to 22,184 cycles after
       NSSS_START in steps of two, about candidate 0's last ring read at 22,190
     - no word of the stopped search, LAST_DETECT clear, no DETECTION; after NSSS_START only
       the job's two words and NSSS_DONE; at 132 and 140 the search's five words, LAST_DETECT
       and DETECTION; no word for the ABORTs up to 22,180, which acts in that read's cycle, and
       candidate 0's word alone for the later ones
   * - ``error_last_read`` (sample_reset)
     - a sample reset seen one cycle before, in and after the last ring read of candidate 1 and
       of candidate 0, and an overrun of c0 swept the same way
     - no word after an ERROR word; each placement gives both outcomes across the sweep, so the
       critical cycle is hit
   * - ``abort_error`` (overrun)
     - an ABORT meeting an ERROR word that enters the FIFO: sample reset during a pass, overrun
       during a job, ``rpt_ready`` rising with an ERROR word waiting; also with START
     - the ERROR word with its ERROR event (and SEARCH_DONE for a search) and ``irq``, or
       neither

On release 1.1's RTL the three runs fail (Verilator 5.046, ``signoff run --only design,bench``)::

   [ 746.904 us] BENCH FAIL ABORT 4 cycles after START + 176 W, then bank window reads: word 0 is of the stopped search: 10014000c4000007 LANE lane 0 above 0 peak_t 20 peak 196 total[31:8] 7
   [1891.610 us] BENCH FAIL ABORT 34 cycles after START + 176 W, then NSSS_START: word 4 is of the stopped search: 240250219000081d DETECT lane 2 peak_t 37 base 537 frames-1 0 peak 2077
   BENCH FAIL 49 checks failed in test ctrl_reset+abort_lanes
   [4030.375 us] BENCH FAIL sample reset seen 44544 cycles after NSSS_START, candidate 1: word 2 follows the ERROR word: 3a6a09c400000025 NSSS candidate 1 hypothesis 618 start 2500 score 37
   [5455.371 us] BENCH FAIL overrun seen 22186 cycles after NSSS_START, candidate 0: word 1 follows the ERROR word: 30fb006800000024 NSSS candidate 0 hypothesis 251 start 104 score 36
   BENCH FAIL 4 checks failed in test sample_reset+nsss_sample_reset+error_last_read
   [2053.165 us] BENCH FAIL IRQ_STATUS 0, expected 9
   BENCH FAIL 4 checks failed in test overrun+nsss_late+abort_error

Every other test passed. The later form of ``abort_lanes`` adds the ABORTs at 66 to 140
cycles and about candidate 0's last ring read. Run alone (``+test=abort_lanes``) on release 1.1's
RTL, in a Verilator 5.046 build of the RTL with the kit's memory model and a latch model of the
clock gate, it fails 67 checks, among them::

   [ 861.413 us] BENCH FAIL ABORT 66 cycles after START + 176 W, then bank window reads: no word while the lane clocks are stopped
   [2445.702 us] BENCH FAIL ABORT 22180 cycles after NSSS_START: word 0 is unexpected: 3000f32c00000000 NSSS candidate 0 hypothesis 0 start 62252 score 0
   BENCH FAIL 67 checks failed in test abort_lanes

On release 1.1 the ABORTs at 66 to 130 let the stopped search's words out while the lanes still
run, and the ABORT in candidate 0's last ring read lets its final flag complete the candidate. With eco/end/rtl.patch the bench passes 17 of 17 (run fn-r12a,
``signoff run signoff/acq_r12.toml --only design,bench``, 48 s beside a layout run). On a quiet
moment the new tests add about 2.5 to 3 s of simulator time to about 20 s.

The mend, and why it is the smallest:

* The peak unit returns from WAIT to IDLE on an ABORT while a lane result is missing, and also
  when the ABORT meets its start. Nothing else of the peak unit changes.
* The final flag leaves the tag pipeline only when the sequencer is not in IDLE or ERROR_POST
  one cycle after the last read. A stream ends in those states only when an ABORT or a fault
  halts it. Masking the flag with the fault itself in the first stage copied the fault's cone
  into the patch (530 cells against 87), whereas the sequencer's state is already decoded in the layout.
* The ABORT raises the ERROR word's events when the FIFO takes the word in the same cycle.

With the mend, sign-off's coverage reads 98.909% of lines and 98.381% of branches, and 26 of 30
and 16 of 20 mutants are caught, with the same eight survivors as release 1.1 (none in changed
code), in run fn-r12b (``signoff run signoff/acq_r12.toml --only design,bench,coverage,mutants``
on the later form of the bench; its bench runs took 46 s beside a layout run at eight threads).

Where the tests place an ABORT: an ABORT reaches the core only every other core cycle, since it
comes on a control edge. The peak search's boundary is therefore bracketed by ABORTs that act
two cycles before the cycle after the lane results (130) and in it (132), and candidate 0's by
ABORTs that act in its last ring read (22,180) and two cycles after it (22,182). The offsets
rest on the bench's measured command latency (ten core cycles from the control edge) and read
positions, and the two outcomes on each side check them: a shift of the latency by two cycles
turns one of the bracketing ABORTs into a failure.
