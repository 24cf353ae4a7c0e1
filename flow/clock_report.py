#!/usr/bin/env python3
"""Clock tree figures"""

import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

# Dump each register's and each macro's clock arrival at both corners. The arrival is the
# one that the SDC's port budgets use, midway between early and late.
ARRIVALS = r"""
set flow_corners {slow fast}
source flow/load.tcl
read_db $::env(CLOCK_REPORT_ODB)
source $::env(RC_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      puts "arrival register $clock $corner [sta::get_full_name $pin] $time"
    }
  }
}
foreach inst [get_cells -filter "ref_name == $::env(MACRO)" *] {
  set pin [get_pins -of_objects $inst -filter "name == A_CLK"]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      puts "arrival macro $clock $corner [sta::get_full_name $pin] $time"
    }
  }
}
"""


def read_arrivals(odb, threads):
    environment = dict(os.environ, CLOCK_REPORT_ODB=odb)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads)]
    result = subprocess.run(command, input=ARRIVALS, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"clock_report: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    registers = {}
    macros = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "arrival":
            continue
        _, kind, clock, corner, pin, seconds = fields
        table = registers if kind == "register" else macros
        table.setdefault((clock, corner), {})[pin] = float(seconds) * 1e9
    if not registers:
        sys.exit("clock_report: no register arrivals, so the clocks are not propagated")
    return registers, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    advance_limit = {"slow": float(os.environ["MACRO_ADVANCE_SLOW"]), "fast": float(os.environ["MACRO_ADVANCE_FAST"])}
    balance_limit = float(os.environ["CTRL_BALANCE_LIMIT"])
    print(f"clock_report: reading arrivals from {args.odb}", flush=True)
    registers, macros = read_arrivals(args.odb, args.threads)
    lines = []
    failures = []

    # Insertion delay and skew of each tree
    lines.append(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    means = {}
    for (clock, corner), pins in sorted(registers.items()):
        times = list(pins.values())
        means[clock, corner] = statistics.fmean(times)
        lines.append(f"{clock:<10} {corner:<6} {len(times):>6} {min(times):>8.3f} {means[clock, corner]:>8.3f} "
                     f"{max(times):>8.3f} {max(times) - min(times):>8.3f}")

    # Control clock against the core clock
    lines.append("")
    for corner in ("slow", "fast"):
        difference = means["core_clk", corner] - means["ctrl_clk", corner]
        lines.append(f"core_clk mean minus ctrl_clk mean at {corner}: {difference:.3f} ns")
        if abs(difference) > balance_limit:
            failures.append(f"core_clk and ctrl_clk differ by {difference:.3f} ns at {corner}, limit {balance_limit} ns")

    # Macro clock advance on the mean flop arrival
    lines.append("")
    lines.append(f"{'macro clock pin':<48} {'corner':<6} {'arrival ns':>10} {'advance ns':>10}")
    for (clock, corner), pins in sorted(macros.items()):
        for pin, time in sorted(pins.items()):
            advance = means[clock, corner] - time
            lines.append(f"{pin:<48} {corner:<6} {time:>10.3f} {advance:>10.3f}")
            if advance < advance_limit[corner]:
                failures.append(f"{pin} is {advance:.3f} ns ahead at {corner}, needs {advance_limit[corner]} ns")
    count = sum(len(pins) for pins in macros.values())
    if count == 0:
        failures.append("no macro clock pin has a clock arrival")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"clock_report: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
