=====================================
bench-2: the bench against mutants
=====================================

The first mutants run on the twelve bench runs caught 23 of the 30 mutants drawn over all
modules, below the 26 that the bar asks, and 15 of the 20 drawn in control logic::

   FAIL  mutants      1 of 2 items passed, 434 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

The survivors showed checks that the bench lacked, and each was answered in the bench, never in
the design:

- PASS_CYCLES was read but its count (11,264 and 422,400) never set bit 16. A 400-offset case
  (70,400 cycles) now checks it.
- ERROR words were compared against a wide window of write indices. The sample_reset and
  overrun runs now check the index against the samples offered when the word arrives.
- The detected lane was never held on a full FIFO. The fifo_full run now holds the DETECT word
  and releases it at two times one cycle apart, and lands a sample reset behind queued NSSS
  jobs.

The same round added one-cycle core reset pulses during waiting window reads and commands,
unaligned and multi-command AXI writes, and a case whose NSSS scores saturate (97 of 4,032).
Every access ended after a short reset pulse, so the interface guide no longer asks for a
minimum pulse width.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines
     - Branches
     - Bench time
   * - mutants-1 (38797ab)
     - 23 of 30
     - 15 of 20
     - 98.7%
     - 97.4%
     - 12.2 s
   * - bench-2 (8964216)
     - 26 of 30
     - 16 of 20
     - 98.7%
     - 97.9%
     - 16.6 s

Eight mutants survive, with these reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - acq_nsss partial_valid not reset
     - it acts only together with partial_last, which is reset, and both reload on the first edge
   * - lane 2 power[10] inverted
     - the flip also sits in the register's hold path, and the sum reads the register three cycles
       after it loads, when the value is right again
   * - lane 1 bank 1 read enable during writes
     - the macro shows the written word, but the lane reads its output only after its own reads
   * - NSSS score saturation bit 28
     - 8-bit samples cannot make a power of 2^28 (the largest accumulator is about 14,900)
   * - NSSS clock enable stuck on
     - it costs power only
   * - peak start inverted in the detected flag
     - an idle edge always clears the flag between a done and the next start
   * - lane 0 input_sample not reset
     - it shows only when a core reset lands on the first sample of a window (1 cycle in 16)
   * - lane 2 final_sample inverted
     - lane 2 then reports after every offset, but the peak search ignores results outside a
       search and its figures come out the same

The clean-clone CI run ci-1 (8964216 plus the CI list) repeated the function checks:
bench 17 of 17, coverage, mutants and the floorplan fault all pass.
