# Monocacy-ACQ cell-search correlator

`acq` is the NB-IoT cell-search correlator of a metering modem chip. It captures decimated
baseband (8-bit I/Q at 240 ksps) into a 4,096-sample ring, correlates each of 2,400 timing
offsets a frame against the NPSS under four carrier-offset hypotheses at once, accumulates the
power over up to 256 frames, reports detections on a 64-bit valid/ready stream and then scores
the 2,016 NSSS hypotheses of the detected cell. Control is AXI4-Lite. The block is one flat
level in IHP SG13G2 at 115 MHz with eleven RM_IHPSG13_1P_512x64_c2_bm_bist macros, three
clock domains and full scan.

The design is **not signed off**. `make signoff` has run twice from a clean checkout to a
verdict. Run signoff-1 built the frozen RTL and failed on electrical, clocks, routing and DRC,
each traced to a flow fault (runs/signoff-1.rst). Run signoff-2 built the RTL after freeze with
those faults fixed. It passes 28 checks, DRC, LVS, gate-level simulation, equivalence, power
and IR drop among them. It misses setup by 0.0056 ns on one core-to-control endpoint, and has
no record row yet. Both misses are listed in signoff/pending. The picture is signoff-1's GDS
(metal layers).

![Routed layout](runs/route.png)

## RTL freeze

The RTL was frozen at commit 7b8b89a, the RTL of run signoff-1. Every later RTL change needs
a reason from a report, a review or a failing test, and is listed here.

| Commit | Change | Reason |
|---|---|---|
| eda0067 | reset assertion passes the two synchronizer flops | review finding R11, bench `reset_edges` failed |
| 88202fe | passes and NSSS jobs end at once on overwritten or split samples | review findings R12 and R13, bench `nsss_sample_reset` and `nsss_late` failed |
| 8c4af71, 4b641b8 | held peak search waits for capture after a sample reset | a mutant that `nsss_sample_reset` exposed |

## Targets and measured results

Figures are from run signoff-2 (commit 1bf235b) unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) at slow_1p08V_125C with 5% OCV, 3% setup uncertainty | worst setup -0.0056 ns on 1 of 20,906 endpoints (core to control, with the 0.15 ns pin skew); +0.236 ns on the frozen RTL | signoff-2, 1bf235b; signoff-1, 9fdd99b |
| Hold | 50 ps uncertainty, every corner; 0.15 ns more between core_clk and ctrl_clk (R14) | worst hold +0.052 ns, both modes, every corner | signoff-2, 1bf235b |
| Control clock | 57.5 MHz, core_clk / 2, related | core_clk mean arrival minus ctrl_clk's: +0.056 ns slow, -0.059 ns fast (own limit 0.05 ns, missed) | signoff-2, 1bf235b |
| Sample clock | 7.68 MHz, asynchronous | bounded crossing (set_max_delay 8.696 ns); crossings PASS | signoff-2, 1bf235b |
| Modes | func, and shift at 20 MHz | sdc, constrained, exceptions, corners PASS | signoff-2, 1bf235b |
| Port budgets | samples 45%, report stream 40%, AXI 40%, irq 45% | SDC at the mean clock arrival, sdc PASS; every data port buffered | signoff-2, 1bf235b |
| Throughput | one pass at most 422,400 cycles | 422,400 cycles (bench_pass_cycles) | signoff-2, 1bf235b |
| Function | testbench from the specification | bench 17 of 17 items, gatesim 24 of 24; coverage 98.9% of lines, 98.2% of branches | signoff-2, 1bf235b; fn-merge, 48a5551 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20 caught | fn-merge, 48a5551 |
| Cells | about 31,000 placed (estimate) | 68,185 at synthesis (buffers and ties aside), 75,129 placed; size PASS against 1.5 x 62,000 | signoff-2, 1bf235b |
| Outline | 4:1, long edges north and south, 52% at RTL freeze | die 4,740 x 1,189.26 um, core 4,719.84 x 1,166.58 um; 52.1% placed at freeze (52% needs 4,698 x 1,175 um) | signoff-1, 9fdd99b |
| Pins | samples north west third; AXI and report east; clocks, irq, scan west | all 222 signal pins on their edges (make check) | signoff-2, 1bf235b |
| Layers | signals Metal2 to Metal5; grid Metal5 and TopMetal1 | routing, grid and antenna PASS | signoff-2, 1bf235b |
| Full scan | every flop on a chain, eight chains | 9,773 scan flops in eight chains; make scan-sim passes on the final netlist | signoff-2, 1bf235b |
| Macro clock lead | at least 0.8 ns slow, 0.35 ns fast (review finding R8) | 1.337 to 1.465 ns slow, 0.476 to 0.722 ns fast, after the tree (make clocks) | signoff-2, 1bf235b |
| Electrical | Liberty's limits at every corner, a buffer at each port | electrical PASS, 19 of 19 items | signoff-2, 1bf235b |
| Clock slew | 150 ps at the typical corner | clocks PASS, 22 of 22 items | signoff-2, 1bf235b |
| DRC and LVS | no marker, every pin on its net | DRC PASS (main rules), LVS PASS | signoff-2, 1bf235b |
| Power | on the sustained workload | 94.4 mW | signoff-2, 1bf235b |
| Static IR drop | 2% per rail | 0.06% VDD, 0.12% VSS, fed over every TopMetal1 pin shape | signoff-2, 1bf235b |
| ECO revision | report stream south, 50% budgets, at most 600 cells | not started | |

Figures from the reference model (`python3 model/word_lengths.py`) are in
doc/specification.rst: the fixed-point path is within 0.25 dB of floating point at the true
offset.

## What you need

- `signoff`, the machine's sign-off command, which judges the project (only SIGNOFF PASS is
  signed off)
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout
- Python 3 with numpy
- the IHP SG13G2 kit in `$PDK_ROOT`, and the OpenROAD flow scripts' ihp-sg13g2 platform in
  `$FLOW_HOME` (read at run time, never copied)

## Test command

```
make ci
```

runs the flow through placement
(which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), `make check` (utilization, keep-outs, pin sides, macro orientation, routing
layers, scan cells), `signoff run --early` on the placed database and
`signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants,faults`. `.ci/run`
installs what it needs and calls it. On a clean clone with an empty HOME it took 17 minutes at
eight threads (run ci-2 on 096ff12: placement 7.2, check 0.1, early sign-off 1.0, function 8.6)
and 23 minutes at four (run ci-1).

## Building

| Target | Result |
|---|---|
| `make synth` | build/acq/1_synth.v and a cell report |
| `make floorplan` | floorplan, macros, pins and power grid (2_2_pdn.odb) |
| `make place` | placed database 3_place.odb, slow-corner reports, a picture |
| `make scan` | eight stitched chains (4_1_scan.odb) and the chain order |
| `make cts` | clock trees, repair at both corners (4_2_cts.odb) |
| `make route` | port buffers, global route with repair at both corners, detailed route with antenna repair (5_2_route.odb) |
| `make repair` | timing and electrical repair on the routed layout at both corners and a new route, or the routed layout kept when it passes (5_3_repair.odb) |
| `make finish` | fill and final checks (6_final.odb) |
| `make gds` | 6_final.gds streamed with KLayout |
| `make views` | LEF, Liberty and SPEF for each corner, netlist and SDC |
| `make check` | the floorplan and scan targets on the placed database |
| `make clocks` | insertion, skew, macro clock lead and core-to-control balance |
| `make xcheck` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make scan-sim` | shift simulation through every chain of the final netlist |
| `make ci` | the checks of every landing |
| `make picture` | a picture of the routed metals from the GDS |
| `make signoff` | everything above, then `signoff run signoff/acq.toml $(SIGNOFF_ARGS)`; a failing own check is reported and the sign-off still runs |

Each stage keeps a stamp with a hash of its inputs and runs again only when their content
changes. `NUM_THREADS` (default 8) is pinned so that runs repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; acq_tables_pkg.sv is generated by model/gen_tables.py |
| tb/ | the top-level testbench |
| model/ | the numpy reference model, the table and case generators, the word-length confirmation |
| tests/cases/ | bench stimulus and expected results, generated by model/gen_cases.py |
| constraints/ | acq.sdc for the func and shift modes and the flow |
| flow/ | Yosys and OpenROAD scripts by stage, the pin order (pins.cfg), settings (flow.mk) |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |

## Open items

- Setup misses by 0.0056 ns on one core-to-control endpoint (signoff-2), and there is no
  record row in runs/signoff.csv yet. Both stand in signoff/pending. The last setup miss is to
  be closed by a scripted ECO on the routed database, which the flow does not have yet.
- `make clocks` misses the flow's own 0.05 ns limit on the core-to-control arrival difference
  by 6 to 9 ps (signoff-2). The sign-off's clocks check passes.
- The routed repair reroutes the whole block (about 55 minutes), because an incremental route
  of the changed nets has not been made to work here.
- Static IR drop is measured with every TopMetal1 pin shape as an ideal supply. The chip's
  real feed points are not known, so the figure says little about the drop at the top level.
- The DRC of signoff-2 ran the main rules only. The extra rules, which a release of this size
  also leaves out, ran on signoff-1 and found only minimum-area markers from a flow fault fixed
  since.
- The first synthesis gave about twice the customer's cell estimate (see runs/place-1.rst).
  The locked limits plan 62,000 cells, twice the specification's estimate of about 31,000.
- Eight mutants survive the bench (four in each draw). runs/bench-2.rst gives the reason for each.
- The sign-off runs were made in a checkout outside the project's usual place, so their lock
  check had nothing to compare. CI runs the lock check on every landing.
