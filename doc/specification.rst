==========================
Acq cell-search correlator
==========================

The block ``acq`` finds an NB-IoT cell for the metering modem. It captures decimated baseband
into a ring, correlates every timing offset of a 10 ms frame against the NPSS under four
carrier-offset hypotheses at once, adds the correlation power over up to 256 frames and reports
the peaks to the modem DSP. After a detection it scores the 2,016 NSSS hypotheses of the cell it
found, which gives you the physical cell identity and the frame timing.

The block is one flat level in IHP SG13G2. The core runs at 115 MHz (period 8.696 ns), the
control interface at 57.5 MHz and the sample input at 7.68 MHz. It contains about 74,000 placed
standard cells and eleven RM_IHPSG13_1P_512x64_c2_bm_bist macros. The correlator follows the
block-processing structure of Gunawardena, Feasibility study for the implementation of GPS
block processing techniques in FPGAs, section 8.5, with its word lengths (8-bit samples, a
coarse carrier, a rounded 10-bit transform path). The NPSS and NSSS are defined in 3GPP TS
36.211, section 10.2.7.

Ports, registers and report words are given in *Acq interface*. This document describes what
happens between them.

Data flow
=========

::

   bb_* -> capture (smp_clk) -> ring (2 macros, 4,096 samples)
   sequencer -> ring read -> aligner -> broadcast -> lanes 0..3
   lane: NCO and mixer -> FFT16 -> replica product -> coherent sum -> power -> sums (2 macros)
   last frame: peak and total per lane -> peak search -> report FIFO -> rpt_*
   detection: lane 0 mixer and FFT16 -> NSSS correlator -> score store -> report FIFO

You start a search with START. The sequencer waits until the ring holds every sample of the
first pass, then streams the 11 NPSS windows of each timing offset to all lanes at one sample a
cycle. Each lane mixes the stream with its own carrier hypothesis (register NCO_k), transforms
each window, correlates the 11 occupied bins with the NPSS replica and adds the power of the
result into the sum of that offset. One pass is made per frame. After the last pass the peak
search compares each lane's largest sum with the mean of its sums and writes one LANE word per
lane and, when a lane is above the threshold, a DETECT word. With NSSS_AUTO set, the NSSS jobs
follow at once.

Capture and ring
================

The sample domain registers ``bb_i``, ``bb_q`` and ``bb_valid`` and packs four valid samples
into a 64-bit word. Sample j of a word (j = 0 to 3, oldest first) is placed at bits
[16j+15:16j] with I in the low byte. Each full word is held and ``capture_toggle`` changes.
The core synchronizes the toggle through two flops, delays it one more cycle to line it up with
the synchronized sample reset state, and then takes the held word, which stays stable for at
least four sample clocks around the toggle change. Samples may arrive on every
``smp_clk`` cycle, so a testbench can fill the ring at 7.68 Msps. In the modem they arrive at
240 ksps, one in 32 sample clocks.

The core counts samples in the 16-bit ``write_index``, which is 0 after a core reset and grows
by 4 with every word written. A sample reset does not change it. A sample with absolute index n
is stored at ring sample address n[11:0]. The word address is n[11:2], of which bit 11 of the
index selects ``u_ring_mem0`` or ``u_ring_mem1`` and n[10:2] is the macro address. Ring writes
take any cycle in which the sequencer does not read. A pass reads at most five words in 16
cycles, so writes never fall behind.

Search pass
===========

NPSS windows
------------

The NPSS occupies OFDM symbols 3 to 13 of subframe 5. At 240 ksps a symbol has 16 useful
samples, and the cyclic prefixes are 1.25 samples (first symbol of a slot) and 1.125 samples.
The useful parts therefore start between samples. Every window starts at the exact useful-part
start u_l rounded half up to the sample grid, and the rounding error is delta_l = WIN_l - u_l.

.. list-table::
   :header-rows: 1

   * - Window l
     - Symbol
     - Useful part u_l
     - Window start WIN_l
     - delta_l
   * - 0
     - 3
     - 52.625
     - 53
     - +0.375
   * - 1
     - 4
     - 69.75
     - 70
     - +0.25
   * - 2
     - 5
     - 86.875
     - 87
     - +0.125
   * - 3
     - 6
     - 104.0
     - 104
     - 0
   * - 4
     - 7
     - 121.25
     - 121
     - -0.25
   * - 5
     - 8
     - 138.375
     - 138
     - -0.375
   * - 6
     - 9
     - 155.5
     - 156
     - +0.5
   * - 7
     - 10
     - 172.625
     - 173
     - +0.375
   * - 8
     - 11
     - 189.75
     - 190
     - +0.25
   * - 9
     - 12
     - 206.875
     - 207
     - +0.125
   * - 10
     - 13
     - 224.0
     - 224
     - 0

Sample positions are counted from the subframe start. Because delta_l lies between -0.375 and
+0.5, every window stays inside its own symbol (its cyclic prefix or useful part). For a timing
offset whose subframe starts at absolute sample a, the 176 samples a + WIN_l + m are streamed in
the order l = 0 to 10, m = 0 to 15. The last sample of an offset is a + 239.

Pass schedule and frame advance
-------------------------------

START latches the search configuration into the core, and later writes do not change a running
search. *Acq interface*, section Where requests meet, lists which registers START and NSSS_START
latch. A search of FRAMES + 1 frames is made of passes n = 0 to FRAMES, and pass n covers the
offsets t = 0 to W - 1 with subframe starts a = start_n + t. The window length W is clamped to
64 to 2,400 at START.

The pass start follows the frame period with a signed correction d (register FRAME_ADVANCE, 24
bits with 16 fractional bits, so up to 128 samples a frame either way)::

   start_n = t0 + ((n * (2400 * 65536 + d) + 32768) >> 16)   mod 2^16

The sequencer forms this sum step by step. A 16-bit frame base starts at t0 and grows by 2,400
each pass, and a 32-bit sum starts at 32,768 and grows by d (sign-extended). Pass n starts at the
frame base plus bits 31:16 of the sum, which equals the formula exactly modulo 2^16.

You need d because the modem's sample clock is not exact. An error of 10 ppm moves the NPSS by
2,400 x 10^-5 x 256 = 6.1 samples over 256 frames, so without a correction the accumulated peak
is spread over about six offsets. For a sample clock that runs fast by e, set d = 2,400 x e x
65,536 (10 ppm gives d = +1,573).

Pass n begins once the ring holds sample start_n + W + 238, which is the last sample of its
last offset. The test is a signed 16-bit compare, ``write_index - (start_n + W + 239) >= 0``.
Streaming then runs without a gap between windows or offsets, so a pass takes exactly 176 x W
cycles from its first ring read to its last (register PASS_CYCLES). A full pass takes 422,400
cycles, which is 3.67 ms of each 10 ms frame.

The sums are indexed by t, not by absolute sample. In the first pass of a search each lane
writes the power of offset t into sum t, and every later pass adds to it. Peak tracking runs
in the last pass only (in the first pass when FRAMES is 0).

Ring slack
----------

A full pass needs 2,400 + 239 = about 2,640 samples in the ring before it starts, and
3.67 ms x 240 ksps = 881 more arrive while it runs. The newest sample is then about 3,520
samples after the first one the pass reads, well within the 4,096 samples of the ring, so a
pass at the modem's sample rate never overruns.

Broadcast pipeline
==================

The latency from ring read to lane input is fixed, because every result takes its timing
offset from the ring address. A sample read in cycle R reaches the input register of every
lane in cycle R+5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Placed
   * - R
     - ring word address (sequencer), macro read
     - ring memories, west end
   * - R+1
     - ring read register on A_DOUT
     - at the macro pins
   * - R+2
     - aligner (sample select, tags, absolute index)
     - east of the score store
   * - R+3
     - broadcast stage 1, one register for all lanes
     - band, east of the aligner
   * - R+4
     - broadcast stage 2, one copy for each lane
     - on the way to its lane
   * - R+5
     - lane input register
     - inside each lane

Every lane takes its own stage-2 copy from the single stage-1 register, so all lanes see the same
latency. The copies carry ``(* keep *)`` on the register and its process, because synthesis
would otherwise merge them into one.

The broadcast bus (``acq_pkg::sample_t``) carries these fields in this order:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - sample present
   * - i, q
     - 8 each
     - sample
   * - index
     - 16
     - absolute sample index (drives the NCO phase)
   * - symbol
     - 4
     - window l
   * - position
     - 4
     - sample m in the window
   * - offset
     - 12
     - offset t in a pass, root r in an NSSS job
   * - first_frame, last_frame
     - 1 each
     - pass 0 writes sums, last pass tracks peaks
   * - job
     - 1
     - NSSS job sample
   * - candidate
     - 1
     - NSSS candidate 0 or 1
   * - final_sample
     - 1
     - last sample of the pass or of the candidate job

Correlation lane
================

The lane count is ``acq_pkg::LANES`` = 4. Every lane sees the same stream and differs only in
its NCO word. The notation below is used in every stage::

   R(v)         = floor((v + 1) / 2)        arithmetic shift right by 1, round half up
   round(x)     = floor(x + 0.5)
   sat(v, a, b) = v clamped to a..b

NCO and mixer
-------------

NB-IoT downlink subcarriers sit at (k - 6 + 1/2) x 15 kHz, while the bins of a 16-point
transform at 240 ksps sit on whole multiples of 15 kHz. The mixer therefore adds a fixed
half-subcarrier shift of 7.5 kHz (2,048 in a 16-bit phase word, 1/32 cycle a sample) to the
lane's word F::

   F_total = (F + 2048) mod 2^16
   p       = (n * F_total) mod 2^16          n = absolute sample index
   o       = p[15:13]                        octant

The phase follows the absolute sample index, so a timing offset does not change the carrier
term. The NCO has a 2-bit amplitude (levels -2, -1, +1, +2).

.. list-table::
   :header-rows: 1

   * - Octant o
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos level c
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1
     - +1
     - +2
   * - sin level s
     - +1
     - +2
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1

The mixer forms y = x (c - js) with shifts and adds only::

   yI = c * I + s * Q
   yQ = c * Q - s * I

The result is 10-bit signed and never exceeds 384 in magnitude.

FFT16
-----

The transform is a streaming radix-2^2 single-path delay-feedback pipeline. Its input x[0..15]
is the 16 mixed samples of one window. Every add is exact in 11 bits and R brings it back to 10
bits. A difference of two 10-bit values can reach +1,023, which R would round to +512, so every
stage clamps its result to 511. This happens only after a saturated twiddle product.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
   * - 1 (span 8)
     - s1[n] = R(x[n] + x[n+8]), s1[n+8] = R(x[n] - x[n+8]) for n = 0 to 7
   * - 2 (span 4)
     - s2[n] = R(s1[n] + s1[n+4]), s2[n+4] = R(s1[n] - s1[n+4]),
       s2[n+8] = R(s1[n+8] - j s1[n+12]), s2[n+12] = R(s1[n+8] + j s1[n+12]) for n = 0 to 3
   * - twiddle
     - element 4 blk + n3 is multiplied by Wq[n3 B[blk]] with B = [0, 2, 1, 3]
   * - 3 (span 2)
     - in each block of four, t[0] = R(u[0] + u[2]), t[2] = R(u[0] - u[2]),
       t[1] = R(u[1] + u[3]), t[3] = R(u[1] - u[3])
   * - 4 (span 1)
     - v[0] = R(t[0] + t[1]), v[1] = R(t[0] - t[1]), v[2] = R(t[2] - j t[3]),
       v[3] = R(t[2] + j t[3])

Multiplying by -j maps a + jb to b - ja. The twiddles are
Wq[e] = (round(256 cos(2 pi e / 16)), round(-256 sin(2 pi e / 16))), with components from -256
to 256. The twiddle product (a + jb)(c + jd) is formed exactly and each component is rounded and
saturated as sat((v + 128) >> 8, -512, 511). Exponent 0 returns the input unchanged, so the RTL
may bypass it. Output position p holds bin bitrev4(p), and the output approximates the DFT
divided by 16.

Subcarrier to bin
-----------------

After the 7.5 kHz shift, subcarrier k of the resource block lands exactly on a bin.

.. list-table::
   :header-rows: 1

   * - Signal
     - Subcarriers
     - Bin
   * - NPSS
     - n = 0 to 10
     - (n - 6) mod 16, bins 10 to 15 and 0 to 4
   * - NSSS
     - k = 0 to 11
     - (k - 6) mod 16, bins 10 to 15 and 0 to 5

NPSS replica
------------

The transmitted NPSS on symbol l and subcarrier n is the root-5 Zadoff-Chu sequence under the
cover code::

   d_l(n) = S[l] * exp(-j pi 5 n (n + 1) / 11)
   S      = [1, 1, 1, 1, -1, -1, 1, 1, 1, -1, 1]

Two more phase terms reach the bins. The half-subcarrier phase restarts at the start of every
useful part, while the NCO runs on across the frame, so symbol l carries exp(-j pi u_l / 16).
The rounded window start adds a linear phase across the bins, exp(j 2 pi (n - 6) delta_l / 16).
A single length-11 replica would let these terms almost cancel the 11 symbols. The replica is
therefore a table of 121 entries that folds in the sequence, the cover code, the symbol phase
and the ramp::

   P_l(n) = exp(j 2 pi (n - 6) delta_l / 16) * exp(-j pi u_l / 16)
   c_l(n) = conj(d_l(n) * P_l(n))
   Cq     = (round(31 Re c), round(31 Im c))        entry 11 l + n, 6-bit signed

The table is generated by ``model/gen_tables.py`` into ``rtl/acq_tables_pkg.sv``. The phase
common to all symbols of an offset and the carrier offset drop out in the power.

Coherent sum and power
----------------------

Each used bin X is multiplied by its entry, P = X Cq, exactly in 17 bits, and the product is
registered. The complex accumulator C (24 bits, exact) is cleared by the first product of an
offset and sums its 121 products. It must close in one cycle, which is why the products are
registered in front of it. After the last product of the offset::

   Pw = sat((Cr^2 + Ci^2) >> POWER_SHIFT, 0, 4095)

The square sum is exact in 48 bits and POWER_SHIFT is 0 to 63. The squarer works by shift and
add, one bit of each component a cycle, and always runs its full schedule of 24 multiply and 63
shift steps, so its latency is a fixed 89 cycles whatever the shift. A result is needed only once
every 176 cycles, and the iterative squarer saves about 2,000 cells a lane against a pipelined
one.

NSSS job samples pass through every lane and the coherent sum still runs on them, but no lane
squares, stores or tracks a job offset. An NSSS job between two passes therefore leaves the
sums untouched.

Sums and their storage
----------------------

Each lane keeps a 20-bit unsigned sum for every offset. The first pass writes Pw and later
passes add it. The add needs no saturation, because 256 x 4,095 = 1,048,320 is below 2^20.

Sum t sits in word w = t / 3 (integer division) at bits [20 (t mod 3) + 19 : 20 (t mod 3)].
Word w is stored in bank w[9] (``u_bank0`` or ``u_bank1``) at address w[8:0], so a full window
uses words 0 to 799. Every write is masked to its own 20-bit field. The first pass writes
without reading, and later passes read the word, add into the field and write it back. Bits
63:60 are never written and read back undefined.

Peak tracking
-------------

In the last pass each lane forms the new sum S_t and updates three values. When S_t is greater
than the peak (strictly), the peak becomes S_t and peak_t becomes t, so a tie keeps the lowest
t. The 32-bit total adds every S_t. All three restart with offset 0 of the last pass.

Lane latency
------------

Cycles are counted from R, the ring read of the sample concerned.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - lane input register
     - R+5
   * - mixer output
     - R+7
   * - FFT output position p of a window whose first sample is read at R
     - R+29+p
   * - coherent sum complete, R being the read of the offset's last sample
     - R+32
   * - power ready
     - R+121
   * - sum read from the bank
     - R+122
   * - sum written to the bank
     - R+125
   * - ``result_valid`` to the peak search (last offset of the last pass)
     - R+128

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Scaling and limit
   * - sample I, Q
     - 8 signed
     - as received
   * - NCO level
     - 2 (levels ±1, ±2)
     - none
   * - mixer output
     - 10 signed
     - magnitude at most 384
   * - FFT stages
     - 10 signed
     - R after each add (/16 overall), twiddle saturated
   * - replica entry
     - 6 signed
     - x31
   * - bin product
     - 17 signed
     - exact
   * - coherent sum C
     - 24 signed
     - exact for 121 products
   * - power Pw
     - 12 unsigned
     - >> POWER_SHIFT, saturated
   * - sum S_t
     - 20 unsigned
     - exact for 256 frames
   * - total
     - 32 unsigned
     - exact for 2,400 offsets

Word-length confirmation
------------------------

The reference model confirms the word lengths against a floating-point correlator on NB-IoT
signals generated from 3GPP TS 36.211, section 10.2.7, with noise, a carrier offset and sample
clock drift. It compares the coherent gain at the true offset and the detection margin (peak
over the largest other offset and over the mean) for the NPSS and the NSSS. The fixed-point
gain must lie within 1 dB of the ideal one. You can repeat the comparison with
``python3 model/word_lengths.py`` (about 7 s). The figures below come from that command at 12 dB
of input backoff. The noisy case has an SNR of -6 dB, a 250 Hz residual carrier and a 10 ppm
sample clock. The NPSS margin leaves out two offsets on each side of the true one, and the NSSS
margin is taken over the other 2,015 hypotheses.

.. list-table::
   :header-rows: 1

   * - Signal
     - Case
     - Path
     - Gain (dB)
     - Over next (dB)
     - Over mean (dB)
   * - NPSS
     - clean
     - fixed point
     - -0.23
     - 8.21
     - 20.59
   * - NPSS
     - clean
     - floating point
     - 0.00
     - 7.95
     - 20.77
   * - NSSS
     - clean
     - fixed point
     - -0.25
     - 13.55
     - 20.66
   * - NSSS
     - clean
     - floating point
     - 0.00
     - 14.16
     - 20.79
   * - NPSS
     - noisy
     - fixed point
     - -1.09
     - 4.78
     - 13.75
   * - NPSS
     - noisy
     - floating point
     - -0.49
     - 5.20
     - 14.35
   * - NSSS
     - noisy
     - fixed point
     - -1.17
     - 5.14
     - 14.26
   * - NSSS
     - noisy
     - floating point
     - -0.81
     - 5.41
     - 14.59

The fixed-point path loses about 0.25 dB against floating point on a clean signal and about
0.6 dB in noise, so the reference's word lengths (8-bit samples, 2-bit NCO amplitude, a rounded
10-bit transform) hold for this correlator (Gunawardena, feasibility study, section 8.5).

The same command checks two review findings. Without the per-symbol phase folded into the
replica, the NPSS gain at the true offset falls to -29.0 dB (-4.6 dB without the 7.5 kHz shift as
well), while the corrected fixed-point path reaches -0.25 dB. Over 256 frames at 10 ppm the
accumulated peak loses 5.9 dB and moves from offset 12 to 15 with d = 0, and 0.5 dB with
d = 0x000625.

Peak search
===========

When every lane has put its last sum in place, the peak search tests each lane against the
threshold (register THRESHOLD, the peak-to-mean ratio times 16)::

   above_k = 16 * W * peak_k > THRESHOLD * total_k      exact, at least 40 bits

A lane whose two sides are exactly equal is not above. The detected lane is the lane with
above_k set and the largest peak, and a tie goes to the lowest lane. Its subframe start in the
last pass, base = start_last + peak_t (mod 2^16), and its NCO word are kept for the NSSS jobs.

NSSS correlation
================

Candidates
----------

The NSSS is sent in subframe 9 of even frames only, and the NPSS (subframe 5 of every frame)
does not tell you whether the detected frame was even. The block therefore scores two candidate
subframes::

   c0 = base + NSSS_DISTANCE          (960 = 4 subframes by default)
   c1 = base + NSSS_DISTANCE + 2400   (the next frame)

A candidate is one job, which starts once sample c + 239 is in the ring. Candidate 1 begins
once the NSSS word of candidate 0 is in the FIFO, so a report stream held low for long enough
ends the job set with code 3. The jobs run after the
peak search when NSSS_AUTO is set and a lane was detected, using base and the detected lane's
NCO word. NSSS_START runs them with base = NSSS_BASE and the NCO word NSSS_FWORD instead, at
once when the block is idle. *Acq interface*, section Where requests meet, gives when they run
for a command given during a search. Jobs never run during a pass.

The sequencer keeps c and the NCO word of the jobs from the detection or the command until the
NSSS word of candidate 1 is written. START is refused while jobs are pending or running, so a new
search cannot change the carrier or the position of a candidate that has not yet run.

Before a candidate streams, the sequencer checks it against the ring every cycle of its wait:

* when sample c has already been overwritten (write_index - c > 4,096), the job ends at once
  with ERROR code 3;
* when the sample domain was reset after base and no later than sample c + 239, the job ends
  at once with ERROR code 2.

When both rules hold in the same cycle, the job ends with code 2.

The second rule uses the write_index R at which capture resumed after the last sample reset
(R = 0 after a core reset). The ring index does not count the samples lost during the reset, so
the distance from base to c is no longer the elapsed time when base < R <= c + 239. A
candidate that lies wholly before or wholly after the gap is scored normally. R is forgotten
32,768 samples after the reset, because the wrapping compare could place it after base again.

For each root r = 0 to 125 (u = r + 3), the sequencer streams the candidate's 176 samples
(the windows above with a = c) through lane 0 with the job flag set. A candidate takes
126 x 176 = 22,176 cycles without gaps, and the windows are read again for every root, so no
symbol buffer is needed.

NSSS arithmetic
---------------

Resource element n = 12 l + k (window l = 0 to 10, subcarrier k = 0 to 11) is taken from
bin (k - 6) mod 16 of lane 0. Both products are rounded as ``(v + 16) >> 5``.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Result
   * - correction
     - v = X Gq with Gq = round(31 conj(P_l(k))) and P_l as for the NPSS
     - 11-bit signed
   * - chirp
     - z = v Zq(phi) with n' = n mod 131, phi = (u n' (n' + 1) / 2) mod 131,
       Zq(phi) = (round(31 cos(2 pi phi / 131)), round(31 sin(2 pi phi / 131)))
     - 12-bit signed
   * - scrambling
     - b_q(m) = (-1)^popcount(h_q AND m), m = n mod 128, h_q = [0, 31, 63, 127]
     - sign
   * - frame ramp
     - multiply by j^(f n mod 4), f = 0 to 3
     - quarter turn
   * - accumulate
     - A[q][f] += b_q(m) j^(f n mod 4) z, cleared for every root
     - 20-bit signed, exact
   * - score
     - Sc = sat((Ar^2 + Ai^2) >> NSSS_SHIFT, 0, 65535)
     - 16-bit unsigned

Zq is the conjugate of the transmitted chirp and the ramp undoes the transmitted
exp(-j 2 pi (f / 4) n). The tables ``CORRECTION``, ``CHIRP`` and ``CHIRP_BASE`` in
``rtl/acq_tables_pkg.sv`` hold Gq, Zq and (n' (n' + 1) / 2) mod 131.

Hypotheses and scores
---------------------

Hypothesis h = 16 r + 4 q + f (0 to 2,015) names root r, scrambling q and ramp f. Its score is
placed in word h / 4 = 4 r + q of ``u_score_mem`` at bits [16 f + 15 : 16 f], so 504 words are
used. Every score is written into its own field under the bit mask. Candidate 0 writes the score
in the cycle after it is ready. Candidate 1 reads the word then and writes the larger of the
stored and the new score three cycles later, from a register, so the store ends with the better score of the two
candidates for every hypothesis. The best hypothesis of each candidate alone (largest score,
lowest h on a tie) is reported in an NSSS word after that candidate's job.

The hypothesis gives you the cell identity and the frame timing::

   N_ID = 126 q + r      (0 to 503)
   f    = (n_f / 2) mod 4 for the frame n_f that carried the scored NSSS

Errors and abort
================

A search or job stops with an ERROR word in three cases, and the block returns to idle.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - pass overrun. A ring write of highest sample index w overwrites a sample that the pass
       still needs, signed16(w - 4096 - oldest) >= 0 with oldest = start_n + t (current offset).
   * - 2
     - sample reset. The core saw the sample domain in reset, or lost a sample to it, while a
       search or job was under way, or a job spans the point where capture resumed.
   * - 3
     - NSSS overrun. The same test as code 1 with oldest = c.

The overrun test runs on every ring write while the sequencer waits for the ring and while it
streams. While it waits, the sequencer also compares the start (start_n or c) with
write_index in every cycle, so a start that the ring has already overwritten
(write_index - start > 4,096) stops the search or job at once, even when no sample arrives.
The difference is taken as a signed 16-bit number. A start more than 32,767 samples behind
write_index therefore reads as ahead of it, and the sequencer waits for the index to come
round. Give a start within the ring or ahead of write_index to avoid this.

An error found in the cycle of the last ring read of a pass or candidate ends it with the
ERROR word alone, and the final sample then completes nothing in the lanes.

A sample reset is reported as soon as the search is in a state that uses the ring: while a pass
or job is being prepared, waits for the ring or streams. START given while the sample domain is
in reset gives code 2 at once. A sample reset during the peak search or during the drain of an
NSSS job is reported when the next pass or job begins, and not at all when the search ends
there.

ABORT returns the sequencer to idle at once. What it does to words and events already on their
way is given in *Acq interface*, section Where requests meet.

The peak search or NSSS scoring of the stopped search or job can still be under way after the
ABORT, for example with a word waiting on a full FIFO, and its words can follow the ABORT. The
next START ends both in the cycle after it is accepted, and NSSS_START ends the NSSS scoring.
Their words that are not yet in the report FIFO are then dropped, they raise no DETECTION or
NSSS_DONE event from then on, and STATUS LAST_DETECT stays as the START cleared it. Words already
in the FIFO are delivered first, and the new search or job runs at once with its own
configuration. Otherwise the stopped work's last words would take FRAMES, WINDOW_LENGTH,
THRESHOLD, NSSS_SHIFT and the start position of the new command, and its DETECT word would set
LAST_DETECT again. A DETECT word that the FIFO takes in that same cycle is delivered without its
DETECTION event.

Samples of a stopped pass or job that were still in the lanes when their clocks stopped leave
them once a new search or job runs the lane clocks again. The peak unit ignores their results,
and the NSSS unit drops the word of a candidate that they end. A sample reset under way at the
START is reported when the first pass begins.

Clock gating
============

Every unit that idles runs on its own gated clock from ``acq_clock_gate``, which wraps the
kit's ``sg13g2_slgcp_1``. Test mode forces every gate on through its SCE pin. The block has 11
gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Clock enabled
   * - each lane (with its banks)
     - 1
     - while a search runs (START to the end of the peak search) or an NSSS job streams or
       drains, for 63 cycles after that, and for a window read of its banks
   * - NSSS correlator (with the score store)
     - 1
     - during NSSS jobs, while a root, score, store write or report is in flight, and for a
       window read of the score store
   * - NSSS accumulator groups
     - 4
     - below the NSSS gate, each only in the cycle in which an element of its group arrives
   * - NSSS root snapshot
     - 1
     - below the NSSS gate, in the cycle after the last element of a root
   * - peak search
     - 1
     - from the peak start or the first lane result until the last report word is accepted. The
       results of a search that an ABORT dropped, once lane clocks run again, turn it on
       until the next START, with the unit idle.

The 63-cycle tail lets samples already in flight leave the lanes before their clocks stop.
Capture, the ring, the sequencer, the AXI slave and the report FIFO run ungated.

Resets
======

Each clock domain has its own active-low reset. In functional mode the reset port is sampled by
two flops, and their output drives the asynchronous reset pins of the domain. The domain
therefore enters reset just after the second clock edge at which the port is seen low and
leaves it just after the second edge at which it is seen high. The core and sample
synchronizers run on their own clocks. The control synchronizer runs on ``core_clk``, whose
rising edges include every ``ctrl_clk`` edge, so the control domain enters reset within two
core cycles.

A reset of one domain leaves the others running. A core reset loses any search and empties
the report FIFO, a control reset returns the registers to their reset values while a running
search goes on, and a sample reset aborts a running search with error code 2. The memories
keep their contents through every reset. *Acq interface*, section Resets, gives what each port
does in each case.

Assertion passes the flops as well as release because the core and control domains are
related and exchange requests, acknowledges, events and status without synchronizers. A reset
port that cleared flops at any moment would change those signals inside the setup window of
the other domain's flops, and a handshake could hang or a search be disturbed. With the
flops, every such signal changes only just after a core edge, where static timing covers it.
For the sample domain the flops also keep the packed word unchanged for at least one sample
clock after its toggle, which covers the few core cycles the core needs to take it. In test
mode the synchronizers are bypassed and the ports drive the flops directly, so that scan
controls every reset.

A core reset of one core cycle can fall between two control edges, and the control side then
does not see it. The core therefore answers a request that is still high after its reset,
and that it has not seen low, with SLVERR, so that the handshake always ends. Read STATUS after
a core reset to learn whether a search is running, because a command answered with OKAY just
before the reset may be lost.

Floorplan
=========

The outline is a 4:1 rectangle with its long edges north and south, between the radio front end
to the north and the DSP subsystem to the south. Ten macros stand in two rows flush with the
north and south core edges, their pins facing the band between them. The north row holds ring
memory 0 and bank 0 of lanes 0 to 3 (orientation R0). The south row holds ring memory 1 and bank
1 of lanes 0 to 3 (orientation MX). The score store is placed in the band at the west end, flush
with the west edge and centred between the two ring memories.

::

   north | ring mem 0 | bb | l0 bank0 | l1 bank0 | l2 bank0 | l3 bank0 |
   band  | score mem  | aligner |  lane 0  |  lane 1  |  lane 2  |  lane 3  | AXI, peak | east pins
         | capture, ring control, sequencer, NSSS | broadcast runs east along the band     |
   south | ring mem 1 |    | l0 bank1 | l1 bank1 | ECO rpt | l2 bank1 | l3 bank1 |

The two rows share five columns spread evenly over the core width, and each lane is a column
between its two banks. The floorplan script stops when a row of macros and 60 um gaps is wider
than the core. Every gap between macros of a row is blocked for the height of the row, and a
10 um halo round each macro is kept free of cells. The placement rows are cut under the macros
and halos, and the short rows left in the gaps are removed.

The flow finds every macro by its master and its instance path, and it places every pin from
``flow/pins.cfg``. Each group of pins is spread evenly over the span between two macros, 5 um
clear of each, and the script stops when pins would come closer than two tracks.

.. list-table::
   :header-rows: 1

   * - Edge and span
     - Pins
     - Layers
   * - north, between ring memory 0 and lane 0 bank 0 (west third)
     - ``bb_valid``, ``bb_i``, ``bb_q`` (17)
     - Metal2 and Metal4 in turn
   * - east, across the band between the lane 3 banks
     - report stream and AXI4-Lite (180)
     - Metal3
   * - west, between the score store and ring memory 0
     - clocks, resets, ``irq`` (7)
     - Metal3
   * - west, between ring memory 1 and the score store
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (18)
     - Metal3

The south gap between lane 1 bank 1 and lane 2 bank 1 (x = 2,762 to 2,962 um) lies in the
middle third of the south edge and is kept for the report pins of the ECO revision. The ECO
freezes every flop, so the report stage must already sit where both pin sets close: the east
pins at 40% of the core clock in the base revision, and the south gap at 50% after the ECO. The
placement script holds the 64 report output flops in four rows just above that gap during
global placement, and the FIFO settles around them. In the final layouts of runs signoff-3 and
signoff-4 the output flops sit at x = 2,727 to 2,979 um and y = 215 to 242 um, and the 504 FIFO entry flops at
x = 2,640 to 3,291 um and y = 227 to 404 um. The base revision's report wires therefore run
about 1.8 mm east, on a path whose 40% budget leaves 0.87 ns more than the ECO's 50%. Run
eco-1 showed why the stage cannot stay at the east end, where the placer had put it: there
the ECO's ready path missed 50% by 1.7 ns with placement parasitics.

Sizes
-----

The plan sized the outline from a cell budget of about 31,000 cells. The first synthesis gave
66,631 logic cells without buffers and tie cells, 2.1 times the budget, so ``LANES`` stays at 4.
A fifth lane would take the count further from the budget and needs two more macros, which this
floorplan cannot place (a row of six macros needs about 5.0 mm).

At RTL freeze (run signoff-1) synthesis gives 67,746 cells without buffers and tie cells (57,993
logic cells, 9,742 flops and 11 clock gates), and 139,278 with the 71,530 buffers that ABC adds
and the floorplan removes. The placed database holds 74,422 standard cells, tie cells and repair
buffers included, with 1.218 mm2 of standard-cell area. The macros add 11 x 784.48 x 191.34 um
= 1.651 mm2, so the core that gives 52% utilization is

   (1.218 + 1.651) mm2 / 0.52 = 5.518 mm2.

At 4:1 with the long edges north and south, its height is sqrt(5.518 / 4) = 1.175 mm and its width
4 x 1.175 = 4.698 mm. The built core is 4,719.84 x 1,166.58 um (5.506 mm2, 4.05:1), because its
width is set by the macro rows and gaps and its height by whole placement rows, and its measured
utilization is 52.1%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Plan
     - As built (signoff-1, placed)
   * - macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34 um
     - 784.48 x 191.34 um
   * - macro area
     - 11 x 0.1501 mm2
     - 1.651 mm2
     - 1.651 mm2
   * - standard cells
     - budget, then placed cells with tie cells and repair buffers
     - about 31,000, 0.78 mm2
     - 74,422, 1.218 mm2
   * - core area
     - (cells + macros) / 0.52
     - about 4.68 mm2
     - 5.518 mm2 needed, 5.506 mm2 built
   * - core outline
     - 4:1, set on the site and row grid
     - about 4.32 x 1.08 mm
     - 4,698 x 1,175 um needed, 4,719.84 x 1,166.58 um built (set 4,720 x 1,165 um)
   * - die
     - core plus a 10 um margin, rounded up to the grid (10.08 um across, 11.34 um up)
     - not given
     - 4,740.00 x 1,189.26 um
   * - minimum row
     - 5 x 784.48 + 4 x 60
     - 4,162.4 um
     - 4,162.4 um
   * - gap between macros
     - (core width - 5 x 784.48) / 4, on the site grid
     - at least 60 um
     - 199.04 to 199.52 um
   * - band height
     - core height - 2 x 191.34
     - about 0.70 mm
     - 783.9 um
   * - broadcast run
     - from the aligner east of the score store to the east end of lane 3
     - about 3.4 mm in three hops of at most 1.13 mm
     - about 3.9 mm in three hops of at most 1.3 mm
   * - utilization
     - (standard cells + macros) / core area, placed
     - 52%
     - 52.1%

The height is a whole number of placement rows below the north macros plus the macro height,
because 191.34 um is not a whole number of rows. The utilization is also measured by ``make
check`` (``flow/check_floorplan.py``), which accepts 48% to 56%.

Power grid
----------

The grid uses two supplies, VDD and VSS, and the macro array supply is connected to VDD.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Where
   * - Metal1
     - 0.44 um rails along the cell rows
     - standard-cell rows
   * - Metal5
     - 2.2 um horizontal straps, 18 um pitch, offset 4 um
     - over the macros only, connected to their Metal4 supply pins
   * - TopMetal1
     - 4.0 um vertical straps, 80 um pitch, offset 20 um, extended to the die edge
     - whole block, the block's supply pins

The rails reach the TopMetal1 straps through via stacks, and the Metal5 straps connect to
TopMetal1 where they cross. Metal5 straps across the rows were tried first, but they blocked the
via stacks of the rails near them (PDN-0179), so Metal5 is kept to the macros. The power grid
script stops on any supply pin or strap that does not reach the block's pins. Signals are
routed on Metal2 to Metal5, and TopMetal2 is left to the chip. Static IR drop must stay within
2% per rail. Sign-off computes it with the supplies held where the chip's TopMetal2 straps are
assumed to cross the TopMetal1 straps (10 um wide, 100 um apart on each net, VDD and VSS 50 um
apart). *Acq integration notes*, section Power, gives those straps and the measured drop.

Clocking and timing margins
===========================

The block is one flat level without hardened partitions inside it, so its own timing at
sign-off is also its flat timing.

A slow-corner stage has 8.696 ns less the 0.261 ns setup uncertainty, 5% OCV, a clock-to-Q of
about 0.33 ns and the setup time, which leaves about 7.2 ns of logic and wire. The scan mux
takes 0.18 ns of that.

The macros set two margins.

* Read. A read takes 6.4 to 6.6 ns from A_CLK to A_DOUT at the slow corner, which leaves about
  1.3 ns at 115 MHz after OCV and uncertainty. Every A_DOUT bit is therefore captured by a flop
  placed at its pin with no logic in front.
* Hold. A_ADDR, A_DIN and A_BM need 0.9 to 1.05 ns of hold at the slow corner (0.35 to 0.41 ns
  at the fast corner), against about 0.33 ns of clock-to-Q. Every macro clock pin must therefore
  lead the mean clock arrival of the core registers by at least 0.8 ns at the slow corner and
  0.35 ns at the fast corner. The macro inputs have about 5 ns to spare and can afford it, and
  the read path gains the same amount. Setup on A_MEN and A_WEN is timed with this lead.

Adders
------

Synthesis maps every adder to a Han-Carlson prefix tree, because the default carry chain
ripples and left the lane total add 0.31 ns short. The placed slow-corner figures before and
after the change are:

.. list-table::
   :header-rows: 1

   * - Placed, slow corner, ideal clocks
     - Carry chain (run place-2)
     - Han-Carlson (run place-3)
   * - setup WNS
     - -0.280 ns
     - +0.007 ns
   * - setup TNS
     - -1.890 ns
     - 0.000 ns
   * - hold WNS
     - -0.682 ns
     - -0.689 ns
   * - placed cells
     - 74,200
     - 74,144
   * - utilization
     - 51.8%
     - 51.9%

The hold misses at placement are at macro data inputs (A_DIN of ring memory 0) under ideal
clocks, before the macros get their lead. After the clock trees and their repair, hold passes at
both corners.

Clock trees
-----------

The trees are built by ``flow/cts.tcl`` on the stitched scan database. The core clock enters at
the west edge, where a root buffer drives a trunk of ``sg13g2_buf_16`` repeaters, at most
500 um apart, to the middle of the band east of the score store. The trunk is then split in
halves along the band until it has eight taps. Every core flop hangs on its nearest tap and
every clock gate on the nearest node one level up, so that a gated tree starts as early as a
tap's tree. A gated clock that also feeds further gates (the NSSS unit) gets a strong driver
and a separate buffer for its flops, which puts the inner gates at the same depth as that
buffer.

The control clock also enters at the west edge. Its root buffer drives a leg of the same
``sg13g2_buf_16`` repeaters, at most 500 um apart, along the band to the middle of the control
registers, so that both clocks reach their trees over the same kind of buffered wire.

Below the taps, the gates, the end of the control leg and the ``smp_clk`` port, OpenROAD builds the leaf
trees from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with clusters of at most
eight sinks within 60 um. The cluster size is the kit's fanout limit of 8, which holds on clock
nets too. A register that the tree builder leaves on a long inner net is given a buffer of its
own, because such clock pins reached 0.80 ns of slew at the slow corner. The control clock tree
reaches the AXI registers at the east end and the ``irq`` flop at the west end.

Every macro clock runs on a branch of its own. It starts with a buffer beside the driver of its
source, continues with ``sg13g2_buf_16`` repeaters at most 500 um apart and ends with an
``sg13g2_buf_8`` beside the clock pin. The first buffer sits at the source because a clock gate
cannot drive a long wire. A gated macro (a bank or the score store) starts at its gate's output,
and a ring memory starts ahead of the buffer of its nearest tap. Delay cells are then added
ahead of the last buffer of each branch until the macro leads by about 1.3 ns at the slow
corner. A larger lead would be taken from the enable and address paths into the macro.

The leaf trees differ in size and depth. Each early tree is delayed ahead of its tap, gate or
buffer until its mean arrival is within 0.04 ns of the latest tree, which also gives a gate's
enable more time. The control tree is brought to the core tree, because the two are timed as
one clock divided by two, and their mean arrivals must differ by at most 0.05 ns at each
corner. Delay cells scale by about 2.3 from the slow to the fast corner, and buffered wire by
about 1.5. The core clock reaches most registers through the whole trunk and its delay cells,
so a control path made mostly of delay cells runs late against it at the slow corner and early
at the fast one. Before signoff-3 the control clock had only delay cells at its root and the
tree builder's own repeaters, and its mean was 0.056 ns behind the core clock's at the slow
corner and 0.059 ns ahead at the fast one. The flow therefore first lengthens the control leg,
out and back from its root, by the share of wire that balances the fast corner once delay cells
balance the slow one. Delay cells ahead of the root then bring the slow corner to the core
clock, and the last two are trimmed against both corners after the tree and again after
repair, because setup repair resizes registers and legalization moves the delay cells.

The SDC is read again after the trees. Each port budget is then counted from the register whose
clock arrives nearest the mean of its clock, so the budgets follow the trees. Setup is repaired,
then hold with a 0.05 ns margin, then setup once more, at both corners.

.. list-table::
   :header-rows: 1

   * - Run cts-5
     - Slow corner
     - Fast corner
   * - core_clk mean insertion delay at the registers
     - 4.87 ns
     - about 2.6 ns
   * - macro clock lead on the core_clk mean
     - 1.32 to 1.48 ns
     - 0.46 to 0.72 ns
   * - core_clk mean minus ctrl_clk mean
     - +0.021 ns
     - -0.041 ns
   * - setup worst slack after repair
     - +0.029 ns
     - +1.93 ns
   * - hold worst slack after repair
     - +0.068 ns
     - +0.048 ns

The core registers see 0.82 ns of skew at the slow corner. No register or macro clock pin has a
slew above 0.110 ns there, and the stage reports no slew, capacitance or fanout violation. Repair
adds 1,593 hold buffers, mostly on paths between trees. The early trees are delayed with delay
cells, which scale from slow to fast by 0.44, while the late ones are buffers and wire, which
scale by about 0.53. Clock-pin slew was judged at the slow and fast corners only. The typical
corner, where a limit of 150 ps applies, was not loaded.

``make clocks`` runs ``flow/clock_report.py`` on the clock tree database. It reports the
insertion delay (earliest, mean and latest) and skew of every clock at both corners, the
difference of the core and control means and the lead of every macro clock pin. It fails when a
lead or the difference is outside the limits above. It passes on cts-5, and it fails as it
should with ``MACRO_ADVANCE_SLOW=5`` on the command line.

Scan
====

The floorplan stage replaces every flop with a scan flop. After placement, ``flow/scan.tcl``
stitches the flops into eight chains, one clock domain a chain. Chains 0 to 5 hold the
``core_clk`` flops, chain 6 the ``ctrl_clk`` flops and chain 7 the ``smp_clk`` flops. The domain
of a flop is found by following its clock net back through buffers and clock gates to the
port. The placed design (run place-6) has no plain flop left. *Acq integration notes*, section
Scan and test, gives the number of flops and the length of each chain.

The core flops are sorted from south to north and cut into six bands of equal count. Each chain
is ordered by location. It runs east along the upper half of its band and back west along the
lower half, sweeping up and down in 20 um columns, so both of its ends sit near the scan pins on
the west edge. No chain begins or ends on the first stage of a synchronizer. A chain ending on
one would carry the unsynchronized stage straight to ``scan_out``, which the crossing check
rejects, so the script swaps that end with the nearest flop of the chain that is not a first
stage.

``scan_en`` reaches every scan flop through a tree built by location. Each level gathers at most
eight pins that share a square of a grid under one buffer at their centre. The grid starts at
55 um and widens by the square root of eight a level, and the buffers grow from
``sg13g2_buf_2`` at the first level to ``sg13g2_buf_16``. Left to ``repair_design``, this net got
chains of small buffers 7 ns deep.

``test_mode`` bypasses the reset synchronizers, so the reset ports drive the flops directly, and
opens every clock gate through its SCE pin.

Netlist checks
--------------

Two short Icarus simulations check the netlists. Both use a copy of the kit's cell models in
which every flop output has a delay of 0.05 ns. With zero-delay outputs a flop behind a clock
buffer or gate can take its neighbour's new value instead of the old one, and Icarus loses bits.

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist and stimulus
     - Passes when
     - Seen to fail
   * - ``make scan-sim``
     - The stitched scan database, written out by OpenROAD. ``test_mode`` and ``scan_en`` are
       high, the resets are released and every clock port takes one 50 ns shift clock. A
       pattern is shifted through all eight chains.
     - The netlist has exactly the listed scan flops and no plain flop, each ``scan_out`` shows
       the pattern after exactly its chain length, and every listed flop then holds its own
       bit.
     - on a netlist copy with two neighbouring flops of a chain swapped
       (``SCAN_SIM_ARGS="--swap 3:100"``)
   * - ``make xcheck``
     - The synthesized netlist. Every flop starts unknown, the resets are asserted with the
       clocks running and then released, and a register write and read and eight samples
       follow.
     - From the second cycle of reset on, no control output (``rpt_valid``, the AXI readys and
       valids, ``irq``, ``scan_out``) is unknown, nor a data output while its valid is high, and
       the values read back are right.
     - on a netlist copy with the reset of the ``rpt_valid`` flop tied off
       (``XCHECK_ARGS="--drop-reset rpt_valid"``)

Both pass. ``make scan-sim`` reads the final database. It has passed on the scan database and
on the clock-tree database, which you can name with ``SCAN_SIM_ARGS="--odb build/acq/4_2_cts.odb"``.
