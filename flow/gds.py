#!/usr/bin/env python3
"""GDS stream-out of acq"""

import argparse
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# GDS layers of the metals, with the datatypes of pin shapes and pin labels
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, TEXT = 2, 25


def technology(args, folder):
    # Copy the platform's .lyt and .map, and give the copy absolute LEF paths, because the
    # reader looks for relative ones beside the DEF and silently drops every via it misses.
    folder.mkdir(parents=True, exist_ok=True)
    layer_map = folder / Path(args.map).name
    shutil.copyfile(args.map, layer_map)
    tech_file = folder / Path(args.lyt).name
    text = Path(args.lyt).read_text()
    lefs = "".join(f"<lef-files>{Path(lef).resolve()}</lef-files>" for lef in args.lef)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lefs, text, count=1, flags=re.S)
    text = re.sub(r"<map-file>.*?</map-file>", lambda match: f"<map-file>{layer_map.resolve()}</map-file>", text)
    tech_file.write_text(text)
    print(f"gds: technology copied to {tech_file}", flush=True)

    tech = kdb.Technology()
    tech.load(str(tech_file))
    options = tech.load_layout_options
    options.lefdef_config.map_file = str(layer_map.resolve())
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    options = technology(args, out.parent / "klayout")

    # Read the routed DEF
    routed = kdb.Layout()
    routed.read(args.def_file, options)
    top = routed.cell(args.design)
    print(f"gds: read {args.def_file}", flush=True)

    # Empty every cell read from LEF, keeping the vias, so that the kit's GDS fills them
    masters = {routed.cell(index).name for index in top.each_child_cell()}
    for cell in routed.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        routed.read(gds)
        print(f"gds: merged {gds}", flush=True)

    # Copy the design's tree alone into the output
    final = kdb.Layout()
    final.dbu = routed.dbu
    final_top = final.create_cell(args.design)
    final_top.copy_tree(top)

    # Stop on a master that no GDS supplied
    empty = sorted(name for name in masters if not name.startswith("VIA_") and final.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters: {' '.join(empty[:10])}")
    orphans = [cell.name for cell in final.each_cell() if cell.cell_index() != final_top.cell_index()
               and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside the design's tree: {' '.join(orphans[:10])}")

    # Check that every block pin has its label on a pin shape, as the LVS deck reads them
    labels = 0
    for metal, number in METALS.items():
        texts = final.find_layer(number, TEXT)
        if texts is None:
            continue
        pins = kdb.Region(final_top.shapes(final.layer(number, PIN)))
        for shape in final_top.shapes(texts).each():
            if shape.is_text():
                spot = kdb.Region(shape.text.bbox().enlarged(1))
                if pins.interacting(spot).is_empty():
                    sys.exit(f"gds: label {shape.text.string} on {metal} has no pin shape under it")
                labels += 1
    ports = int(re.search(r"^PINS (\d+) ;", Path(args.def_file).read_text(), re.M).group(1))
    if labels != ports:
        sys.exit(f"gds: {labels} pin labels for {ports} ports")
    print(f"gds: {labels} pin labels, each on its pin shape", flush=True)

    # Check the instances against the DEF
    wanted = Counter(routed.cell(instance.cell_index).name for instance in top.each_inst())
    written = Counter(final.cell(instance.cell_index).name for instance in final_top.each_inst())
    if wanted != written:
        sys.exit("gds: the instances differ from the DEF")
    cells = sum(count for name, count in written.items() if not name.startswith("VIA_"))
    print(f"gds: {cells} instances of {len([name for name in written if not name.startswith('VIA_')])} masters",
          flush=True)

    final.write(str(out))
    print(f"gds: wrote {out}", flush=True)


if __name__ == "__main__":
    main()
