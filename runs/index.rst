====
Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner
(slow_1p08V_125C, 5% derates, 3% setup uncertainty) with ideal clocks until the clock tree is
built. Area is the standard-cell area after placement. Hold before the clock tree is not
meaningful for the macros, whose clock is made early by design in the tree. The testbench's
runs against mutants are recorded in bench-2.rst and bench-3.rst, and the tests of a START or
NSSS_START after an ABORT for release 1.1 in bench-4.rst, the tests of an ABORT or an error at
the end of a search or job for release 1.2 in bench-5.rst, and the trials of release 1.1's
functional ECO on release-1's databases in eco-r11.rst; release-2.rst is release 1.1's run,
and release-3.rst release 1.2's layouts and sign-off. rc-1.rst is a study of
signoff-4's detailed-routed database, not a run of the flow: it finds why the detailed route
loads some nets far beyond the global route's estimate. antenna-1.rst runs a stricter form of
the kit's antenna deck on the GDS of signoff-4 and eco-2, release-4.rst builds release
1.2's layouts with antenna diodes at the macros, and release-5.rst builds them with the diodes
clear of held nets' metal and signs release 1.2 off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place-1
     - f330dbc (RTL), flow before 38797ab
     - placement
     - -0.312
     - -0.586
     - -0.683
     - not routed
     - not routed
     - 1.199
     - place-1.rst
   * - place-2
     - f330dbc (RTL), flow before 38797ab
     - placement
     - -0.280
     - -1.890
     - -0.682
     - not routed
     - not routed
     - 1.201
     - place-1.rst
   * - place-3
     - 38797ab
     - placement
     - +0.007
     - 0.000
     - -0.689
     - not routed
     - not routed
     - 1.206
     - place-3.rst
   * - place-4
     - 1a08b75 with the capture-flop step of 3773ad1
     - placement
     - -0.373
     - -1.706
     - -0.672
     - not routed
     - not routed
     - 1.201
     - place-4.rst
   * - place-5
     - 3773ad1
     - placement
     - -0.125
     - -0.140
     - -0.674
     - not routed
     - not routed
     - 1.205
     - place-4.rst
   * - place-6
     - 4ea9b87
     - placement
     - +0.032
     - 0.000
     - -0.675
     - not routed
     - not routed
     - 1.219
     - place-4.rst
   * - cts-1
     - 70f150a
     - clock tree
     - -0.897
     - -4.507
     - +0.026
     - not routed
     - not routed
     - not kept
     - cts-5.rst
   * - cts-5
     - 90052c6
     - clock tree
     - +0.029
     - 0.000
     - +0.048
     - not routed
     - not routed
     - not kept
     - cts-5.rst
   * - route-1
     - 90052c6, from the cts-1 tree
     - GDS
     - -1.306
     - -61.3
     - -0.439
     - 0
     - not run (0 router markers)
     - not kept
     - route-1.rst
   * - route-2
     - 90052c6, from the cts-5 tree
     - GDS
     - -0.487
     - -10.93
     - -0.285 (func), -3.199 (shift)
     - 0
     - not run (0 router markers)
     - 1.379
     - route-2.rst
   * - repair-1
     - this commit's flow, on route-2
     - repair (not finished)
     - -0.523 before
     - -12.2 before
     - -0.282 before
     - 0
     - not run
     - not kept
     - repair-1.rst
   * - signoff-1
     - 9fdd99b (RTL 7b8b89a, frozen), clean checkout
     - full sign-off
     - +0.185 (flow); sign-off slack PASS
     - 0.000
     - +0.120 slow, +0.006 fast (flow); sign-off slack PASS
     - 0
     - see signoff-1.rst
     - 1.398 (routed, fill aside)
     - signoff-1.rst
   * - signoff-2
     - 1bf235b (RTL after freeze), clean checkout
     - full sign-off
     - -0.006 (sign-off), one endpoint
     - -0.006
     - +0.052 (sign-off)
     - 0
     - 0 (main rules)
     - 1.397 (routed, fill aside)
     - signoff-2.rst
   * - trial-1
     - 3234a60, stopped after detailed route
     - detailed route
     - -1.316 (flow's extraction)
     - -2.319
     - -0.028 fast
     - 0
     - 0 router markers
     - not kept
     - repair-2.rst, eco-1.rst
   * - cts-6 to cts-8
     - working copies and 5148c78
     - clock trees
     - +0.060 (cts-8)
     - 0.000
     - +0.042 fast (cts-8)
     - not routed
     - not routed
     - not kept
     - cts-6.rst
   * - repair-2
     - 8d81047 to 706c1c2, on trial-1
     - routed repair (not finished)
     - -1.316 before
     - -2.319 before
     - -0.028 before
     - 0
     - 569,277 markers in the first pass
     - not kept
     - repair-2.rst
   * - eco-1
     - 5ac5a3e to 706c1c2, on trial-1
     - ECO edits (route not finished)
     - -1.720 (placement parasitics, ECO SDC)
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - eco-1.rst
   * - ir-1
     - 3234a60, on trial-1
     - power and IR only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not kept
     - ir-1.rst
   * - cts-9 to cts-11
     - 22c3120 and working copies, on signoff-3's scan database
     - clock trees
     - +0.003 (cts-10)
     - 0.000
     - +0.048 fast (cts-10)
     - not routed
     - not routed
     - not kept
     - cts-6.rst
   * - signoff-3
     - fca2cba, clean checkout; ECO with 0a7f848
     - base: GDS, views and sign-off; ECO: first round
     - -0.014 (sign-off), one endpoint
     - -0.014
     - hold passes (sign-off)
     - 0
     - 0 (main rules)
     - see signoff-3.rst
     - signoff-3.rst
   * - signoff-4
     - 8ba9a4f, clean checkout
     - both revisions: GDS, views and sign-off; base SIGNOFF PASS, ECO fails frozen placement
     - +0.019 (sign-off)
     - 0.000
     - +0.054 (sign-off)
     - 0
     - 0 (main rules)
     - 1.397
     - signoff-4.rst
   * - eco-2
     - e2b3f01, on signoff-4's base database
     - ECO revision: GDS, views and sign-off
     - +0.094 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0
     - 0 (main rules)
     - 1.398
     - signoff-4.rst
   * - release-1
     - 01bacc3, clean checkout (release 1.0)
     - both revisions: GDS, views and sign-off; SIGNOFF PASS for both, then ``--release``
       PASS for both
     - base +0.019, ECO +0.094 (sign-off)
     - 0.000
     - base +0.054, ECO +0.051 (sign-off)
     - 0
     - 0 (main rules)
     - 1.397 (base), 1.398 (ECO)
     - release-1.rst
   * - release-2
     - d99f212, clean checkout (release 1.1)
     - both revisions' 1.0 again, their 1.1 by the functional ECO, GDS, views and sign-off;
       SIGNOFF PASS for both, then ``--release`` PASS for both
     - base +0.019, ECO +0.193 (sign-off)
     - 0.000
     - base +0.054, ECO +0.051 (sign-off)
     - 0
     - 0 (main rules)
     - 1.397 (base), 1.398 (ECO)
     - release-2.rst
   * - release-3
     - 7e6ee8d (layouts), a1901d6 (sign-off configurations); release 1.2 is 06eb7bb
     - both revisions' 1.0 and 1.1 again, their 1.2 by the functional ECO, GDS, views and
       sign-off; ``--release`` SIGNOFF PASS for both, ``--record`` SIGNOFF PASS for the ECO
       revision
     - base +0.019, ECO +0.139 (sign-off)
     - 0.000
     - base +0.054, ECO +0.051 (sign-off)
     - 0
     - 0 (main rules)
     - 1.398 (base), 1.399 (ECO)
     - release-3.rst
   * - release-4
     - 2057dc7 (layouts), 659a099 (sign-off configurations)
     - both revisions' 1.0 and 1.1 again, their 1.2 with the antenna diodes at the macros, GDS
       and sign-off; ``--record`` 30 checks passed, faults failed for both (mended in 659a099,
       then ``--only faults`` PASS); ``make antenna`` one gate over 200 in each
     - base +0.008, ECO +0.112 (sign-off)
     - 0.000
     - base +0.051, ECO +0.050 (sign-off)
     - 0
     - 0 (main rules)
     - 1.407 (base), 1.408 (ECO)
     - release-4.rst
   * - release-5
     - c02a33d (layouts), 9646ce5 (sign-off configurations of ``--release``)
     - both revisions' 1.0 and 1.1 again, their 1.2 with the macro diodes moved off held nets'
       Metal1 and Metal2, GDS, views, own checks and sign-off; ``--record`` SIGNOFF PASS for
       both, ``--release`` SIGNOFF PASS for both; ``make antenna`` no marker in the base revision, one
       gate at 200.1 in the ECO revision
     - base +0.015, ECO +0.126 (sign-off)
     - 0.000
     - base +0.053, ECO +0.051 (sign-off)
     - 0
     - 0 (main rules)
     - 1.407 (base), 1.408 (ECO)
     - release-5.rst

RTL freeze
----------

The RTL was frozen at commit 7b8b89a, which run signoff-1 built and signed off in full, with
the coverage check passing (at least 90% of lines and branches). CI runs the coverage check on
every landing. The changes after the freeze are listed in the README with their reasons (review
findings R11 to R13 and R15 in the design review). Run signoff-2 builds the first three, and
run signoff-3 all of them.
