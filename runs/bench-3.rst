=====================================
bench-3: the eight surviving mutants
=====================================

Run bench-2 left eight mutants that no bench run catches. Seven of them change no output under
any input, which is shown below for each, so no test can catch them. The eighth (93) changes a
report word only after a START that follows an ABORT meets a held peak search, and there the
design itself leaves the new search without its words at the right time. It stays uncaught,
and the fault it showed is described below. The bench and design.json are unchanged. The one
new file is model/score_bound.py, which proves the bound that mutant 25 needs. The last
section adds the bench test ``abort_held`` and the RTL fix that closes the fault.

Mutant numbers are those of mutants/mutants.csv. The draw is fixed, so they hold for every run
of this bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 0
     - acq_nsss.sv:476, ``partial_valid`` never reset
     - changes no output
   * - 8
     - acq_power.sv:70, lane 2 ``power[10]`` output inverted
     - changes no output
   * - 18
     - acq_sram.sv:22, ``A_REN`` of lane 1 bank 1 stuck at 1
     - changes no output
   * - 25
     - acq_nsss.sv:532, ``scaled[28]`` left out of the saturation test
     - changes no output (bound computed by model/score_bound.py)
   * - 92
     - acq_core_control.sv:435, ``nsss_clock_enable`` stuck at 1
     - changes no output
   * - 93
     - acq_peak.sv:130, ``start`` inverted where IDLE clears ``detected``
     - not caught, see section Mutant 93 and a START after ABORT
   * - 102
     - acq_lane.sv:89, lane 0 ``input_sample`` never reset
     - changes no output
   * - 105
     - acq_broadcast.sv:29, lane 2 ``final_sample`` inverted
     - changes no output

Why seven mutants change no output
==================================

Mutant 0
--------

``partial_valid`` is read by ``power_done``, together with ``partial_last``, and by
``nsss_idle``. Outside test mode a core reset asserts just after a core edge, through the
synchronizer, and lasts at least one cycle. Until the next edge the mutant may still hold
``partial_valid`` at 1. ``partial_last`` is already 0, so ``power_done`` stays 0. The sequencer
reads ``nsss_idle`` only in state JOB_DRAIN, and it is held in IDLE. The remaining effect is
that ``busy`` can open the unit's clock gate for that next edge, where ``partial_valid`` loads
``magnitude_valid``, which is 0 in reset. From then on every register with a reset agrees with
the design.

The extra edge loads only registers without a reset: the element pipeline from ``in_re`` to
``element_re``, ``partial``, ``power`` and ``read_word``. The score store sees the edge with
``A_MEN`` low and keeps its output. Each of these registers is loaded at every gated edge and
read only under a flag that the reset cleared. The group sums take an element only with
``tag[7].valid``. ``score`` takes ``power`` only with ``power_done``, after ``partial_first``
has restarted the sum within the same hypothesis. ``read_word`` is used only in the acknowledge
cycle of a window read and by the compare of candidate 1, and both take it in the edge after it
captured their own read. In test mode every gate is open and the same reset forces the
sequencer to IDLE, so a pulse shorter than a cycle is covered as well.

Mutant 8
--------

Bit 10 of the power register is inverted at its output, and so also in its hold path
(``power`` keeps its value while ``finished`` is low). After a load the bit reads wrong, then
right, and alternates at every gated edge of the lane. ``power`` is read only by the sum
update, in the edge where ``read_captured`` is set. That is exactly the fourth gated edge after
the load, because ``power_valid`` is set in the load edge and ``read_issued``,
``read_sampled`` and ``read_captured`` follow it one edge each on the same clock. After three
alternations the bit reads right. Loads are at least 87 edges apart, and a reset clears
``read_captured``, so no read sees the bit after another count of edges.

Mutant 18
---------

With ``A_REN`` high in a write cycle the macro shows the written word on ``A_DOUT``
(write-through). Reads, and cycles with ``A_MEN`` low, are unchanged. ``bank1_capture`` takes
``A_DOUT`` at every edge and is read in two places: by the sum update in the edge where
``read_captured`` is set, and through ``win_data`` in the acknowledge cycle of a bank 1 window
read. Each of them uses the capture taken in the edge after its own read, which holds the word
that read returned whatever ``A_REN`` does in writes. In the first frame an update issues no
read, but it then writes the new power alone and does not use the capture. A written word can
reach ``bank1_capture`` in the mutant, but no reader takes that capture.

Mutant 25
---------

The saturation test ORs bits 36 to 16 of the scaled power, and the mutant drops bit 28. Run
``python3 model/score_bound.py`` to bound the accumulator A of every hypothesis for any sample
stream, NCO word and root. It bounds the l2 norm of each window through the mixer and the
transform, where each stage halves the squared norm and each rounding adds at most 0.5 to each
of the 32 real parts. The 12 bins of each symbol are then bounded against the correction and
chirp gains by Cauchy-Schwarz, and the two roundings of each element are added::

   mixer: |x| <= 404.8, window norm <= 1619.1
   span 1   norm <= 414.2
   largest gain 0.9697, element |z| <= 403.0
   accumulator |A| <= 15038.9 (root 58), power < 226168038
   case nsss_saturate: largest |A| 8168.1
   PASS  power stays below 2^28 for every input, so bit 28 of the scaled power is 0

The power is below 2^28, so bit 28 of the power, and of every shifted power, is always 0. The
script also confirms that no element or group sum can leave its register. With ``--bit 27`` it
ends with ``FAIL  power can reach 2^27`` and exit code 1.

Mutant 92
---------

The enable drives only the NSSS correlator's clock gate, so with it stuck on, the correlator and
its score store see every core edge. In the design the gate closes only when the enable is low,
no job bin or window request is present and ``busy`` is low. Every valid, last, scoring, store,
window and report flag of the unit is then 0, because ``busy`` covers them all. An edge in that
state leaves these flags at 0, keeps the group and snapshot gates closed, and loads no register
whose load needs a root end, a scoring step, a score, a store write or a pending report. It
does change ``step`` and the registers that follow it (``partial_first``, ``partial_last``,
``partial_digit`` and the hypothesis pipeline), the tag fields other than valid and last,
``mem_address``, which takes ``win_addr``, and the data registers. ``step`` and what follows
it matter only while scoring, and scoring starts only with ``snapshot_take``, which sets
``step`` to 0. ``mem_address`` matters only with ``mem_enable``, and every access loads both in
the same edge. The data registers are read only under the valid flags, as for mutant 0. The
extra edges cost power only.

Mutant 102
----------

Lane 0 keeps a streamed sample in ``input_sample`` through a core reset. After the reset, the
lane's first gated edge (a START or a window read of its banks) passes that sample to the
mixer, and also to the window tags when its position is 0. The valid and first flags move
through the mixer, the four transform stages, the twiddle registers and the bin register as
fixed delays, and the delay lines and position counts run at every edge and restart on the
first sample of a window. The stale sample therefore leaves the transform as exactly one valid
bin, ahead of every streamed sample, and a streamed window of 16 consecutive samples is
combined only with itself.

When that bin is flagged first it toggles ``read_slot``, as its window start toggled
``write_slot``, so the tag slots stay paired. The bin cannot end an offset or a root, because
``bin_last`` needs position 15 of symbol 10. A flagged bin is at position 0, and an unflagged
one follows the reset value 0 of ``bin_symbol``. Its product is overwritten when the first
streamed window (symbol 0, bin 0) restarts the coherent sum. A job bin that reaches the NSSS
correlator is overwritten by the first element of its group in the next root, before that root
ends. A trial bench, not kept, pulsed the core reset in mid-pass at each of the 16 positions of
a window and ran a search after each. It gave the same words with and without the mutant.

Mutant 105
----------

Bit 0 of lane 2's broadcast copy is ``final_sample``. With it inverted, lane 2 marks every
offset as the last one and raises ``result_valid`` after each offset of a last frame.
``result_valid`` goes to the peak search and to the trigger of its clock gate. The peak search
reads it only in IDLE at an edge with ``start`` set, and in WAIT, which it leaves once all four
lanes have been seen. During a search every lane runs at every edge, and the lanes are the same
pipeline, so the four true final pulses come in one edge. The extra pulses of lane 2 belong to
earlier offsets. A lane's result comes a fixed 128 cycles after the sequencer streams the last
sample of its offset, fewer than the 176 cycles of an offset, so the pulse of the second-to-last
offset arrives 49 cycles before the peak search's start, while it is idle with no start pending
(trace of the short case, trial bench). The early pulses can also set the running flag of the
peak clock, which only adds edges in IDLE, where nothing changes without ``start`` (``done``
and ``detect_valid`` are already 0).

Mutant 93 and a START after ABORT
=================================

Mutant 93 clears ``detected`` at every idle edge without ``start`` and keeps it at an idle edge
with ``start``. An idle edge always follows the end of a peak search, because ``done`` keeps the
gate open, and that edge has ``start`` set only when the next peak start comes in the cycle
right after ``done``. Without ABORT that cannot happen, since the sequencer waits for the peak
search before its next pass. With ABORT it can. A trial bench, not kept, held a DETECT word on
the full FIFO (``rpt_ready`` low, nine words waiting), aborted, started a search with the
carrier words of lanes 0 and 2 swapped and then freed one FIFO place. The swap moves the new
detection from lane 2 to lane 0. It tried release times from 11,250 to 11,328 core cycles
after the START:

.. list-table::
   :header-rows: 1

   * - Release after START
     - Held search ends
     - New search
   * - 11,260 cycles or less
     - before the new pass ends
     - its five words follow at once
   * - 11,261 cycles
     - in the cycle before the new peak start
     - ends with the held search, and its words wait until a later START runs the lanes
   * - 11,262 cycles or more
     - at or after the new peak start
     - ends with the held search and never reports

At 11,261 cycles the sequencer takes the held search's ``done`` as the end of the new pass and
returns to idle. The lanes stop 63 cycles later, before their last results reach the waiting
peak search. Only this case shows the mutant, in the words that a later START brings out::

   design     200250219000081d DETECT lane 0 peak_t 37 base 537 frames-1 0 peak 2077
   mutant 93  240250219000081d DETECT lane 2 peak_t 37 base 537 frames-1 0 peak 2077

In the last two rows a search that START accepted with OKAY gets no words of its own, or gets
them only with the next search. The ABORT row of *Acq interface*, section Where requests meet,
lets only the words of the stopped search follow an ABORT, and nothing there lets a later search
lose its own. A test that expects the new search's words at once fails on the frozen RTL, and a
test that accepts them late would accept the fault, so the mutant is left uncaught. Closing the
case needs an RTL change, for example holding a new pass until the peak search is idle, and
under the freeze such a change needs its own failing test.

Figures
=======

Both runs are ``signoff run signoff/acq.toml --only design,bench,coverage,mutants -j 4``. The
bench is the same in both, so the counts agree. Bench time is the sum of the runs' wall-clock
times on a shared machine, and the difference between the two runs is load, not bench.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines
     - Branches
     - Bench time
   * - fn0 (d642313)
     - 26 of 30
     - 16 of 20
     - 98.9%
     - 98.2%
     - 16.7 s
   * - fn1 (4dd3dfe)
     - 26 of 30
     - 16 of 20
     - 98.9%
     - 98.2%
     - 21.5 s

Not checked
===========

The arguments for mutants 0, 8, 18, 92, 102 and 105 are reasoned from the RTL by hand. The
sign-off's own prover did not decide them within its time, and no other tool has checked them.
The bound for mutant 25 is computed, but the script follows the RTL's arithmetic as written in
the reference model and does not read the RTL. The trial benches for mutants 93 and 102 are
not part of the project. The account of the 11,261-cycle case rests on a trace of internal
signals from one of them.

Bench test abort_held and the fix
=================================

The test ``abort_held`` runs after ``fifo_full`` in the same bench run
(``+test=fifo_full+abort_held``). For each release time it resets the block and runs the short
case twice with ``rpt_ready`` low, so that nine words wait and the second search's DETECT word
is held in the peak unit. It then swaps the carrier words of lanes 0 and 2, sends ABORT and
START, frees one FIFO place a set number of core cycles after the START and opens the port
once the new search has had time to end. It expects the five words of each of the first two
searches and then the new search's five, with the detection on lane 0. The release times are
11,260, 11,261, 11,262, 11,328, 11,500 and 16,000 cycles. A sweep from 11,250 to 11,275 cycles
on the frozen RTL, with a copy of the bench that took the time as a plusarg (not kept), found
the trial's boundary: 11,260 cycles passes and 11,261 loses the new words.

On the frozen RTL the run fails at every release from 11,261 cycles on, each time with the
first two searches' ten words and nothing of the new search::

   [  1772.267 us] one FIFO place freed 11260 core cycles after the new START
   [  2363.795 us] one FIFO place freed 11261 core cycles after the new START
   [  2531.314 us] BENCH FAIL release at 11261: 10 words of three searches, expected 15
   [  2548.706 us] BENCH FAIL 10 report words seen, expected 15
   ...
   [  5078.781 us] BENCH FAIL release at 16000: 10 words of three searches, expected 15
   BENCH FAIL 10 checks failed in test fifo_full+abort_held

The fix is in the sequencer. A START that finds the peak unit busy (new output ``idle`` of
``acq_peak``) now goes from IDLE to a new state PASS_HOLD, and the first pass is prepared only
once the peak unit is idle. A START that finds it idle goes straight to PASS_START as before.
The stopped search's ``done`` then always comes while the new search waits, and the new peak
start always finds the peak unit idle. Finding R15 of the design review records the fault,
and the specification (section Errors and abort) and *Acq interface* (section Where requests
meet) state the wait. The reference model has no ABORT and is unchanged.

Mutant 93 still survives. After the fix it changes no output, because a peak start now comes
at least one pass after the peak unit became idle. The idle edge that ``done`` opens clears
``detected`` in the mutant, as the start edge does in the design, so both enter every search
with ``detected`` at 0. This is reasoned from the RTL; the sign-off prover did not decide it.

Runs are named by their output folder. Run frozen is ``--only design,bench`` with the new test
on the RTL of 3fcd1c8, and run fn is ``--only design,bench,coverage,mutants``, both with
``-j 4``. Bench time is the sum of the runs' wall-clock times on a shared machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Test ``abort_held``
     - Bench
     - All modules
     - Control logic
     - Lines
     - Branches
     - Bench time
   * - frozen (f7600ee)
     - 1 of 6 releases pass
     - 16 of 17
     - not run
     - not run
     - not run
     - not run
     - 22.8 s
   * - fn (2393610)
     - 6 of 6 releases pass
     - 17 of 17
     - 26 of 30
     - 16 of 20
     - 98.9%
     - 98.2%
     - 17.8 s

Coverage rose slightly (lines 98.899%, branches 98.175%, against 98.897% and 98.158% in fn1),
and the list of code not reached is the same.

Two further effects of a START after ABORT were seen with the same copy of the bench and are
not fixed. A stopped search's words that are still to be written take FRAMES, WINDOW_LENGTH and
THRESHOLD from the new START, because the peak unit reads the latched configuration directly.
Only FRAMES was tried: with FRAMES set to 1 before the new START, the held DETECT word read
frames-1 1 instead of 0.
Its base stays right, because the hold keeps the new pass start from being loaded. STATUS
LAST_DETECT is set again by the stopped search's DETECT word after the new START has cleared
it, so after a new search without a detection (window start 0 of the short case) STATUS read
0x00010100.

Not checked after the fix: gate-level simulation, synthesis, timing and the layout, which were
not rebuilt. A START or NSSS_START after an ABORT that leaves NSSS scoring under way is not
tested.
