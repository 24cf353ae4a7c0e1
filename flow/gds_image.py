#!/usr/bin/env python3
"""Routed layout picture"""

import sys

import klayout.db as kdb
import klayout.lay as klay

# Metal layers of the kit's GDS map, drawn in the kit's colours
SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}


def main(gds, image, width, layer_properties):
    # Read the streamed layout with the kit's layer colours
    view = klay.LayoutView()
    view.load_layout(gds, False)
    view.load_layer_props(layer_properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # Show only the metals, from the top of the hierarchy down
    for node in view.each_layer():
        node.visible = (node.source_layer, node.source_datatype) in SHOWN
    view.max_hier()
    view.zoom_fit()

    # Write a small picture at the die's aspect ratio
    box = view.cellview(0).layout().top_cell().bbox()
    height = int(int(width) * box.height() / box.width()) + 1
    view.save_image(image, int(width), height)
    print(f"gds_image: wrote {image} ({width} x {height})")


if __name__ == "__main__":
    main(*sys.argv[1:])
