#!/usr/bin/env python3
"""Four-state reset check of the synthesized netlist"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAM = KIT / "sg13g2_sram" / "verilog"
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def log(message):
    print(f"xcheck: {message}", flush=True)


def delayed_cell_models(build, delay, log=log):
    """Give every flop output a small delay, because with zero-delay outputs a flop behind a
    clock gate or buffer samples its neighbour's new value instead of the old one."""
    text = (CELLS / "sg13g2_stdcell.v").read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    changed = 0
    for index, module in enumerate(modules):
        if delay > 0 and "ihp_dff" in module:
            module, count = re.subn(r"(?m)^(\s*)(buf|not) \((Q|Q_N),", rf"\1\2 #({delay}) (\3,", module)
            modules[index] = module
            changed += count
    path = build / "sg13g2_stdcell_delayed.v"
    path.write_text("".join(modules))
    log(f"cell models copied to {path}, {changed} flop outputs delayed by {delay} ns")
    return path


def drop_reset(netlist, build, port):
    """Write a copy of the netlist in which the flop driving PORT never sees its reset."""
    text = netlist.read_text()
    pattern = re.compile(r"(sg13g2_\w*dfrbp\w*\s+\S+\s*\(\s*[^;]*?\.Q\(" + re.escape(port) +
                         r"\)[^;]*?\.RESET_B\()([^)]*)(\))")
    text, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"xcheck: no flop with a reset drives {port}")
    path = build / f"netlist_no_reset_{port}.v"
    path.write_text(text)
    log(f"wrote {path}, the reset of the flop driving {port} tied off")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/acq/1_synth.v")
    parser.add_argument("--build", type=Path, default=ROOT / "build/verify/xcheck")
    parser.add_argument("--q-delay", type=float, default=0.05, help="flop output delay in ns, 0 for the kit's models")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="tie off the reset of the flop driving this output, to see the check fail")
    args = parser.parse_args()
    started = time.time()

    if not args.netlist.is_file():
        log(f"FAIL, {args.netlist} not found (make synth)")
        return 1
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.drop_reset:
        netlist = drop_reset(netlist, args.build, args.drop_reset)
    cells = delayed_cell_models(args.build, args.q_delay)

    # Compile
    image = args.build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "xcheck_tb",
               str(ROOT / "tests/xcheck_tb.sv"), str(netlist),
               str(SRAM / f"{MACRO}.v"), str(SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               str(cells), str(CELLS / "sg13g2_udp.v")]
    log(f"compiling {netlist}")
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(errors[-20:]))
        log("FAIL, the netlist does not compile")
        return 1
    log(f"compiled in {time.time() - started:.0f} s")

    # Simulate
    verdict = None
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, text=True, cwd=args.build)
    for line in process.stdout:
        line = line.rstrip()
        print(line, flush=True)
        if line in ("XCHECK PASS", "XCHECK FAIL"):
            verdict = line.split()[1]
    process.wait()

    seconds = time.time() - started
    if process.returncode != 0 or verdict is None:
        log(f"FAIL, the simulation ended without a verdict ({seconds:.0f} s)")
        return 1
    if verdict != "PASS":
        log(f"FAIL on {netlist.name} ({seconds:.0f} s)")
        return 1
    log(f"PASS on {netlist.name}, no control output unknown after reset ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
