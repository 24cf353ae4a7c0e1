#!/usr/bin/env python3
"""ECO port budget check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

BUDGET = 0.50
TOLERANCE_NS = 1e-6
PORT_PATTERNS = ["rpt_data*", "rpt_valid", "rpt_ready", "axi_*"]
TYPICAL = "typ_1p20V_25C"

# Read the design and the ECO constraints in one corner and mode, then write back what the
# timer holds, so that every figure comes from the constraints as read.
SESSION = r"""
if {[catch {
  foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
  }
  if {[string match *.odb $::env(BUDGET_NETLIST)]} {
    read_db $::env(BUDGET_NETLIST)
  } else {
    read_verilog $::env(BUDGET_NETLIST)
    link_design $::env(BUDGET_TOP)
  }
  read_sdc $::env(BUDGET_SDC)
  write_sdc -no_timestamp -digits 6 $::env(BUDGET_OUT)
  foreach port [get_ports $::env(BUDGET_PORTS)] {
    puts "budget-port [get_full_name $port] [get_property $port direction]"
  }
} message]} {
  puts "budget-error $message"
  exit 1
}
puts "budget-done"
"""

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.eE+-]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]$")
CLOCK = re.compile(r"^create_clock\s+-name\s+\{?([^\s}]+)\}?\s+-period\s+([0-9.eE+-]+)\b")


def make_variable(name):
    if os.environ.get(name):
        return os.environ[name].split()
    command = ["make", "-s", "--no-print-directory", "-f", "flow/flow.mk",
               "--eval", "print-%: ; @echo $($*)", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        sys.exit(f"eco_budgets: FAIL  can't read {name} from flow/flow.mk: {result.stderr.strip()}")
    return result.stdout.split()


def corner_libraries():
    slow = make_variable("SLOW_LIBS")
    fast = make_variable("FAST_LIBS")

    # Take the typical views from beside the slow ones
    typical = [path.replace("slow_1p08V_125C", TYPICAL) for path in slow]
    if typical == slow or any(TYPICAL not in path for path in typical):
        sys.exit(f"eco_budgets: FAIL  can't find the typical views beside {' '.join(slow)}")
    corners = {"slow": slow, "typical": typical, "fast": fast}
    for corner, paths in corners.items():
        for path in paths:
            if not Path(path).is_file():
                sys.exit(f"eco_budgets: FAIL  {corner} Liberty {path} is missing")
    return corners


def read_constraints(text):
    clocks = {}
    delays = []
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if line.startswith("create_clock"):
            match = CLOCK.match(line)
            if not match:
                raise ValueError(f"unparsed clock: {line}")
            clocks[match.group(1)] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise ValueError(f"unparsed delay: {line}")
            kind, value, options, ports = match.groups()
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", options)
            words = options.split()
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in ports.split():
                delays.append({
                    "kind": kind,
                    "port": port,
                    "value": float(value),
                    "clock": clock.group(1) if clock else None,
                    "sides": sides,
                })
    return clocks, delays


def check_session(ports, clocks, delays):
    misses = []
    figures = {}
    by_port = {}
    for delay in delays:
        if "max" in delay["sides"]:
            by_port.setdefault(delay["port"], []).append(delay)

    for port, direction in sorted(ports.items()):
        wanted = "input" if direction == "input" else "output"
        found = [delay for delay in by_port.get(port, []) if delay["kind"] == wanted]
        if not found:
            misses.append(f"{port} has no -max {wanted} delay")
            continue
        for delay in found:
            clock = delay["clock"]
            if clock not in clocks:
                misses.append(f"{port} -max {wanted} delay has no clock of a known period")
                continue
            period = clocks[clock]
            if abs(delay["value"] - BUDGET * period) > TOLERANCE_NS:
                misses.append(f"{port} -max {wanted} delay {delay['value']:.4f} ns is "
                              f"{100 * delay['value'] / period:.2f}% of {clock} ({period:.3f} ns)")
            group = "rpt" if port.startswith("rpt_") else "axi"
            figures.setdefault((group, wanted, clock, period), set()).add(round(delay["value"], 6))
    return misses, figures


def run_session(corner, mode, libraries, args, work):
    out = work / f"{corner}_{mode}.sdc"
    log = work / f"{corner}_{mode}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       BUDGET_LIBS=" ".join(libraries),
                       BUDGET_NETLIST=args.netlist,
                       BUDGET_TOP=args.top,
                       BUDGET_SDC=args.sdc,
                       BUDGET_OUT=str(out),
                       BUDGET_PORTS=" ".join(PORT_PATTERNS))
    environment.pop("ACQ_MODE", None)
    if args.netlist.endswith(".odb"):
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit"]
    try:
        result = subprocess.run(command, input=SESSION, env=environment, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} timed out after {args.timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "budget-done" not in result.stdout:
        errors = [line for line in result.stdout.splitlines() if line.startswith("budget-error")]
        detail = errors[0] if errors else f"{command[0]} exited with {result.returncode}"
        return None, f"{detail} (see {log})"
    if not out.is_file():
        return None, f"no constraints written (see {log})"
    ports = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "budget-port":
            ports[fields[1]] = fields[2]
    if not ports:
        return None, f"no report or AXI port found (see {log})"
    return (ports, out.read_text()), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="build/acq_eco/src/constraints/acq.sdc")
    parser.add_argument("--netlist", default="build/acq/1_synth.v")
    parser.add_argument("--top", default="acq")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", default="build/acq_eco/budgets")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    for path in (args.sdc, args.netlist):
        if not Path(path).is_file():
            sys.exit(f"eco_budgets: FAIL  {path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = corner_libraries()
    print(f"eco_budgets: {args.sdc} on {args.netlist}, -max delays of "
          f"{' '.join(PORT_PATTERNS)} must be {100 * BUDGET:.0f}% of their clock")

    failed = 0
    for corner, paths in libraries.items():
        for mode in args.modes:
            session, error = run_session(corner, mode, paths, args, work)
            if error:
                print(f"FAIL  {corner:<8} {mode:<6} {error}")
                failed += 1
                continue
            ports, text = session
            try:
                clocks, delays = read_constraints(text)
            except ValueError as problem:
                print(f"FAIL  {corner:<8} {mode:<6} {problem}")
                failed += 1
                continue
            misses, figures = check_session(ports, clocks, delays)

            # Print one line for the corner and mode, then each miss
            summary = []
            for (group, kind, clock, period), values in sorted(figures.items()):
                shown = "/".join(f"{value:.4f}" for value in sorted(values))
                shares = "/".join(f"{100 * value / period:.1f}%" for value in sorted(values))
                summary.append(f"{group} {kind} {shown} ns ({shares} of {clock} {period:.3f} ns)")
            verdict = "FAIL" if misses else "PASS"
            print(f"{verdict}  {corner:<8} {mode:<6} {len(ports)} ports, {'; '.join(summary)}")
            for miss in misses[:20]:
                print(f"      {miss}")
            if len(misses) > 20:
                print(f"      and {len(misses) - 20} more")
            failed += bool(misses)

    if failed:
        print(f"eco_budgets: FAIL  {failed} of {len(libraries) * len(args.modes)} corner and mode sessions")
        sys.exit(1)
    print(f"eco_budgets: PASS  {len(libraries) * len(args.modes)} corner and mode sessions")


if __name__ == "__main__":
    main()
