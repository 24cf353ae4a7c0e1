=================
Acq design review
=================

The plan of the correlator was reviewed in one round against the requirements and the plan
alone, before any design work. Each finding was shown with a concrete failing case, checked
against the kit's files or by working the case step by step, and the plan was fixed before the
RTL was written. The SRAM read path, the three broadcast hops, the one-cycle coherent
accumulator, the port budgets of both revisions, the report pins in the south gap, the ring
slack and the pass length were recomputed and found sound.

Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - NB-IoT subcarriers sit half a subcarrier off the FFT bins, and that phase restarts at
       every useful part. With a continuous NCO and one length-11 replica the 11 symbol terms
       at the true offset add to 0.34 instead of 11, about 30 dB down, and detection fails.
     - high
     - The mixer adds a fixed 7.5 kHz shift, and the replica becomes a 121-entry table that
       holds each symbol's phase and rounding ramp. The NSSS path gets the same correction.
     - ``model/word_lengths.py`` (fixed-point gain within 1 dB of ideal), bench ``short``
       (detection at a known offset and carrier on lane 2)
   * - R2
     - The NSSS is sent in subframe 9 of even frames only. Scoring only the subframe at +960
       samples scores noise in half of all searches and reports a wrong cell identity.
     - high
     - Two candidates at +960 and +3,360 samples are scored, the store keeps the larger score of
       each hypothesis and each candidate's best is reported.
     - bench ``nsss`` (NSSS in candidate 0 only, then in candidate 1 only)
   * - R3
     - A detection at offset 2,390 of a full window needs NSSS samples up to t0 + 3,589, but the
       ring holds only about t0 + 3,520 when the peak search ends. Every detection in the last
       78 offsets would score roots on stale samples.
     - high
     - An NSSS job starts only when its last sample is in the ring, and the overrun rule of a
       pass applies to it.
     - bench ``workload`` (detection in the last 78 offsets), bench ``overrun``
   * - R4
     - The broadcast reaches every lane, but only lane 0 was held off during an NSSS job. Lanes
       1 to 3 add 126 roots of extra terms into one sum and report a false peak.
     - high
     - A job flag travels with the broadcast tags, and no lane adds or tracks peaks while it is
       set.
     - bench ``nsss_between`` (job between two passes, sums equal to a search without it)
   * - R5
     - During a core reset alone, the control side still takes accesses that need the core. A
       window read waits for the whole reset and stalls every later access, and START gets OKAY
       and is lost.
     - high
     - The core reset state is synchronized into the control domain. Such accesses end with
       SLVERR at once, and one in progress ends with SLVERR.
     - bench ``core_reset`` (window read during the reset and in the first cycle after it)
   * - R6
     - A sample reset clears the capture toggle, which the core takes as a new word. Later
       samples shift in the ring and the peak splits without an error. A core reset alone can
       take a torn first word.
     - medium
     - The sample reset state is synchronized into the core, toggles are ignored during it and
       until resampled, and the search stops with ERROR code 2. After a core reset the edge
       detector waits for its synchronizer to refill.
     - bench ``sample_reset``, bench ``core_reset`` (core reset during capture)
   * - R7
     - A sample-clock error of 10 ppm moves the NPSS six offsets over 256 frames at a fixed
       2,400-sample frame, which spreads the accumulated peak.
     - medium
     - A signed frame advance d with 16 fractional bits sets every pass start.
     - ``model/word_lengths.py`` (with and without d), bench ``drift``
   * - R8
     - The macros need 0.9 to 1.05 ns of hold on address, data and mask inputs at the slow
       corner against about 0.33 ns of clock-to-Q. With equal clock arrival hundreds of pins
       miss hold by up to 0.75 ns, and delay cells would add over a thousand cells.
     - medium
     - The macro clock pins arrive early by at least 0.8 ns at the slow corner and 0.35 ns at
       the fast corner, and setup on A_MEN and A_WEN is rechecked.
     - run cts-5 (macro clock lead 1.32 to 1.48 ns at the slow corner and 0.46 to 0.72 ns at
       the fast corner, setup +0.029 ns and hold +0.068 ns slow, hold +0.048 ns fast after
       repair), ``make clocks``
   * - R9
     - Five lanes need 13 macros. Their 52% outline is about 4.63 mm wide, but a row of six
       macros needs about 5.0 mm, so the same scripts cannot place them.
     - medium
     - The claim was removed. Five lanes need their own arrangement, placed before they are
       chosen, and the floorplan script stops when a row is wider than the core.
     - floorplan script row check (seen to fail on a 4,100 um core against a 4,162.4 um row)
   * - R10
     - The cell split added to 33,300 instead of 31,000 and left out about 1,570 macro tie-off
       cells. The stated minimum core width of 4.15 mm was below five macros and four 60 um
       gaps (4.17 mm).
     - medium
     - The split was corrected to 31,000 with tie and hold cells, the outline set to about
       4.32 x 1.08 mm with a minimum width of 4.17 mm, and tie cells are shared.
     - first synthesis count (66,631 cells, which grew the outline to about 4.72 x 1.17 mm),
       ``make place check``

Findings R11 to R14 came from a later review of the plan for resets, NSSS jobs and the related
clocks. R15 was found after RTL freeze, while a mutant that the bench did not catch was traced
(run bench-3), and R16 and R17 by the bench tests of release 1.1 (run bench-4), which are fixed
by a functional ECO. Each bench run named below failed on the RTL of that time and passes after
the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A reset port that clears its domain at once puts untimed edges into the related domain.
       With a search running and a window read waiting, ``ctrl_rst_n`` falling just before a
       core edge clears the request inside the setup window of core flops that take it without
       synchronizers, and a core reset does the same to the acknowledge and status. A
       handshake can hang, a read can return a torn word as OKAY, or one bit can go metastable.
     - high
     - In functional mode assertion passes the two synchronizer flops as well as release, so
       every domain enters reset just after a clock edge. The control synchronizer runs on
       ``core_clk``. Test mode still drives the resets from the ports.
     - bench ``reset_edges`` (control and core resets 0.3 ns before an edge during window
       reads, and no output may change away from a core edge in any run)
   * - R12
     - The ring index does not count the samples lost during a sample reset. NSSS_START with the
       base of a detection made before the reset scores candidates at the wrong distance from
       it and reports them as valid.
     - medium
     - The core keeps the write_index at which capture resumed. A job with base before that
       point and its last sample after it ends at once with ERROR code 2. Jobs already pending
       still stop with code 2 as before.
     - bench ``nsss_sample_reset`` (reset while candidate 0 waits, reset while idle then
       NSSS_START, and a job after the reset that must run)
   * - R13
     - A late NSSS_START, or START with an old window, waits on no sample and streams samples
       that the ring has overwritten. The overrun test ran only on ring writes, so with the
       stream stopped the job reported valid scores.
     - medium
     - While a pass or job waits, its start is compared with write_index in every cycle, and an
       overwritten start ends it at once with ERROR code 1 or 3.
     - bench ``nsss_late`` (NSSS_START and START on overwritten samples with the stream
       stopped, and a search on the oldest samples still held)
   * - R14
     - The plan only says that the core and control clock edges are aligned at the pins, and
       the paths between them were signed off with 50 ps of hold uncertainty. Outside the
       block the control clock passes a divider and its own branch, so 5% variation on 1.5 ns
       of unshared branch gives about 150 ps of skew, and a path repaired to zero slack then
       fails in silicon.
     - medium
     - *Acq interface* and the integration notes require the two clock pins within 0.15 ns of
       each other. The SDC adds 0.15 ns to the setup and hold uncertainty of every path between
       the two clocks, on top of the specified uncertainty.
     - sign-off slack in both modes with the added uncertainty (run signoff-1: control-to-core
       hold misses of up to 0.200 ns at the fast corner before the routed repair, none after it
       in the flow's timing)
   * - R15
     - ABORT while the peak search holds its DETECT word on a full FIFO, then START of a
       64-offset search, whose pass runs at once. When the FIFO frees a place 11,261 core
       cycles after the START, the stopped search's end is taken as the end of the new one,
       whose words wait for a later START. From 11,262 cycles on, the new peak start meets the
       busy peak unit and is lost, so a search that START accepted with OKAY never reports.
     - medium
     - START still gets OKAY and sets SEARCH_BUSY, but the sequencer holds the new search in
       a state of its own until the peak unit is idle, and only then prepares the first pass.
       The specification and *Acq interface* state the wait.
     - bench ``abort_held`` (one FIFO place freed 11,260 to 16,000 core cycles after the
       START, and the new search's five words expected after the stopped search's)
   * - R16
     - After R15, a START that follows an ABORT waits for the stopped peak search, and that
       search's remaining words take the new START's FRAMES, WINDOW_LENGTH and THRESHOLD. Its
       DETECT word sets LAST_DETECT again after the START cleared it. With the ABORT just after
       the last pass, the restarted lanes finish the stopped peak search ahead of the new one.
     - medium
     - The START ends the stopped peak search in the cycle after it is accepted. The peak unit
       returns to idle, its words not yet in the FIFO are dropped, no detection is raised, and
       LAST_DETECT is cleared in that same cycle. The sequencer's hold then lasts one cycle.
     - bench ``abort_config``, ``abort_status`` (a FIFO place freed around the START's own
       cycles), ``abort_late_pass``, and ``abort_held``, which now expects the held DETECT
       word to be dropped
   * - R17
     - ABORT while the last root of an NSSS candidate is scored or still in the lanes, then
       NSSS_START or START. The stopped job's NSSS word follows with the new command's start
       position and NSSS_SHIFT, and the new shift picks the wrong best hypothesis.
     - medium
     - A START or NSSS_START sets a discard flag in the NSSS correlator, which also opens its
       clock gate. A word waiting for the FIFO is dropped at once, and the next word is dropped
       unless a root that ends no candidate comes first. The flag is the one added register.
     - bench ``abort_nsss_start`` and ``abort_nsss_search`` (ABORT 170 and 100 cycles before
       the last root ends)

The bench runs ``ctrl_reset``, ``fifo_full``, ``axi_traffic`` and ``limits`` cover rules that no
finding questioned: a control reset alone in mid-traffic, a full report FIFO, AXI accesses that
meet core activity, and saturated power and a search on noise alone. The run ``nsss_hold``
checks that START stays refused while NSSS jobs from a detection are pending, so candidate 1
keeps the detected lane's NCO word and position.
