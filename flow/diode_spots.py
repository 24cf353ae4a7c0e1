"""Move antenna diodes off the low metal of nets that would otherwise be routed again

Reads a database with new antenna diodes (flow/patch_database.py --macro-diodes), the list of nets
that the next route takes anyway and the patch summary that names the diodes. A diode whose box,
with the margin that flow/nets_over_cells.py takes, overlaps a Metal1 or Metal2 wire or via of
another signal net forces that net's wire off in the next route. Each such diode goes to the
nearest free row sites within the search distance whose box, with the margin, touches no such
wire, no other cell, no placement blockage and no macro's halo; a diode with no such spot stays
where it is and is listed. Writes the database and adds the moves to the summary. A diode that
is not in the database, or a placement that check_placement rejects, fails it.
"""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

LOW_LAYERS = {"Metal1", "Metal2"}
BUCKET = 10.0  # um, side of the squares of the wire index


def log(message):
    print(f"diode_spots: {message}", flush=True)


def fail(message):
    sys.exit(f"diode_spots: FAIL  {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Index:
    """Rectangles in squares of BUCKET um, each with its owner"""

    def __init__(self, dbu):
        self.size = round(BUCKET * dbu)
        self.squares = defaultdict(list)

    def keys(self, box):
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                yield (i, j)

    def add(self, box, owner):
        for key in self.keys(box):
            self.squares[key].append((box, owner))

    def hits(self, box):
        found = set()
        for key in self.keys(box):
            for other, owner in self.squares.get(key, ()):
                if overlaps(box, other):
                    found.add(owner)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--summary", required=True, help="the patch summary, which names the diodes; moves are added")
    parser.add_argument("--routes", required=True, help="nets that the next route takes anyway, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.3, help="um round each cell, as nets_over_cells.py takes")
    parser.add_argument("--distance", type=float, default=20.0, help="um that a diode may move")
    parser.add_argument("--macro-halo", type=float, required=True, help="um kept free round each macro")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    log(f"reading {args.database}")
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    margin = round(args.margin * dbu)
    reach = round(args.distance * dbu)
    summary = json.loads(Path(args.summary).read_text())
    skip = set(Path(args.routes).read_text().split())
    diodes = []
    for entry in summary["macro_diodes"]:
        inst = block.findInst(entry["name"])
        if inst is None:
            fail(f"{entry['name']} is not in {args.database}")
        diodes.append(inst)
    if not diodes:
        fail(f"{args.summary} names no macro diode")

    # Index the low metal of every signal net that keeps its wire
    wires = Index(dbu)
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in skip or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {item.getTechLayer().getName()}
                if layers & LOW_LAYERS:
                    wires.add((item.xMin(), item.yMin(), item.xMax(), item.yMax()), net.getName())
                    shapes += 1
    log(f"{shapes} Metal1 and Metal2 shapes of nets that keep their wire")

    # Cells, blockages and macro halos, row by row
    rows = sorted(((row.getBBox().yMin(), row) for row in block.getRows()), key=lambda item: item[0])
    cells = Index(dbu)
    moving = {inst.getName() for inst in diodes}
    for inst in block.getInsts():
        if inst.getName() in moving or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cells.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), inst.getName())
        if inst.getMaster().isBlock():
            halo = round(args.macro_halo * dbu)
            cells.add((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo), inst.getName())
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        cells.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), "blockage")

    def crossing(inst, x, y):
        width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
        own = inst.findITerm("A").getNet().getName()
        return wires.hits((x - margin, y - margin, x + width + margin, y + height + margin)) - {own}

    def free(inst, row, x):
        width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
        box = row.getBBox()
        y = box.yMin()
        if x < box.xMin() or x + width > box.xMax():
            return False
        return not cells.hits((x + 1, y + 1, x + width - 1, y + height - 1))

    def occupy(inst):
        box = inst.getBBox()
        cells.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), inst.getName())

    # The diodes that lie clear stay, and hold their sites before any other moves
    crossing_diodes = []
    for inst in diodes:
        if crossing(inst, *inst.getLocation()):
            crossing_diodes.append(inst)
        else:
            occupy(inst)
    clear = len(diodes) - len(crossing_diodes)
    moved = stuck = 0
    farthest = 0
    for inst in crossing_diodes:
        x0, y0 = inst.getLocation()
        best = None
        for row_y, row in rows:
            if abs(row_y - y0) > reach:
                continue
            site = row.getSite().getWidth()
            origin = row.getOrigin()[0]
            span = reach - abs(row_y - y0)
            first = origin + max(0, (x0 - span - origin) // site) * site
            for x in range(first, x0 + span + 1, site):
                distance = abs(x - x0) + abs(row_y - y0)
                if distance > reach or (best is not None and distance >= best[0]):
                    continue
                if free(inst, row, x) and not crossing(inst, x, row_y):
                    best = (distance, x, row)
        if best is None:
            stuck += 1
            log(f"{inst.getName()} ({inst.findITerm('A').getNet().getName()}) stays over "
                f"{' '.join(sorted(crossing(inst, x0, y0)))}: no clear spot within {args.distance:g} um")
            occupy(inst)
            continue
        distance, x, row = best
        inst.setOrient(row.getOrient())
        inst.setLocation(x, row.getBBox().yMin())
        inst.setPlacementStatus("PLACED")
        occupy(inst)
        moved += 1
        farthest = max(farthest, distance)
        summary.setdefault("diode_moves", []).append(
            {"name": inst.getName(), "from": [x0 / dbu, y0 / dbu], "to": [x / dbu, row.getBBox().yMin() / dbu]})

    if design.evalTclString('expr {[catch {check_placement -verbose}] ? "fail" : "pass"}') != "pass":
        fail("check_placement rejects the diodes' places")
    log(f"{len(diodes)} diodes: {clear} clear where placed, {moved} moved up to {farthest / dbu:.2f} um, "
        f"{stuck} left over other nets' low metal")
    summary["diode_spots"] = {"clear": clear, "moved": moved, "stuck": stuck, "farthest_um": farthest / dbu}
    design.writeDb(args.out)
    log(f"wrote {args.out}")
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    log(f"wrote {args.summary}")


if __name__ == "__main__":
    main()
