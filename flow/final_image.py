#!/usr/bin/env python3
"""Final layout picture"""

import sys

import klayout.db as kdb
import klayout.lay as klay

from layout_image import read_layout

# Cell density in bins of BIN um, in five shades from light to dark
BIN = 20.0
SHADES = ["#e3f1e0", "#b7dcb0", "#7fbf75", "#3f9a3a", "#19601a"]
MACRO = "#8c8c8c"
PIN = "#d62728"
PIN_MARK = 12.0
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")


def main(def_file, image, width, *lefs):
    # Read the final DEF with the kit's LEF views
    placed, top, sizes = read_layout(def_file, lefs)
    die = top.bbox()
    dbu = placed.dbu

    # Add up the standard-cell area in each bin, and keep the macros' outlines
    step = round(BIN / dbu)
    columns = die.width() // step + 1
    rows = die.height() // step + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes or name.startswith(PHYSICAL):
            continue
        box = sizes[name].transformed(instance.trans)
        if name.startswith("RM_"):
            macros.append(box)
            continue
        centre = box.center()
        area[(centre.y - die.bottom) // step][(centre.x - die.left) // step] += box.area()

    # Draw the bins by density, the macros and a mark at each pin
    picture = kdb.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("acq")
    shade_layers = [picture.layer(index + 1, 0) for index in range(len(SHADES))]
    macro_layer = picture.layer(50, 0)
    pin_layer = picture.layer(60, 0)
    outline_layer = picture.layer(100, 0)
    canvas.shapes(outline_layer).insert(kdb.Box(die))
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (step * step)
            if density <= 0.02:
                continue
            shade = min(len(SHADES) - 1, int(density * len(SHADES) / 0.8))
            left = die.left + column * step
            bottom = die.bottom + row * step
            canvas.shapes(shade_layers[shade]).insert(kdb.Box(left, bottom, left + step, bottom + step))
    for box in macros:
        canvas.shapes(macro_layer).insert(box)
    mark = round(PIN_MARK / dbu)
    for layer_index in placed.layer_indexes():
        name = placed.get_info(layer_index).name
        if not name.endswith(".PIN") or name.startswith("TopMetal"):
            continue
        for shape in top.shapes(layer_index).each():
            centre = shape.bbox().center()
            canvas.shapes(pin_layer).insert(kdb.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

    # Colour the layers and write a small picture on white
    view = klay.LayoutView()
    view.show_layout(picture, False)
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {index + 1: int(colour[1:], 16) for index, colour in enumerate(SHADES)}
    colours.update({50: int(MACRO[1:], 16), 60: int(PIN[1:], 16), 100: 0x000000})
    for node in view.each_layer():
        node.fill_color = node.frame_color = colours.get(node.source_layer, 0x000000)
        node.dither_pattern = 1 if node.source_layer == 100 else 0
    view.max_hier()
    view.zoom_fit()
    height = int(int(width) * die.height() / die.width()) + 1
    view.save_image(image, int(width), height)
    print(f"final_image: wrote {image} ({width} x {height})")


if __name__ == "__main__":
    main(*sys.argv[1:])
