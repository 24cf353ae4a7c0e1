#!/usr/bin/env python3
"""Synthesis cell count"""

import json
import sys
from pathlib import Path


def main(stat_json, report, macro):
    stat = json.loads(Path(stat_json).read_text())
    design = stat.get("design") or next(iter(stat["modules"].values()))
    cells = design.get("num_cells_by_type", {})

    # group the cells
    groups = {"macros": 0, "flops": 0, "clock gates": 0, "buffers": 0, "tie cells": 0, "logic": 0}
    for name, count in cells.items():
        if name == macro:
            groups["macros"] += count
        elif name.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp")):
            groups["flops"] += count
        elif name.startswith("sg13g2_slgcp"):
            groups["clock gates"] += count
        elif name.startswith("sg13g2_buf"):
            groups["buffers"] += count
        elif name in ("sg13g2_tiehi", "sg13g2_tielo"):
            groups["tie cells"] += count
        else:
            groups["logic"] += count

    # totals with and without buffers and ties
    standard = sum(groups.values()) - groups["macros"]
    without_buffers = standard - groups["buffers"]
    without_buffers_ties = without_buffers - groups["tie cells"]
    lines = [f"{name:<34}{count:>8}" for name, count in groups.items()]
    lines += [
        f"{'standard cells, all':<34}{standard:>8}",
        f"{'standard cells without buffers':<34}{without_buffers:>8}",
        f"{'without buffers and tie cells':<34}{without_buffers_ties:>8}",
        f"{'area (um2, buffers included)':<34}{design.get('area', 0):>8.0f}",
    ]
    text = "\n".join(lines) + "\n"
    Path(report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main(*sys.argv[1:4])
