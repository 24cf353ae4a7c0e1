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

Release 1.0 is commit 01bacc3. Run release-1, a clean `make signoff SIGNOFF_ARGS=--record` of
that commit, built both revisions from the RTL and gave SIGNOFF PASS for signoff/acq.toml (base
revision: setup +0.019 ns, hold +0.054 ns) and for signoff/acq_eco.toml (ECO revision: setup
+0.094 ns at the 50% report budget, hold +0.051 ns, 117 touched cells by sign-off's count), in
func and shift at every corner. The project's own checks (check, clocks, xcheck, scan-sim,
eco-budgets, eco-cells) passed in the same run, and `signoff run --release` passed for both
configurations on its databases (runs/release-1.rst). Both revisions are signed off; the open
items below are weaknesses outside sign-off's verdict. runs/final_eco.png shows the ECO
revision's layout, with the report pins in the south gap.

Release 1.1 is commit d99f212. It fixes a START or NSSS_START that follows an ABORT (findings
R16 and R17 of doc/design_review.rst) by a functional ECO on each revision's routed 1.0
database, so that both revisions keep their ports, pins, outline, grid, clock trees and
placement; only the nets whose pins changed and the nets that cross a new cell are routed
again, every other wire is kept. Its RTL and bench are rtl/ and tb/ with the patches of
eco/abort/. Run release-2, a clean `make signoff SIGNOFF_ARGS=--record` of that commit, built
release 1.0 of both revisions from the RTL (with release-1's figures), their 1.1 by the
functional ECO, and gave SIGNOFF PASS for signoff/acq_r11.toml (base revision 1.1: setup
+0.019 ns, hold +0.054 ns, 106 touched cells) and for signoff/acq_eco_r11.toml (ECO revision 1.1: setup +0.193 ns, hold +0.051 ns, 106 touched
cells), in func and shift at every
corner (runs/release-2.rst). The project's own checks (check, clocks, xcheck, r11-xcheck,
eco-budgets, eco-cells, r11-cells, scan-sim on both 1.1 netlists) passed in the same run, and
`make views` wrote both revisions' 1.1 views. `signoff run --release` passed for both configurations on the run's databases, so both
revisions' 1.1 are signed off. Two targets of release 1.1 are not met on this machine (open
items): the release run took 6 hours 12 minutes, over the five hours asked for, and sign-off's
bench runs took 45 to 48 s, over its 40 s.

![Final layout of the base revision, run release-1: cell density in shades of green, macros grey, signal pins red](runs/final.png)

Release 1.2 mends three faults of release 1.1 where an ABORT or an error meets the end of a
search or job (runs/bench-5.rst): its RTL and bench are eco/end/rtl.patch and
eco/end/bench.patch on top of release 1.1's. It goes into each revision's routed 1.1 database by
the same functional ECO (`make r12`, `make r12-eco`), which adds 96 cells and sweeps 37 in each
revision and routes only the changed and crossing nets; ports, pins, outline, grid, clock trees,
scan chains and every other cell stay as in 1.1. The same targets then put an antenna diode
beside each macro input and each gate that a macro drives (1,737 diodes in the base revision,
1,738 in the ECO revision), each on free sites clear of the Metal1 and Metal2 of nets that keep
their wire, and route the nets that the diodes join, because the macros' abstracts hold none of
their own wire: a stricter form of the kit's antenna deck (`make antenna`) found macro inputs
of the 1.0 and 1.1 layouts at up to 231.3 against the ratio of 200 (runs antenna-1 and
release-4), which sign-off's antenna check passes (doc/integration.rst, section Antenna diodes
at the macros).

Run release-5 (runs/release-5.rst), at commit c02a33d, built release 1.0, 1.1 and 1.2 of both
revisions by make from an empty build folder, then ran one `make signoff` on that folder, which
wrote the 1.2 views, ran the own checks and `signoff run --record` of both 1.2 configurations:
SIGNOFF PASS for signoff/acq_r12.toml (base revision 1.2: setup +0.015 ns, hold +0.053 ns) and
for signoff/acq_eco_r12.toml (ECO revision 1.2: setup +0.126 ns, hold +0.051 ns), 31 checks
each, in func and shift at every corner, with 133 touched cells by sign-off's count.
`signoff run --release` of both configurations at commit 9646ce5 gave SIGNOFF PASS for both,
32 checks each, the comparison with the record and the planted faults at the bound of 140
among them: both revisions' 1.2 are signed off. `make r12-cells` passes (133 touched cells
against the goal of 140, the macro diodes counted apart). Two own checks fail as listed misses:
`make antenna` finds no marker in the base revision's GDS and one gate at 200.1 in
the ECO revision's, on a standard cell of its 1.0 route, under the ratio of 220 that sign-off's
notes on this kit let stand (row `antenna` in signoff/pending). `make balance` still fails at
the slow corner in both revisions (row `balance`). Release 1.2 was not built by one `make
signoff` from an empty build folder (open items). Chip integration takes release 1.2:
`build/acq_r12/6_final.*` and `build/acq_eco_r12/6_final.*` with their views from `make views`
(doc/integration.rst).

![Final layout of the base revision's release 1.2, run release-5: cell density in shades of green, macros grey, signal pins red](runs/final_r12.png)

## Targets and measured results

Figures are from run release-1 (commit 01bacc3, release 1.0), which built both revisions in
one clean run, unless the row names another run. "Sign-off" means `signoff run` on that run's
database. release-1 repeated every figure of the earlier runs signoff-4 (base revision, commit
8ba9a4f) and eco-2 (ECO revision, commit e2b3f01) exactly.

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, func and shift, every corner | SIGNOFF PASS, 30 checks; `--release` PASS, 31 checks | SIGNOFF PASS, 31 checks (frozen 10 of 10); `--release` PASS, 32 checks | release-1, 01bacc3 |
| Core clock | 115 MHz (8.696 ns) at slow_1p08V_125C, 5% OCV, 3% setup uncertainty | setup +0.019 ns (sign-off), met | setup +0.094 ns (sign-off) | release-1, 01bacc3 |
| Hold | 50 ps, every corner; 0.15 ns more between core_clk and ctrl_clk (R14) | +0.054 ns (sign-off), both modes, every corner | +0.051 ns (sign-off) | release-1, 01bacc3 |
| Control clock balance | core_clk and ctrl_clk mean arrivals at their registers within 0.05 ns at each corner (specification, Clock trees) | not met on the routed layout: 0.10 ns slow, 0.05 ns fast by sign-off's mean arrivals (4.06 and 3.96 ns, 1.82 and 1.77 ns, run release-2); -0.022 ns slow and +0.005 ns fast only on the estimated wires of make clocks | the base's trees, frozen; the same figures | release-1, 01bacc3; release-2, d99f212 |
| Sample clock | 7.68 MHz, asynchronous | crossings PASS, bounded by set_max_delay 8.696 ns | crossings PASS | release-1, 01bacc3 |
| Modes | func, and shift at 20 MHz | sdc, constrained, exceptions, corners PASS | sdc, constrained, exceptions, corners PASS | release-1, 01bacc3 |
| Report stream budget | 40% base, 50% ECO (4.35 ns) | 40%, sdc PASS | 50% in every corner and mode (make eco-budgets PASS); worst report path +0.082 (ready path) and +1.275 (outputs) ns at slow (flow's extraction); sign-off holds it to 40% only | release-1, 01bacc3 |
| AXI4-Lite budget | 40% base, 50% ECO (8.70 ns) | 40%, sdc PASS | 50% (make eco-budgets PASS) | release-1, 01bacc3 |
| ECO size | at most 600 standard cells added, resized or moved | | 129 by make eco-cells (56 added, 12 of them antenna diodes; 8 resized; 65 moved), 117 by sign-off's eco_cells_touched (44 added, 8 resized, 65 moved); both PASS | release-1, 01bacc3 |
| Throughput | one pass at most 422,400 cycles | 422,400 cycles (bench_pass_cycles) | the same netlist | release-1, 01bacc3 |
| Function | testbench from the specification | bench 17 of 17, gatesim 24 of 24; coverage 98.9% of lines, 98.2% of branches | equivalent to the base netlist (equiv PASS); bench 17 of 17, gatesim 24 of 24 | release-1, 01bacc3 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20 caught (mutants PASS); seven survivors shown to change no output, mutant 93 argued unobservable after R15 | the same bench | release-1, 01bacc3; bench-3, 2393610 |
| Cells | about 31,000 placed (estimate); locked plan 62,000 | 67,938 at synthesis without buffers, 82,742 placed; size PASS | 82,798 placed | release-1, 01bacc3 |
| Outline | 4:1, 52% at RTL freeze; die at most 5,650,000 um2 | die 4,740 x 1,189.26 um (5,637,092 um2), 52% placed, 55.4% after routing; goals PASS | the same outline | release-1, 01bacc3 |
| Pins | samples north west third; AXI east; report east (base) or south middle third (ECO) | all pins on their edges (make check) | report stream in the gap between lane 1 and lane 2 bank 1 | release-1, 01bacc3 |
| Full scan | every flop on a chain, eight chains | 9,773 scan flops; make scan-sim passes on the final netlist | the base's chains, frozen | release-1, 01bacc3 |
| Macro clock lead | at least 0.8 ns slow, 0.35 ns fast (R8) | 1.261 to 1.428 ns slow, 0.476 to 0.696 ns fast | frozen | release-1, 01bacc3 |
| Electrical | Liberty's limits at every corner, a buffer at each port | electrical PASS, 19 of 19 | electrical PASS, 19 of 19 | release-1, 01bacc3 |
| Clock slew | 150 ps at the typical corner | 145.6 ps, clocks PASS (22 of 22) | 146.1 ps, clocks PASS (22 of 22) | release-1, 01bacc3 |
| DRC and LVS | no marker, every pin on its net | DRC PASS (main rules, 0 markers), LVS PASS | DRC PASS (main rules, 0 markers), LVS PASS | release-1, 01bacc3 |
| Power | on the sustained workload | 94.25 mW | 94.26 mW | release-1, 01bacc3 |
| Static IR drop | 2% per rail, fed where the chip's TopMetal2 straps cross the TopMetal1 pins | 0.091% VDD (1.09 mV), 0.088% VSS (1.05 mV) | 0.090% VDD (1.08 mV), 0.088% VSS (1.05 mV) | release-1, 01bacc3 |
| Frozen (ECO) | clock trees, flops, macros, grid, outline, other pins kept | | frozen PASS, 10 of 10: logic, clock tree, placement, outline, ports, pins, pin order, TopMetal1 and TopVia1 unchanged but for the listed report stream | release-1, 01bacc3 |

Release 1.1's figures are from run release-2 (commit d99f212), which built release 1.0 of both
revisions and their 1.1 in one clean run; the function's figures are from the same run's
sign-off.

| Target | Specification | Base revision 1.1 | ECO revision 1.1 | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, func and shift, every corner | SIGNOFF PASS, 31 checks (frozen 9 of 9); `--release` PASS, 32 checks | SIGNOFF PASS, 31 checks (frozen 9 of 9); `--release` PASS, 32 checks | release-2, d99f212 |
| Core clock | 8.696 ns; paths through changed or rerouted nets at least 0.1 ns in the flow's extraction | setup +0.019 ns (sign-off, as 1.0); +0.156 ns through changed or rerouted nets (flow's extraction) | setup +0.193 ns (sign-off; 1.0: +0.094 ns on the `rpt_ready` stub that 1.1 removes); +0.235 ns through changed or rerouted nets | release-2, d99f212 |
| Hold | 50 ps, every corner | +0.054 ns (sign-off) | +0.051 ns (sign-off) | release-2, d99f212 |
| ECO size | a goal from the trials: at most 120 touched cells | 106 touched (79 added, 27 removed; eco_cells_touched PASS); 155 nets with changed pins, 235 routed by the flow, 257 by sign-off's nets_rerouted; make r11-cells PASS: 106 touched, 231 nets with other wiring, none outside the changed, touching or listed nets | 106 touched by sign-off, 107 by make r11-cells (the moved `rpt_ready` diode); 156 nets with changed pins, 237 routed, 260 by nets_rerouted; make r11-cells PASS (233 nets) | release-2, d99f212 |
| Frozen | the 1.0 database's clock tree, placement, outline, ports, pins, pin order, TopMetal1 and TopVia1 | frozen PASS, 9 of 9 | frozen PASS, 9 of 9 | release-2, d99f212 |
| Function | testbench from the specification | bench 17 of 17, gatesim 24 of 24, rtl PASS; coverage 98.906% of lines and 98.188% of branches (the unreachable hold wait left out) | the same RTL; bench 17 of 17, gatesim 24 of 24, rtl PASS | release-2, d99f212 |
| Bench run time | all bench runs under sign-off's 40 s | 45.2 s in sign-off's run, under a load of about 20 at a lower priority; 27.6 s in a quieter run (fn-r11, f3ad104) | 48.2 s in sign-off's run, beside the views and own checks; 46 s in its `--release` run; not met on this machine | release-2; fn-r11 |
| Mutants | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 (mutants PASS), the eight survivors of 1.0 | the same | release-2, d99f212 |
| Full scan | every flop on a chain; scan-sim on both 1.1 netlists | 9,774 flops, the new one in chain 3 (1,548 flops); make r11-scan-sim PASS | 9,774 flops; make r11-scan-sim PASS | release-2, d99f212 |
| DRC and LVS | no marker, every pin on its net | DRC PASS (main rules, 0 markers), LVS PASS | DRC PASS (main rules, 0 markers), LVS PASS | release-2, d99f212 |
| Power, IR drop | on the sustained workload; 2% per rail | 94.26 mW; 0.091% VDD, 0.088% VSS | 94.27 mW; 0.090% VDD, 0.088% VSS | release-2, d99f212 |
| Clock slew, port skew | 150 ps typical; 0.5 ns | 145.6 ps; 0.296 ns | 146.1 ps; 0.297 ns | release-2, d99f212 |
| Release run time | about five hours on a slower machine | 6 h 12 min for the whole release run on 15 cores of 2.0 GHz, where the 1.0 stages took about 1.7 times as long as in release-1; not met (open items) | | release-2, d99f212 |

Release 1.2's figures are from run release-5 (runs/release-5.rst, layouts of commit c02a33d,
with the macro diodes), which built release 1.0, 1.1 and 1.2 of both revisions by make from an
empty build folder; its sign-off runs are `signoff run --record` of both 1.2 configurations at
c02a33d and `signoff run --release` at 9646ce5.

| Target | Specification | Base revision 1.2 | ECO revision 1.2 | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, func and shift, every corner | `--record`: SIGNOFF PASS, 31 checks; `--release`: SIGNOFF PASS, 32 checks (record and faults among them) | `--record`: SIGNOFF PASS, 31 checks; `--release`: SIGNOFF PASS, 32 checks | release-5, c02a33d and 9646ce5 |
| Core clock | 8.696 ns; paths through changed or rerouted nets at least 0.1 ns in the flow's extraction | setup +0.015 ns (sign-off); +0.007 ns in the flow's extraction; through changed or rerouted nets +0.113 ns (patch) and +0.703 ns (diode nets) | setup +0.126 ns (sign-off); +0.122 ns in the flow's extraction; through changed or rerouted nets +0.134 and +0.829 ns | release-5, c02a33d |
| Hold | 50 ps, every corner | +0.053 ns (sign-off) | +0.051 ns (sign-off) | release-5, c02a33d |
| Antenna | no net over the technology LEF's ratios | sign-off's antenna PASS; `make antenna` (stricter deck, macros' own metal): PASS, no marker | sign-off's antenna PASS; `make antenna`: FAIL, one gate at 200.1 on a standard cell of the 1.0 route (listed) | release-5, c02a33d |
| ECO size | at most 600 standard cells (specification); the goal 140 | 133 by eco_cells_touched (PASS, diodes left out); make r12-cells PASS: 133 (96 added, 37 removed), the 1,737 macro diodes apart, 1,665 rerouted nets, none outside the changed, touching or listed nets | 133 by eco_cells_touched (PASS); make r12-cells PASS: 133, 1,738 macro diodes apart, 1,662 rerouted nets | release-5, c02a33d |
| Frozen | the 1.1 database's clock tree, placement, outline, ports, pins, pin order, TopMetal1 and TopVia1 | frozen PASS, 9 of 9 (37 swept gates listed) | frozen PASS, 9 of 9 | release-5, c02a33d |
| Function | testbench from the specification | bench 17 of 17, gatesim 24 of 24, rtl PASS; coverage 98.909% of lines, 98.381% of branches | the same RTL; bench 17 of 17, gatesim 24 of 24, rtl PASS | release-5, c02a33d |
| Bench run time | all bench runs under sign-off's 40 s | sign-off's bench check noted no run over 40 s | the same | release-5, c02a33d |
| Mutants | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 (mutants PASS) | 26 of 30, 16 of 20 | release-5, c02a33d |
| Full scan | every flop on a chain; scan-sim on both 1.2 netlists | 9,774 flops, the chains of 1.1; make r12-scan-sim PASS | make r12-scan-sim PASS | release-5, c02a33d |
| Control clock balance | mean arrivals within 0.05 ns at each corner | not met: 0.113 ns slow, 0.054 ns fast by sign-off's mean arrivals; make balance FAIL at slow, +0.121 ns, +0.044 ns fast (own extraction) | not met: 0.108 ns slow, 0.052 ns fast (sign-off); make balance FAIL at slow, +0.116 ns; +0.042 ns fast | release-5, c02a33d |
| DRC and LVS | no marker, every pin on its net | DRC PASS (main rules), LVS PASS | DRC PASS (main rules), LVS PASS | release-5, c02a33d |
| Power, IR drop | on the sustained workload; 2% per rail | 94.33 mW; 0.092% VDD, 0.088% VSS | 94.33 mW; 0.091% VDD, 0.088% VSS | release-5, c02a33d |
| Clock slew, port skew | 150 ps typical; 0.5 ns | 145.5 ps; 0.297 ns | 146.0 ps; 0.297 ns | release-5, c02a33d |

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
| f3ad104 (eco/abort/rtl.patch, release 1.1) | a START ends the stopped peak search, whose unwritten words are dropped, and clears LAST_DETECT after it; a START or NSSS_START drops the stopped NSSS job's unwritten word | review findings R16 and R17; bench `abort_config`, `abort_status`, `abort_late_pass`, `abort_nsss_start`, `abort_nsss_search` and the 1.1 form of `abort_held` failed on the 1.0 RTL (runs/bench-4.rst) |
| eco/end/rtl.patch (release 1.2) | an ABORT before every lane result is in drops the peak search; a final flag of a stream that an ABORT or an error halts completes nothing; an ERROR word that the FIFO takes in the cycle of an ABORT comes with its events | bench `abort_lanes`, `error_last_read` and `abort_error` failed on the 1.1 RTL (runs/bench-5.rst) |

## What you need

- `signoff`, the machine's sign-off command, which judges the project (only SIGNOFF PASS is
  signed off)
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout (with the kit's
  antenna deck, which `make antenna` copies at run time and makes stricter)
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
`signoff run signoff/acq.toml --only lock,design,faults`, then
`make r12-sources` and `signoff run signoff/acq_r12.toml --only design,bench,coverage,mutants` on
release 1.2's RTL and bench. The 1.0 RTL and bench are frozen, so CI runs only the lock, design
and fault checks of signoff/acq.toml; release-1 gives their bench, coverage and mutant figures. `.ci/run`
installs what it needs and calls it. On a clean clone with an empty HOME its stages took
20 minutes at eight threads beside a sign-off run at seven (run ci-26 on 06eb7bb: placement
8.6, check 0.1, early sign-off 1.4, 1.0 faults 0.3, 1.2 sources 0.0, 1.2 function 9.8).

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
| `make base-views` | the base revision's 1.0 views: Liberty and SPEF at the slow, typical and fast corners, each alone; LEF, netlist, and the SDC of each mode |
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
| `make signoff-r10` | release 1.0 as run release-1 made it: both revisions and their views, the own checks above, then `signoff run` for signoff/acq.toml and signoff/acq_eco.toml side by side |
| `make r11-sources`, `make r11-synth` | release 1.1's RTL and bench (rtl/ and tb/ with the patches of eco/abort/) in build/r11/src, and its synthesized netlist build/r11/1_synth.v |
| `make r11-patch`, `make r11-eco-patch` | the functional ECO's patch, computed from the two netlists, on the base and ECO revision's routed 1.0 database (build/acq_r11/ and build/acq_eco_r11/ 6_1_patched.odb), checked equal to the corrected netlist |
| `make r11`, `make r11-eco` | the patched nets routed with every other wire held, fill, and the paths through them timed against a 0.1 ns setup margin (6_final.odb) |
| `make r11-gds`, `make r11-eco-gds` | release 1.1's GDS |
| `make r11-cells`, `make r11-scan-sim`, `make r11-xcheck` | the functional ECO's touched cells and rerouted nets against each 1.0 database, the shift simulation of both 1.1 netlists, the reset simulation of the corrected netlist |
| `make r12-sources`, `make r12-synth`, `make r12-patch`, `make r12-eco-patch`, `make r12`, `make r12-eco`, `make r12-gds`, `make r12-eco-gds` | release 1.2 (rtl/ and tb/ with the patches of eco/abort/ and eco/end/) in build/r12/src, its netlist, and the functional ECO on each revision's routed 1.1 database (build/acq_r12/, build/acq_eco_r12/): stage `r12` routes the patch (6_2_routed.odb), stage `diodes` puts an antenna diode beside each macro input and each gate that a macro drives, on free sites clear of held nets' Metal1 and Metal2 (flow/diode_spots.py), stage `r12d` routes the nets that the diodes join, and stages `slew` and `r12e` route again on Metal2 to Metal5 any net that misses a slew or capacitance limit (6_final.odb) |
| `make views` | the views of both revisions' 1.2 |
| `make r12-cells`, `make r12-scan-sim`, `make r12-xcheck` | the own checks of the 1.2 ECO against each 1.1 database |
| `make balance` | core_clk and ctrl_clk mean arrivals at their registers on each revision's routed, extracted 1.2, slow and fast corner, failing above 0.05 ns |
| `make antenna` | a stricter form of the kit's antenna deck on each revision's 1.2 GDS, with the macros' own metal and gates (flow/antenna_strict.py); it fails on any gate at a cumulative ratio of 200 or more |
| `make signoff` | release 1.2 in one run (flow/release.sh): both revisions' 1.0 layouts, their 1.1 and 1.2 by the functional ECOs, the 1.2 views, the own checks (`antenna` among them), and `signoff run` for signoff/acq_r12.toml and signoff/acq_eco_r12.toml; each part's time goes to build/logs/release_times.txt; a failing own check with a row of its name in signoff/pending is a listed miss |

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
| eco/ | the ECO revision's script and its patches to the pin order and the SDC; abort/ and end/, the patches of releases 1.1 and 1.2 to the RTL and bench |
| signoff/ | the sign-off configurations of both revisions in 1.0, 1.1 and 1.2, their shared parts, the locked limits, and the pending list |
| doc/ | specification, interface, design review, integration notes, the generated pin order |
| runs/ | the run table and the records of runs that decided something |

## Open items

- The specification (Clock trees) holds the mean arrivals of `core_clk` and `ctrl_clk` at their
  registers within 0.05 ns at each corner. The trees meet it on the estimated wires of
  `make clocks`, but not on the routed and extracted layouts. On the delivered release 1.2
  layouts (run release-5) sign-off gives the base revision's core_clk 4.064 ns and ctrl_clk
  3.951 ns at the slow corner (0.113 ns apart) and 1.824 and 1.771 ns at the fast corner
  (0.054 ns), and the ECO revision's 4.060 and 3.952 ns (0.108 ns) and 1.823 and 1.771 ns
  (0.052 ns). `make balance`, sign-off's mean arrival over the project's own extraction (the
  platform's rules scaled by 1.12 and 0.88), fails above 0.05 ns: +0.121 and +0.116 ns at the
  slow corner (FAIL), +0.044 and +0.042 ns at the fast corner, where its extraction passes what
  sign-off's misses by 2 to 4 ps. The routed wires of the deeper core tree add more delay than
  the estimate that balanced the trees, and each release keeps the trees of 1.0, so the miss
  is listed (row `balance` in signoff/pending) and not mended. `make balance` passes with
  `CTRL_BALANCE_LIMIT=0.2`. doc/integration.rst and *Acq interface* give the rule for the chip
  tree: both pins get `core_clk`'s insertion delay, within 0.15 ns.
- The base revision closes with little margin: +0.015 ns of setup by sign-off and +0.007 ns in
  the flow's extraction (run release-5), on a core-to-control path (`core_acknowledge` to
  `axi_rdata[1]`). In release-1 the detailed route took setup from
  -0.039 ns (global route) to -0.959 ns: fourteen nets, most of them the `u_ring.captured0`
  outputs and one clock gate's enable, came out at up to 0.43 pF against the 0.30 pF limit
  after the global route had estimated them inside it. The routed repair closes them. Study
  rc-1 (runs/rc-1.rst, `flow/net_layers.tcl` on signoff-4's routed database, which release-1
  rebuilt byte for byte) found the cause:
  those nets go round the NSSS score memory on about 1.3 mm of Metal5, and the platform's layer
  RC gives Metal5 less than half the capacitance per um that the extraction gives there. A
  correlated Metal5 layer RC and a placement that keeps those loads north of the memory are not
  made, since the release builds the base revision's flow as it stands.
- Release 1.0's routed repair and ECO route every signal net again (about 20 minutes a detailed
  route at eight threads), and release 1.1 rebuilds them as they are. Three tries to keep the
  untouched nets' wires failed there (runs/repair-2.rst); release 1.1's functional ECO keeps
  them by holding them as special nets in a scratch session.
- Release 1.0's ECO revision leaves the antenna diode of `rpt_ready`'s net where the base
  revision put it, so that net keeps a stub of about 1.3 mm towards the old pin (0.19 pF at the
  port, included in timing). Release 1.1 moves the diode beside the port's buffer.
- `make eco-cells` counts 129 touched cells in release-1, and sign-off's own goal
  `eco_cells_touched` 117. The two count differently (the project's count includes the
  12 antenna diodes); both are far below 600.
- The release run of 1.1 took 6 hours 12 minutes here (run release-2, time by part in runs/release-2.rst),
  on a machine of 2.0 GHz cores whose 1.0 stages ran about 1.7 times as long as release-1's:
  over the five hours asked for. Most of it is release 1.0 itself, which the run rebuilds as
  released: the base revision's routed repair and the ECO revision's two rounds each route
  every signal net again (about 45 minutes a detailed route here), and the ECO revision's 1.0
  must wait for the base's. Release 1.1's own part on that path is the ECO revision's
  functional ECO (21 minutes) and its sign-off (45 minutes). Release 1.2 was built target by
  target in run release-5, with two faults of its new stages mended between them, and one
  `make signoff` then ran on the built folder, so its time as one `make signoff` from an empty
  folder is not measured. On this machine's cores its parts took 57 minutes (base 1.0), 42
  (ECO 1.0, after the base), about 6 for each revision's 1.1, about 19 for each revision's
  1.2 with its diode stages, and 35 for the views, own checks and both `--record` sign-offs
  side by side (runs/release-5.rst).
- Sign-off's bench runs took 45.2 s in all in the base revision's 1.1 sign-off of release-2
  (the process at a lower priority under a load of about 20) and 48.2 s in the ECO revision's
  (beside the views and own checks), and 46 s in the ECO revision's `--release` run with only
  a CI run beside it: over sign-off's 40 s on this machine, whose cores are about 1.7 times
  slower than the ones that gave 27.6 s in run fn-r11. Release 1.2's bench, with the runs of
  its three new tests, took 43 to 44 s in release-3's three 1.2 sign-off runs that passed, each
  beside another sign-off or a CI run, and 54.9 s in the base revision's first `--record` run
  beside two layout stages. In run release-5's 1.2 sign-off runs sign-off gave no such note.
  Sign-off only notes it; the bench was not made faster, and this target of release 1.1 is
  not met here.
- Metal1 to Metal5 are not held in [frozen]: the ECO routes its nets on Metal2 and Metal3, but
  the wires taken off the changed and swept nets had run on every signal layer, so each of
  those layers differs from 1.0. TopMetal1 and TopVia1 are held.
- The functional ECO routes again the 80 and 81 nets whose Metal1 or Metal2 crosses a new
  cell, besides the changed nets, since their held wires covered the new cells' pins. The new
  cells are placed where fill was, without regard to the wires above them.
- The functional ECO copies the changed registers' cones as the corrected netlist maps them,
  because ABC mapped 4,628 register inputs differently there. Its 64 logic cells are the
  weakest of their kind, so 12 buffers drive their long nets.
- IR drop is computed with the supplies ideal at the assumed TopMetal2 crossings; the chip's
  own straps and TopVia2 arrays are not in it (doc/integration.rst, section Power).
- `make antenna`, a stricter form of the kit's antenna deck that counts a diode or a driver
  for a layer only once the metal up to that layer joins it and reads the metal and gates
  inside the macros, finds no marker in the base revision's release 1.2 and one gate over the
  ratio of 200 in the ECO revision's (run release-5): 200.1 from Metal4 up on an input of the
  standard cell `_225675_`, on a net of the ECO revision's 1.0 route that no macro pin joins,
  which run antenna-1 found at the same ratio. It is under the ratio of 220 that sign-off's
  notes on this kit let stand, and listed (row `antenna`). Sign-off's antenna check passes
  both layouts. Release 1.2's diodes leave out the 2,080 macro pins (2,079 in the ECO
  revision) whose nets already have Liberty's fanout limit of 8 loads, mostly tie cells' nets
  of the BIST and unused inputs and the buffers of eight `A_BM` pins each, since a diode is a
  load as well, and the macros' clock pins, whose nets belong to the clock trees; `make
  antenna` judges those nets too.
- Release 1.2's stage `diodes` moves a diode up to `DIODE_DISTANCE` (20 um) from where the
  legalizer put it beside its pin, to free sites clear of held nets' Metal1 and Metal2: 552 and
  557 diodes moved, up to 15.30 um (run release-5). A diode that finds no such spot stays and
  its crossing nets are routed again; none did in release-5.
- The functional route stages do not stop on a slew, capacitance or fanout miss: they write it
  to `reports/<stage>_final_electrical.txt`, which release 1.2's stage `slew` reads. Stage
  `slew` mends only slew and capacitance misses, by routing the nets again on Metal2 to
  Metal5 in stage `r12e`, and fails on a fanout miss. In run release-5 it found none, and
  `r12e` routed no net.
- The DRC ran the main rules only. Sign-off leaves the kit's extra rules out for a release of
  over 10,000 cells; they ran on signoff-1 and found only minimum-area markers from a flow fault
  fixed since.
- The first synthesis gave about twice the customer's cell estimate (see runs/place-1.rst).
  The locked limits plan 62,000 cells, twice the specification's estimate of about 31,000.
- Eight mutants survive the bench (four in each draw). runs/bench-2.rst and runs/bench-3.rst
  give the reason for each; the arguments that they change no output are reasoned by hand.
