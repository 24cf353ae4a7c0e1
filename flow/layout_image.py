#!/usr/bin/env python3
"""Layout picture"""

import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

KINDS = [
    ("macros", "#8c8c8c", lambda name: name.startswith("RM_")),
    ("flops", "#1f5fbf", lambda name: "dfrbp" in name or "sdf" in name),
    ("buffers", "#e08a1e", lambda name: "_buf_" in name or "_inv_" in name),
    ("ties", "#c0392b", lambda name: "_tie" in name),
    ("logic", "#2e9e4f", lambda name: True),
]


def read_layout(def_file, lefs):
    """Return a DEF read with the kit's LEF views, its top cell and each master's outline"""
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = list(lefs)
    options.lefdef_config.read_lef_with_def = False
    placed = kdb.Layout()
    placed.read(def_file, options)

    # Take each master's size from its LEF, because the cells read from LEF carry no outline
    sizes = {}
    for lef in lefs:
        for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                    Path(lef).read_text(), re.S):
            sizes[name] = kdb.Box(0, 0, round(float(width_um) / placed.dbu), round(float(height_um) / placed.dbu))
    return placed, placed.top_cell(), sizes


def main(def_file, image, width, *lefs):
    # Read the placed DEF with the kit's LEF views
    placed, top, sizes = read_layout(def_file, lefs)

    # Redraw every instance as a box on the layer of its kind
    picture = kdb.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("acq")
    layers = {kind: picture.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}
    outline = picture.layer(100, 0)
    canvas.shapes(outline).insert(kdb.Box(top.bbox()))
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        kind = next(kind for kind, _, test in KINDS if test(name))
        canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))

    # Colour the kinds and write a small picture on white
    view = klay.LayoutView()
    view.show_layout(picture, False)
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {index + 1: int(colour[1:], 16) for index, (_, colour, _) in enumerate(KINDS)}
    colours[100] = 0x000000
    for node in view.each_layer():
        node.fill_color = node.frame_color = colours.get(node.source_layer, 0x000000)
        node.dither_pattern = 1 if node.source_layer == 100 else 0
    view.max_hier()
    view.zoom_fit()
    height = int(int(width) * top.bbox().height() / top.bbox().width()) + 1
    view.save_image(image, int(width), height)
    print(f"layout_image: wrote {image} ({width} x {height})")


if __name__ == "__main__":
    main(*sys.argv[1:])
