# Sign-off of the ECO revision's release 1.2

# Release 1.2 is the functional ECO of the fixes where an ABORT or an error meets the end of a
# search or job, on the ECO revision's routed 1.1 layout, with the report pins, port budgets and
# ECO cells of that revision as they are.
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_r12_common.toml"]

[files]
synth = "build/r12/1_synth.v"
odb = "build/acq_eco_r12/6_final.odb"
gds = "build/acq_eco_r12/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/acq_eco/src/constraints/acq.sdc"]

[[mode]]
name = "shift"
sdc = ["build/acq_eco/src/constraints/acq.sdc"]

# Report stream and AXI4-Lite budgets of the ECO revision, as in its 1.0 configuration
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

# Standard cells added, removed, resized or moved by the functional ECO against the 1.1 layout.
# The patch of release 1.2 adds 96 cells and sweeps 37 here too (run release-3), far below the
# specification's 600; the bound holds it near that size.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 140

# What the functional ECO leaves as it is in the ECO revision's routed 1.1 database, as for the
# base revision's 1.2
[frozen]
start = "build/acq_eco_r11/6_final.odb"
keep = ["clock_tree", "placement", "outline", "ports", "pins", "pin_order"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # Placement: the gates of the changed registers' old cones, swept by the patch, among them
  # release 1.1's patch cells that only those cones used; the same names as in the base revision
  "_257681_", "_257683_", "_257684_", "eco_patch_18", "eco_patch_19", "eco_patch_20",
  "eco_patch_21", "eco_patch_22", "eco_patch_36", "eco_patch_37", "eco_patch_38", "eco_patch_39",
  "eco_patch_40", "eco_patch_41", "eco_patch_42", "eco_patch_43", "eco_patch_44", "eco_patch_45",
  "eco_patch_46", "eco_patch_47", "eco_patch_48", "eco_patch_49", "eco_patch_50", "eco_patch_51",
  "eco_patch_52", "eco_patch_53", "eco_patch_54", "eco_patch_55", "eco_patch_56", "eco_patch_57",
  "eco_patch_58", "eco_patch_59", "eco_patch_60", "eco_patch_61", "eco_patch_62", "eco_patch_63",
  "eco_patch_64",
]
reason = "release 1.2 replaces the next-state logic of five registers (error_event, search_done, peak_done, the peak unit's three state bits and align_final) with the corrected netlist's, sweeps the 37 gates that then drive nothing, and adds no register"

# The functional ECO's own count of touched cells and rerouted nets must fail on a layout that was
# routed again everywhere.
# It counts the macro antenna diodes apart and allows the crossing nets of stages r12, r12d and
# r12e, as make r12-cells does, at its bound of 140.
[[fault]]
name = "r12_rerouted"
build = "cp build/acq_r11/6_final.odb build/acq_eco_r12/6_final.odb && cp build/acq_r11/6_final.def build/acq_eco_r12/6_final.def"
command = "openroad -no_init -no_splash -exit -python flow/eco_cells.py --base build/acq_eco_r11/6_final.odb --eco build/acq_eco_r12/6_final.odb --base-def build/acq_eco_r11/6_final.def --eco-def build/acq_eco_r12/6_final.def --allowed build/acq_eco_r12/reports/r12_crossing_nets.txt build/acq_eco_r12/reports/r12d_crossing_nets.txt build/acq_eco_r12/reports/r12e_crossing_nets.txt --macro-diodes eco_end_macro_diode_ --limit 140 --report build/acq_eco_r12/reports/r12_cells.txt"
says = "eco_cells: FAIL"
needs = ["build/acq_eco_r11/6_final.odb", "build/acq_eco_r11/6_final.def", "build/acq_r11/6_final.odb", "build/acq_r11/6_final.def", "build/acq_eco_r12/6_final.odb", "build/acq_eco_r12/6_final.def", "build/acq_eco_r12/reports/r12_crossing_nets.txt", "build/acq_eco_r12/reports/r12d_crossing_nets.txt", "build/acq_eco_r12/reports/r12e_crossing_nets.txt"]

# The patch's own equivalence check must fail when the patched netlist is the unpatched one
[[fault]]
name = "r12_unpatched"
build = "cp build/acq_eco_r12/patch/database.v build/acq_eco_r12/patch/patched.v"
command = "python3 flow/patch_netlist.py compare --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib --gold build/r12/1_synth.v --gate build/acq_eco_r12/patch/patched.v --tie scan_en=0 test_mode=0 --exclude 'port scan_out\\[\\d+\\]' --gate-only '.*/SC[DE]' --held-at SCE=0 --expect-equal --work build/acq_eco_r12/patch/fault"
says = "endpoints differ or are unmatched"
needs = ["build/r12/1_synth.v", "build/acq_eco_r12/patch/database.v", "build/acq_eco_r12/patch/patched.v"]
