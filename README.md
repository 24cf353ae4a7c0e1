# Monocacy-ACQ cell-search correlator

`acq` is the NB-IoT cell-search correlator of a metering modem chip. It captures decimated
baseband (8-bit I/Q at 240 ksps) into a 4,096-sample ring, correlates each of 2,400 timing
offsets a frame against the NPSS under four carrier-offset hypotheses at once, accumulates the
power over up to 256 frames, reports detections on a 64-bit valid/ready stream and then scores
the 2,016 NSSS hypotheses of the detected cell. Control is AXI4-Lite. The block is one flat
level in IHP SG13G2 at 115 MHz with eleven RM_IHPSG13_1P_512x64_c2_bm_bist macros, three
clock domains and full scan.

![Placed layout](runs/place.png)

The design is **not signed off**. The RTL, testbench, reference model, constraints, scan chains
and clock trees are complete, and the layout has been routed and streamed to GDS (route-2) with
no router marker or antenna violation. Timing after routing is not closed yet, and no full
sign-off run has been made. The layout picture is the placed database of run place-6 (macros
grey, standard cells coloured).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) at slow_1p08V_125C with 5% OCV, 3% setup uncertainty | after the clock tree, WNS +0.029 ns, TNS 0 (placement parasitics); after routing, -0.487 ns, 38 endpoints (the score store's write path, fixed in the RTL since) | cts-5, route-2, 90052c6 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.068 ns slow, +0.048 ns fast after the tree; after routing -0.285 ns slow and -0.157 ns fast in func (control-to-core copies), -3.2 ns in shift (sample-word inputs, excepted since) | cts-5, route-2, 90052c6 |
| Control clock | 57.5 MHz, core_clk / 2, related | timed with core_clk; tree mean arrival within +0.021 ns (slow) and -0.041 ns (fast) of core_clk's | cts-5, 90052c6 |
| Sample clock | 7.68 MHz, asynchronous | bounded crossing (set_max_delay 8.696 ns) | place-6, 4ea9b87 |
| Modes | func, and shift at 20 MHz | both modes read by the early sign-off: sdc, constrained, exceptions PASS | early-place6, 4ea9b87 |
| Port budgets | samples 45%, report stream 40%, AXI 40%, irq 45% | SDC at the mean clock arrival, sdc check PASS | early-place6, 4ea9b87 |
| Throughput | one pass at most 422,400 cycles | 422,400 cycles (bench_pass_cycles) | bench2, 8964216 |
| Function | testbench from the specification | 12 of 12 runs pass in 16.6 s; coverage 98.7% of lines, 97.9% of branches | bench2, 8964216 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20 caught | bench2, 8964216 |
| Cells | about 31,000 placed (estimate) | 66,631 at the first synthesis (buffers and ties aside), 74,394 placed; LANES = 4 | place-1 (synthesis), place-6, 4ea9b87 |
| Outline | 4:1, long edges north and south, 52% at RTL freeze | die 4,740 x 1,189 um, core 4,720 x 1,167 um, 52.1% | place-6, 4ea9b87 |
| Pins | samples north west third; AXI and report east; clocks, irq, scan west | all 222 signal pins on their edges (make check) | place-6, 4ea9b87 |
| Layers | signals Metal2 to Metal5; grid Metal5 and TopMetal1 | routing layers Metal2 to Metal5; grid TopMetal1 straps, Metal5 over the macros | place-6, 4ea9b87 |
| Full scan | every flop on a chain, eight chains | 9,716 scan flops in eight chains (six of 1,537 or 1,538 on core_clk, 358 on ctrl_clk, 134 on smp_clk); shift simulation passes | place-6, cts-5, 90052c6 |
| Macro clock lead | at least 0.8 ns slow, 0.35 ns fast (review finding R8) | 1.32 to 1.48 ns slow, 0.46 to 0.72 ns fast | cts-5, 90052c6 |
| Routing | no overflow, no violation | no overflow, 0 router markers, 0 antenna violations; signoff placement, grid, antenna, routing, parasitics and clocks pass | route-2, 90052c6 |
| DRC and LVS | no marker, every pin on its net | LVS passes on route-1's GDS; DRC not finished | so-route1 |
| Static IR drop | 2% per rail | not measured yet | |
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
| `make route` | global and detailed routes with antenna repair (5_2_route.odb) |
| `make repair` | timing and electrical repair on the routed layout at both corners, then a new route (5_3_repair.odb) |
| `make finish` | fill and final checks (6_final.odb) |
| `make gds` | 6_final.gds streamed with KLayout |
| `make views` | LEF, Liberty and SPEF for each corner, netlist and SDC |
| `make check` | the floorplan and scan targets on the placed database |
| `make clocks` | insertion, skew, macro clock lead and core-to-control balance |
| `make xcheck` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make scan-sim` | shift simulation through every chain of the final netlist |
| `make ci` | the checks of every landing |
| `make signoff` | everything above, then `signoff run signoff/acq.toml` |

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

- The first synthesis gave about twice the customer's cell estimate (see runs/place-1.rst).
  The locked limits plan 62,000 cells, twice the specification's estimate of about 31,000.
- Eight mutants survive the bench (four in each draw). runs/bench-2.rst gives the reason for each.
- Timing after routing is not closed (route-2: setup -0.487 ns, hold -0.285 ns), and the
  electrical limits fail on the ring's capture flops (488 fF against 300 fF) and on ring memory
  1's input slews at the typical and fast corners. The repair stage has not finished a run yet.
- No full sign-off run has been made, so power, IR drop, gate-level simulation, equivalence and
  DRC have no verdict yet.
- The core-to-control balance and the macro clock lead were measured at the slow and fast
  corners only. The sign-off's clocks check (clock-pin slew at the typical corner, port
  registers near the mean arrival) passes on route-2.
