"""Routed nets whose low metal crosses given cells"""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--summary", required=True, help="the patch summary, whose added and moved cells count")
    parser.add_argument("--skip", required=True, help="nets that are routed anyway, one a line")
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2"])
    parser.add_argument("--margin", type=float, default=0.3, help="um around each cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell sizes and the patch's new and moved cells
    # A MACRO statement starts a line and ends with the name; the word also appears, indented,
    # among the property definitions
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", Path(args.cell_lef).read_text(),
                        re.S | re.M)}
    summary = json.loads(Path(args.summary).read_text())
    cells = set(summary["added"]) | set(summary["moved"])
    skip = set(Path(args.skip).read_text().split())
    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    margin = round(args.margin * dbu)

    # Find the cells' boxes
    boxes = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, master, x, y = match.groups()
        if name in cells:
            width, height = sizes[master]
            boxes.append((int(x) - margin, int(y) - margin, int(x) + round(width * dbu) + margin,
                          int(y) + round(height * dbu) + margin))
    if len(boxes) != len(cells):
        sys.exit(f"nets_over_cells: FAIL  found {len(boxes)} of the {len(cells)} cells in {args.def_file}")

    # Take each wire segment on the low layers and test it against every box
    crossing = set()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    net = None
    for line in nets.splitlines():
        line = line.strip()
        if line.startswith("- "):
            net = line.split()[1]
            continue
        match = re.match(r"(?:\+ ROUTED|NEW) (\S+)", line)
        if not match or net in skip or net in crossing or match.group(1) not in args.layers:
            continue
        xs, ys = [], []
        x = y = None
        for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
            x = int(px) if px != "*" else x
            y = int(py) if py != "*" else y
            xs.append(x)
            ys.append(y)
        if xs and any(max(xs) >= box[0] and min(xs) <= box[2] and max(ys) >= box[1] and min(ys) <= box[3]
                      for box in boxes):
            crossing.add(net)
    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(crossing)))
    print(f"nets_over_cells: {len(crossing)} routed nets cross the {len(boxes)} new and moved cells on "
          f"{' and '.join(args.layers)}; wrote {args.out}")


if __name__ == "__main__":
    main()
