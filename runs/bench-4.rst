=============================================
bench-4: a START or NSSS_START after an ABORT
=============================================

Release 1.0 lists two faults of a START after an ABORT that leaves a DETECT word held on a full
report FIFO (runs/bench-3.rst), and a START or NSSS_START after an ABORT during NSSS scoring was
never tried. Release 1.1 adds five bench tests for these cases and changes what ``abort_held``
expects. The 1.0 RTL and bench stay in rtl/ and tb/. The tests are the patch
eco/abort/bench.patch, which ``make r11-sources`` applies to a copy in build/r11/src, and their
two new cases (``abort_config``, ``abort_nsss``) come from model/gen_cases.py. The other 13 cases
regenerate byte for byte.

The tests
=========

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Expected
   * - ``abort_config``
     - nine words wait with ``rpt_ready`` low and the second search's DETECT word is held in the
       peak unit; ABORT; FRAMES 2, THRESHOLD 0x60 and WINDOW_LENGTH 80 written; START
     - the nine waiting words, then the new search's five words for its own configuration, and
       no word of the stopped search after them
   * - ``abort_status``
     - the same hold, then START of a search that detects nothing; one FIFO place freed 0, 8, 9,
       10, 11 and 40 core cycles after the START's write begins (the core takes the START 9
       cycles in)
     - STATUS LAST_DETECT clear after the new search, and no DETECTION raised after the START
   * - ``abort_late_pass``
     - ABORT 21 cycles after the last pass has streamed its final sample, before the lane
       results are out; START of a search with the carrier words of lanes 0 and 2 swapped
     - the new search's five words alone
   * - ``abort_nsss_start``
     - ABORT 170 and 100 cycles before the last root of candidate 1 ends (the root still in
       lane 0, and the root being scored); NSSS_START of a job with another base, NCO word and
       NSSS_SHIFT
     - the new job's words as the model gives them; the stopped job's candidate 1 word either
       as the model gives it for its own job or dropped
   * - ``abort_nsss_search``
     - the same ABORT, then START of a search
     - the new search's words; the stopped word as above

``abort_held`` now expects the nine waiting words and then the new search's five (14 words). The
second search's DETECT word, held in the peak unit at the START, is dropped by the fix, where
release 1.0 delivered it. An ABORT with nothing started after it still lets the stopped job's
candidate 1 word follow, unchanged, which ``abort_nsss_start`` checks first.

The bench is run as sign-off runs it. All 12 runs took 31 s together with the new tests (27.6 s
one at a time), against 21 s before, under sign-off's 40 s.

On the 1.0 RTL
==============

Run bench-r10 is ``signoff run signoff/acq_r11.toml --only design,bench`` with only the bench
patch applied, that is the tests on the 1.0 RTL. Four of the twelve runs fail::

   BENCH FAIL after the START with the new configuration: word 9 is 24025021901007c2 DETECT
     lane 2 peak_t 37 base 537 frames-1 1 peak 1986, expected 11047001cc000013 LANE lane 0 ...
   BENCH FAIL release at 11260: word 9 is 240250219000081d DETECT lane 2 peak_t 37 base 537
     frames-1 0 peak 2077, expected 110250081d000015 LANE lane 0 ...
   BENCH FAIL release at 9: STATUS 00010100, LAST_DETECT clear after a search without detection
   BENCH FAIL release at 40: IRQ_STATUS 3 since the START, expected SEARCH_DONE alone
   BENCH FAIL after the late ABORT: word 0 is 10014000c4000007 LANE lane 0 above 0 peak_t 20
     peak 196 total[31:8] 7, expected 110250081d000015 LANE lane 0 above 1 ...
   BENCH FAIL NSSS_START after an ABORT 170 cycles ahead: stopped candidate 1 word is
     3fd50579000005c5 NSSS candidate 1 hypothesis 2005 start 1401 score 1477, expected
     3f420e39000000ae NSSS candidate 1 hypothesis 1858 start 3641 score 174
   BENCH FAIL NSSS_START after an ABORT 100 cycles ahead: stopped candidate 1 word is
     3fdb057900000206 NSSS candidate 1 hypothesis 2011 start 1401 score 518, expected ...
   BENCH FAIL START after an ABORT 170 cycles ahead: stopped candidate 1 word is
     3fd50190000005c5 NSSS candidate 1 hypothesis 2005 start 400 score 1477, expected ...

The first line is the fault of the stopped search's words taking the new FRAMES (frames-1 reads
1, and the held word's peak is measured against the new threshold). The STATUS lines are the
fault of LAST_DETECT set again after the START cleared it, from a release in the START's own
cycle on. ``abort_late_pass`` shows a third form of the first fault: the START runs the lane
clocks again, the stopped pass's results come out, and the stopped search's five words come
first, measured under the new configuration, before the new search's. On 1.0 nothing hangs.

The NSSS lines are a fault that release 1.0 did not list. The stopped job's candidate 1 word
still follows the ABORT, but with the start field of the new job (1401) or search (400), since
the word takes the sequencer's current start, and its last root scaled by the newly latched
NSSS_SHIFT (8 for 12), which then wins with the wrong hypothesis and score. The new job's and
search's own words and the score store after them are right.

The fix
=======

The fix is eco/abort/rtl.patch. Of the behaviours that a driver can rely on, dropping what the
stopped work has not yet written needs the fewest gates. It changes the next state of seven
registers and adds one, and it also ends a peak search that waits for lane results that the
stopped pass never delivers. Keeping each stopped word's own configuration would need copies of
FRAMES, WINDOW_LENGTH, THRESHOLD, NSSS_SHIFT and the job's start in the peak and NSSS units, 50
registers, and the logic behind them would change too.

- The peak unit gets a ``flush`` input, the core control's ``start_command`` register, one
  cycle after the START is accepted. It returns the unit to idle, drops the report valid and
  the detection and gives ``done``, which closes the unit's clock gate. LAST_DETECT is now
  cleared by ``start_command`` as well, so a DETECT word that the FIFO takes in the cycle
  between can no longer set it again. The sequencer's hold state is kept and now lasts one
  cycle.
- The NSSS correlator gets ``flush`` from ``start_command`` or ``nsss_start_command``. It sets
  the new register ``discard`` and opens the unit's clock gate. A word waiting for the FIFO is
  dropped at once, and the next word is dropped unless a root that ends no candidate comes
  first. A stopped root that was still in the lanes ends before the new work's first root,
  because one root takes 176 cycles to stream and 140 to score.

Run fn-r11 is ``signoff run signoff/acq_r11.toml --only design,bench,coverage,mutants -j 4``
on the 1.1 RTL and bench. Bench time is the sum of the runs' wall-clock times, one after the
other, on a machine with a load of 10.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Lines
     - Branches
     - Bench time
   * - fn1 (4dd3dfe, release 1.0)
     - 17 of 17
     - 26 of 30
     - 16 of 20
     - 98.9%
     - 98.2%
     - 21.5 s
   * - bench-r10 (tests on the 1.0 RTL)
     - 13 of 17 (four runs fail)
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - fn-r11 (release 1.1)
     - 17 of 17
     - 26 of 30
     - 16 of 20
     - 98.906%
     - 98.188%
     - 36.0 s

The survivors are the eight of release 1.0 (0, 8, 18, 25, 92, 93, 102 and 105), with the same
changes. The branch figure leaves out the wait branch of the sequencer's hold state, which the
flush makes unreachable, through a ``[[coverage.exclude]]`` with that reason; counted in, it is
98.014% (run fn-t11, the same RTL and bench with no exclusion, not kept). In ``abort_status`` the release at 10 cycles lands on
the flush's own edge: the held DETECT word then enters the FIFO and is delivered without its
DETECTION event, as the specification states. Mutant 93 still survives, and the argument of
bench-3 that it changes no output still holds, since the flush also leaves ``done`` for one idle
edge at which the mutant clears ``detected``.

Not run
=======

The NSSS word waiting on a full FIFO at the START or NSSS_START is not tested; the tests cover
scoring under way and a root still in the lanes. ``abort_late_pass`` uses a new search over the
same window only, so a stopped pass's late lane results that write into a bank beyond the new
window are not checked. An NSSS_START after an ABORT that leaves a peak search running, whose
words then follow with their own configuration, is reasoned from the RTL and not tested.
Gate-level simulation of the 1.1 netlists runs only in sign-off of the 1.1 layouts.
