"""Floorplan and scan check"""

import argparse
import re
import sys
from pathlib import Path

import odb


def read_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_0-9]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def expand_pins(names):
    pins = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            pins += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            pins.append(name)
    return pins


def read_pin_file(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            edge, start, end, layers, *pins = line.split()
            groups.append((edge, start, end, layers.split(","), expand_pins(pins)))
    return groups


def macro_pattern(key):
    match = re.match(r"^bank([01])_(\d+)$", key)
    if match:
        return rf"lane\D*{match.group(2)}\D.*bank{match.group(1)}"
    return key


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--pins", default=None)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pin_file = args.pins or settings["PIN_FILE"]
    print(f"check_floorplan: {args.odb} against {args.settings} and {pin_file}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    die = box(block.getDieArea())
    check = Check()

    # Sort instances into macros and standard cells
    macro_name = settings["MACRO"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]

    # Utilization over the core
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (sum(map(area, cells)) + sum(map(area, macros))) / core_area
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    check.result("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {core_area / dbu / dbu / 1e6:.3f} mm2 "
                 f"({len(cells)} cells, {len(macros)} macros), window {low:g} to {high:g}%")

    # Macro rows and orientations
    north = sorted((m for m in macros if m.getBBox().yMax() == core[3]), key=lambda m: m.getBBox().xMin())
    south = sorted((m for m in macros if m.getBBox().yMin() == core[1]), key=lambda m: m.getBBox().xMin())
    band = [m for m in macros if m not in north and m not in south]
    wrong = [f"{m.getName()} {m.getOrient()}" for m in north + band if m.getOrient() != "R0"]
    wrong += [f"{m.getName()} {m.getOrient()}" for m in south if m.getOrient() != "MX"]
    wrong += [f"{m.getName()} off the west edge" for m in band if m.getBBox().xMin() != core[0]]
    wrong += [f"{m.getName()} not placed" for m in macros if not m.isPlaced()]
    check.result("macro orientation", not wrong and len(north) == len(south) and macros,
                 f"{len(north)} north R0, {len(south)} south MX, {len(band)} in the band R0"
                 + ("; " + ", ".join(wrong) if wrong else ""))

    # Keep-outs: gaps between macros of a row, and a halo round every macro
    gap_min = round(float(settings["MACRO_GAP_MIN"]) * dbu)
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    keepouts = []
    narrow = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            gap = (west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), west.getBBox().yMax())
            if gap[2] - gap[0] < gap_min:
                narrow.append(f"{(gap[2] - gap[0]) / dbu:.2f} um before {east.getName()}")
            keepouts.append(gap)
    for macro in macros:
        outline = box(macro.getBBox())
        keepouts.append((outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo))
    intruders = [cell.getName() for cell in cells if any(overlaps(box(cell.getBBox()), k) for k in keepouts)]
    check.result("macro gaps", not narrow, f"{gap_min / dbu:g} um at least" + ("; " + ", ".join(narrow) if narrow else ""))
    check.result("keep-outs", not intruders,
                 f"{len(keepouts)} regions, {len(intruders)} cells inside" + (f" (first {intruders[0]})" if intruders else ""))

    # Pins on their edges, in their gaps, on their layers
    by_key = {}
    for macro in macros:
        for key in ["ring_mem0", "ring_mem1", "score_mem"] + [f"bank{b}_{k}" for b in (0, 1) for k in range(8)]:
            if re.search(macro_pattern(key), macro.getName()):
                by_key.setdefault(key, []).append(macro)
    misplaced = []
    listed = set()
    for edge, start, end, layers, pins in read_pin_file(pin_file):
        if len(by_key.get(start, [])) != 1 or len(by_key.get(end, [])) != 1:
            misplaced.append(f"macro {start} or {end} not found once")
            continue
        a, b = box(by_key[start][0].getBBox()), box(by_key[end][0].getBBox())
        axis = 1 if edge in ("east", "west") else 0
        low_end = min(a[axis + 2], b[axis + 2])
        high_end = max(a[axis], b[axis])
        for pin in pins:
            listed.add(pin)
            bterm = block.findBTerm(pin)
            if bterm is None or not bterm.getBPins():
                misplaced.append(f"{pin} missing")
                continue
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    where = box(shape)
                    on_edge = {"north": where[3] == die[3], "south": where[1] == die[1],
                               "east": where[2] == die[2], "west": where[0] == die[0]}[edge]
                    along = (where[axis] + where[axis + 2]) / 2
                    if not on_edge or not low_end <= along <= high_end:
                        misplaced.append(f"{pin} off the {edge} edge between {start} and {end}")
                    if shape.getTechLayer().getName() not in layers:
                        misplaced.append(f"{pin} on {shape.getTechLayer().getName()}")
    signals = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    misplaced += [f"{name} not in the pin file" for name in signals if name not in listed]
    check.result("pin sides", not misplaced,
                 f"{len(signals)} signal pins" + ("; " + ", ".join(misplaced[:5]) if misplaced else ""))

    # Routing layers: signals Metal2 to Metal5, supply pins on TopMetal1, nothing above it
    level = lambda name: tech.findLayer(name).getRoutingLevel()
    problems = []
    if settings["MIN_ROUTING_LAYER"] != "Metal2" or settings["MAX_ROUTING_LAYER"] != "Metal5":
        problems.append(f"signal layers set to {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}")
    if settings["SUPPLY_PIN_LAYER"] != "TopMetal1":
        problems.append(f"supply pins set to {settings['SUPPLY_PIN_LAYER']}")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                name = shape.getTechLayer().getName()
                if supply and name != "TopMetal1":
                    problems.append(f"supply pin {bterm.getName()} on {name}")
                if not supply and not level("Metal2") <= shape.getTechLayer().getRoutingLevel() <= level("Metal5"):
                    problems.append(f"pin {bterm.getName()} on {name}")
    supply_pins = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND") and b.getBPins()]
    if len(supply_pins) < 2:
        problems.append("no supply pins")
    for net in block.getNets():
        top = level("TopMetal1") if net.isSpecial() else level("Metal5")
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} on {layer.getName()}")
                    break
    check.result("routing layers", not problems,
                 "signals Metal2-Metal5, supply TopMetal1" + ("; " + ", ".join(problems[:5]) if problems else ""))

    # Scan flops in place of every flop
    scan_cells = set(settings["SCAN_CELLS"].split())
    scan = [c for c in cells if c.getMaster().getName() in scan_cells]
    plain = [c for c in cells if c.getMaster().getName().startswith("sg13g2_dfrbp")]
    check.result("scan cells", scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")

    print(f"check_floorplan: {'FAILED' if check.failed else 'passed'}, {check.failed} checks failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
