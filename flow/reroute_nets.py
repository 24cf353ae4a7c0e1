"""Nets over their slew or capacitance limit, unwired to be routed again

Reads a routed database and the electrical report (report_check_types -violators) that the stage
before it wrote, takes the fill out and the wires off the nets of every pin that the report lists
over its slew or capacitance limit, and writes the database, the list of nets to route and a
summary for flow/functional_eco.tcl. A fanout miss, which routing cannot mend, a pin that is not
in the database or a line that is not read fails it.
"""

import argparse
import json
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

SECTIONS = ("max slew", "max capacitance", "max fanout")


def log(message):
    print(f"reroute_nets: {message}", flush=True)


def fail(message):
    sys.exit(f"reroute_nets: FAIL  {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--report", required=True, help="report_check_types -violators of the database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--routes", required=True, help="list of the nets to route")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--fill-cells", nargs="*", default=os.environ.get(
        "FILL_CELLS", "sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1").split())
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        fail(f"{report} is missing")
    tech = Tech()
    design = Design(tech)
    log(f"reading {args.database}")
    design.readDb(args.database)
    block = design.getBlock()

    # The nets of the listed pins
    nets = set()
    section = None
    for line in report.read_text().splitlines():
        text = line.strip()
        if text in SECTIONS:
            section = text
        elif "(VIOLATED)" in text:
            if section is None:
                fail(f"{report}: a miss outside a section: {text}")
            if section == "max fanout":
                fail(f"{report} lists a fanout miss, which routing cannot mend: {text}")
            pin = text.split()[0]
            inst_name, _, term = pin.rpartition("/")
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
            iterm = inst.findITerm(term) if inst else None
            if iterm is None or iterm.getNet() is None:
                fail(f"{report} names {pin}, which is not a connected pin of the database")
            nets.add(iterm.getNet().getName())
        elif text and not text.startswith(("Pin", "---")):
            fail(f"{report}: line not read: {text}")
    log(f"{len(nets)} nets over a slew or capacitance limit in {report}: {' '.join(sorted(nets))}")

    # Take the fill out, so that the router's antenna repair finds free sites, and the wires off
    # the nets
    fillers = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() in args.fill_cells:
            odb.dbInst_destroy(inst)
            fillers += 1
    for name in nets:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    log(f"{fillers} fill cells removed, {len(nets)} nets unwired")

    design.writeDb(args.out)
    Path(args.routes).write_text("".join(f"{name}\n" for name in sorted(nets)))
    Path(args.summary).write_text(json.dumps({"database": args.database, "report": args.report,
                                              "fill_removed": fillers, "added": [], "moved": [],
                                              "nets_changed": sorted(nets)}, indent=1) + "\n")
    log(f"wrote {args.out}, {args.routes} and {args.summary}")


if __name__ == "__main__":
    main()
