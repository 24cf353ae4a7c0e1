# Monocacy-ACQ cell-search correlator

`acq` is the NB-IoT cell-search correlator of a metering modem chip. It captures decimated
baseband (8-bit I/Q at 240 ksps) into a 4,096-sample ring, correlates each of 2,400 timing
offsets a frame against the NPSS under four carrier-offset hypotheses at once, accumulates the
power over up to 256 frames, reports detections on a 64-bit valid/ready stream and then scores
the 2,016 NSSS hypotheses of the detected cell. Control is AXI4-Lite. The block is one flat
level in IHP SG13G2 at 115 MHz with eleven RM_IHPSG13_1P_512x64_c2_bm_bist macros, three
clock domains and full scan. It is delivered in two revisions: the base revision, with the
report stream on the east edge, and an ECO revision made by script on the routed base layout,
with the report stream in the middle third of the south edge and 50% report and AXI budgets.

Neither revision is signed off yet. Run signoff-3 built the base revision from a clean checkout
of fca2cba to GDS and its views (runs/signoff-3.rst). Its sign-off passes every check but two:
setup misses by 0.014 ns on one of 20,906 endpoints (a lane 0 correlator path), and the record
row was not written. DRC, LVS, routing, antennas, electrical, clocks, gate-level simulation,
equivalence, power (94.2 mW) and IR drop at the assumed chip feed (0.07% VDD, 0.09% VSS) pass.
The project's own `make clocks` misses its 0.05 ns core-to-control limit at the fast corner
(0.077 ns). The ECO script then ran on that base, after a fix to it (0a7f848). Its first round
moved the report pins and closed the report paths at 50% with 0.091 ns to spare, touching 87
cells. Its second round stopped on a script fault, fixed since (ed422aa) but not run again, so
the ECO revision has no final database or sign-off yet.

The changes after fca2cba that reach the layout still need a full run: a measured delay-cell
ratio for the control clock's leg (checked on signoff-3's own scan database, run cts-10), a
0.1 ns setup margin for the routed repair and the ECO fixes. The next
`make signoff SIGNOFF_ARGS=--record` is meant to be the closing run. Release 1.0 has not been
made.

![Final layout of the base revision, run signoff-3: cell density in shades of green, macros grey, signal pins red](runs/final.png)

## Targets and measured results

Figures are from run signoff-3 (commit fca2cba, base revision; ECO revision with 0a7f848)
unless the row names another run. "Sign-off" means `signoff run` on that run's database.

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) at slow_1p08V_125C, 5% OCV, 3% setup uncertainty | setup -0.014 ns on 1 of 20,906 endpoints (sign-off), open | first round: report paths +0.091 ns at 50% (flow's extraction); the base's lane 0 path -0.025 ns; not signed off | signoff-3, fca2cba |
| Hold | 50 ps, every corner; 0.15 ns more between core_clk and ctrl_clk (R14) | +0.058 ns (sign-off), both modes, every corner | first round: +0.183 ns slow, +0.059 ns fast (flow's extraction) | signoff-3, fca2cba |
| Control clock balance | own limit: core_clk and ctrl_clk mean arrivals within 0.05 ns at each corner | +0.049 ns slow, +0.077 ns fast (make clocks), missed; -0.023 and +0.007 ns with the ratio fix (cts-10, clock trees only) | the base's trees, frozen | signoff-3, fca2cba; cts-10, 22c3120 |
| Sample clock | 7.68 MHz, asynchronous | crossings PASS, bounded by set_max_delay 8.696 ns | the same | signoff-3, fca2cba |
| Modes | func, and shift at 20 MHz | sdc, constrained, exceptions, corners PASS | not signed off | signoff-3, fca2cba |
| Report stream budget | 40% base, 50% ECO (4.35 ns) | 40%, sdc PASS | 50% in every corner and mode (make eco-budgets); sign-off holds it to 40% only | signoff-3 |
| AXI4-Lite budget | 40% base, 50% ECO (8.70 ns) | 40%, sdc PASS | 50% (make eco-budgets) | signoff-3 |
| ECO size | at most 600 standard cells added, resized or moved | | 87 after the first round (22 added, 65 moved); the final count awaits the second round | signoff-3, 0a7f848 |
| Throughput | one pass at most 422,400 cycles | 422,400 cycles (bench_pass_cycles) | the same netlist | signoff-3, fca2cba |
| Function | testbench from the specification | bench 17 of 17, gatesim 24 of 24; coverage 98.9% of lines, 98.2% of branches | equivalent to the base netlist (not run: no final database) | signoff-3, fca2cba |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20 caught; seven survivors shown to change no output, mutant 93 argued unobservable after R15 | | bench-3, 2393610 |
| Cells | about 31,000 placed (estimate); locked plan 62,000 | 67,938 at synthesis without buffers and ties, 82,710 placed; size PASS | | signoff-3, fca2cba |
| Outline | 4:1, 52% at RTL freeze; die at most 5,650,000 um2 | die 4,740 x 1,189.26 um (5,637,092 um2), 52% placed | the same | signoff-3, fca2cba |
| Pins | samples north west third; AXI east; report east (base) or south middle third (ECO) | all pins on their edges (make check) | report stream in the gap between lane 1 and lane 2 bank 1 | signoff-3 |
| Full scan | every flop on a chain, eight chains | 9,773 scan flops; make scan-sim passes on the final netlist | the base's chains, frozen | signoff-3, fca2cba |
| Macro clock lead | at least 0.8 ns slow, 0.35 ns fast (R8) | 1.262 to 1.429 ns slow, 0.476 to 0.696 ns fast | frozen | signoff-3, fca2cba |
| Electrical | Liberty's limits at every corner, a buffer at each port | electrical PASS, 19 of 19 | one fanout of 9 against 8 after the first round, left to the second | signoff-3, fca2cba |
| Clock slew | 150 ps at the typical corner | clocks PASS, 22 of 22 | not signed off | signoff-3, fca2cba |
| DRC and LVS | no marker, every pin on its net | DRC PASS (main rules), LVS PASS | first round routed with 0 router markers; not signed off | signoff-3, fca2cba |
| Power | on the sustained workload | 94.2 mW | | signoff-3, fca2cba |
| Static IR drop | 2% per rail, fed where the chip's TopMetal2 straps cross the TopMetal1 pins | 0.07% VDD (0.83 mV), 0.09% VSS (1.06 mV) | not run | signoff-3, fca2cba |
| Frozen (ECO) | clock trees, flops, macros, grid, outline, other pins kept | | by construction only: unchanged cells locked, clock cells untouched; not signed off | signoff-3, 0a7f848 |

Figures from the reference model (`python3 model/word_lengths.py`) are in
doc/specification.rst: the fixed-point path is within 0.25 dB of floating point at the true
offset.

## RTL freeze

The RTL was frozen at commit 7b8b89a, the RTL of run signoff-1. Every later RTL change needs
a reason from a report, a review or a failing test, and is listed here.

| Commit | Change | Reason |
|---|---|---|
| eda0067 | reset assertion passes the two synchronizer flops | review finding R11, bench `reset_edges` failed |
| 88202fe | passes and NSSS jobs end at once on overwritten or split samples | review findings R12 and R13, bench `nsss_sample_reset` and `nsss_late` failed |
| 8c4af71, 4b641b8 | held peak search waits for capture after a sample reset | a mutant that `nsss_sample_reset` exposed |
| 2393610 | a START after ABORT waits until the stopped search's peak search has ended | review finding R15, found while answering mutant 93; bench `abort_held` failed |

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
four threads (run ci-4 on fca2cba: placement 6.0, check 0.1, early sign-off 0.7, function 9.3).

## Building

| Target | Result |
|---|---|
| `make synth` | build/acq/1_synth.v and a cell report |
| `make floorplan` | floorplan, macros, pins and power grid (2_2_pdn.odb) |
| `make place` | placed database 3_place.odb with the report stage above the south gap, slow-corner reports, a picture |
| `make scan` | eight stitched chains (4_1_scan.odb) and the chain order |
| `make cts` | clock trees, repair at both corners (4_2_cts.odb) |
| `make route` | port buffers, global route with repair at both corners, detailed route with antenna repair (5_2_route.odb) |
| `make repair` | the routed layout kept when it passes at both corners, else repaired, legalized with unchanged cells locked and routed again (5_3_repair.odb) |
| `make finish` | fill and final checks (6_final.odb) |
| `make gds` | 6_final.gds streamed with KLayout |
| `make views` | Liberty and SPEF at the slow, typical and fast corners, each alone; LEF, netlist, and the SDC of each mode |
| `make eco` | the ECO revision in build/acq_eco/, from the base revision's 6_final.odb and the patches in eco/ |
| `make eco-gds`, `make eco-views` | the ECO revision's GDS and views |
| `make eco-budgets` | the ECO's report and AXI delays at 50% in every corner and mode |
| `make eco-cells` | the cells that the ECO touched, at most 600 |
| `make check` | the floorplan and scan targets on the placed database |
| `make clocks` | insertion, skew, macro clock lead and core-to-control balance |
| `make xcheck` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make scan-sim` | shift simulation through every chain of the final netlist |
| `make ci` | the checks of every landing |
| `make picture` | a picture of the final layout: cell density, macros and pins |
| `make signoff` | both revisions and their views, the own checks above, then `signoff run` for signoff/acq.toml and signoff/acq_eco.toml side by side; a failing own check is reported and the sign-off still runs |

Each stage keeps a stamp with a hash of its inputs and runs again only when their content
changes. `NUM_THREADS` (default 8) is pinned so that runs repeat exactly.
doc/integration.rst tells chip integration how to rebuild each revision and its views.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; acq_tables_pkg.sv is generated by model/gen_tables.py |
| tb/ | the top-level testbench |
| model/ | the numpy reference model, the table and case generators, the word-length confirmation, the NSSS accumulator bound |
| tests/cases/ | bench stimulus and expected results, generated by model/gen_cases.py |
| constraints/ | acq.sdc for the func and shift modes and the flow |
| flow/ | Yosys and OpenROAD scripts by stage, the pin order (pins.cfg), settings (flow.mk) |
| eco/ | the ECO revision's script and its patches to the pin order and the SDC |
| signoff/ | the sign-off configurations of both revisions, their shared part and the locked limits |
| doc/ | specification, interface, design review, integration notes, the generated pin order |
| runs/ | the run table and the records of runs that decided something |

## Open items

- The base revision is not signed off. signoff-3 misses setup by 0.014 ns on one endpoint
  after the new detailed route of its routed repair, and `make clocks` misses its own 0.05 ns
  limit at the fast corner (0.077 ns). Both fixes are committed (a 0.1 ns routed setup margin
  and the measured delay-cell ratio) and wait for the next full run. signoff/pending lists both.
- runs/signoff.csv has no row yet: `make signoff` stopped at the ECO stage in signoff-3, before
  its `signoff run --record`.
- The routed repair and the ECO route every signal net again (about 30 minutes each at eight
  threads). Three tries to keep the untouched nets' wires failed in the detailed router
  (runs/repair-2.rst), so only legalization and global routing are incremental.
- The ECO leaves the antenna diode of `rpt_ready`'s net where the base revision put it, so that
  net keeps a stub of about 1.3 mm towards the old pin (0.19 pF at the port, included in timing).
- Release 1.0 (both revisions signed off from one clean run, `signoff run --release`) has not
  been made.
- Two faults in a START after ABORT remain, found with a trial testbench and not fixed: the
  stopped search's unwritten words take the new START's FRAMES, WINDOW_LENGTH and THRESHOLD,
  and the stopped search's DETECT word sets STATUS LAST_DETECT again after the new START cleared
  it. Each needs its own failing test under the freeze (runs/bench-3.rst).
- IR drop is computed with the supplies ideal at the assumed TopMetal2 crossings; the chip's
  own straps and TopVia2 arrays are not in it (doc/integration.rst, section Power).
- The DRC ran the main rules only. The extra rules, which a release of this size also leaves
  out, ran on signoff-1 and found only minimum-area markers from a flow fault fixed since.
- The first synthesis gave about twice the customer's cell estimate (see runs/place-1.rst).
  The locked limits plan 62,000 cells, twice the specification's estimate of about 31,000.
- Eight mutants survive the bench (four in each draw). runs/bench-2.rst and runs/bench-3.rst
  give the reason for each; the arguments that they change no output are reasoned by hand.
