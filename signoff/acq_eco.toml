# Sign-off of the ECO revision

# The ECO revision is held to the base revision's limits, and shares its macros, crossings,
# allowed structure and decks
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

# The ECO changes no logic, so its final netlist is proved equal to the base revision's
# synthesized netlist
[files]
synth = "build/acq/1_synth.v"
odb = "build/acq_eco/6_final.odb"
gds = "build/acq_eco/6_final.gds"

# The ECO's constraints are the base SDC with eco/constraints.patch applied by make
[[mode]]
name = "func"
sdc = ["build/acq_eco/src/constraints/acq.sdc"]

[[mode]]
name = "shift"
sdc = ["build/acq_eco/src/constraints/acq.sdc"]

# Report stream and AXI4-Lite budgets of the ECO revision
# These entries do not bind. The locked 40% entries for rpt_* and axi_* come first, and the
# first matching entry binds, so sign-off holds these ports to 40% only. flow/eco_budgets.py
# checks that the SDC sets exactly 50% in every mode and corner.
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Standard cells added, removed, resized or moved by the ECO
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 600

# What the ECO leaves as it is in the routed base database
# TopVia1 is used by the grid alone, because signals stop at Metal5.
[frozen]
start = "build/acq/6_final.odb"
keep = ["logic", "clock_tree", "placement", "outline", "ports", "pins", "pin_order"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # Pins and pin order: the report stream moves to the south edge
  "rpt_data*", "rpt_valid", "rpt_ready",
  # Pin order: the first AXI pin loses its neighbour on the east edge. Note that this also
  # leaves its shape out of the pins comparison.
  "axi_awaddr[0]",
  # Placement: the report stream's port buffers move beside their new pins
  "port_rpt_*",
]
reason = "the change order moves the report stream (rpt_data, rpt_valid, rpt_ready) from the east edge to the middle third of the south edge, so those pins get new shapes, a new edge and a new order, and their port buffers move beside them; axi_awaddr[0], which followed rpt_ready on the east edge, becomes the first pin of that edge"

# A report or AXI delay below 50% must fail the budget check
[[fault]]
name = "eco_budget_45"
build = "sed -i 's/0.50 \\* \\$ctrl_period/0.45 * $ctrl_period/' build/acq_eco/src/constraints/acq.sdc"
command = "python3 flow/eco_budgets.py --sdc build/acq_eco/src/constraints/acq.sdc --netlist build/acq/1_synth.v --work build/acq_eco/budgets"
says = "eco_budgets: FAIL"
needs = ["build/acq/1_synth.v"]

# A database far beyond the ECO's reach must fail the touched-cell count
[[fault]]
name = "eco_cells_over"
build = "cp build/acq/3_place.odb build/acq_eco/6_final.odb"
command = "openroad -no_init -no_splash -exit -python flow/eco_cells.py --base build/acq/6_final.odb --eco build/acq_eco/6_final.odb --limit 600 --report build/acq_eco/reports/eco_cells.txt"
says = "eco_cells: FAIL"
needs = ["build/acq/3_place.odb", "build/acq/6_final.odb", "build/acq_eco/6_final.odb"]
