# Sign-off of the base revision's release 1.1

# Release 1.1 is the functional ECO of the abort fixes on the base revision's routed 1.0 layout.
# Its RTL and bench are rtl/ and tb/ with the patches of eco/abort/, copied by make r11-sources.
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_r11_common.toml"]

[files]
synth = "build/r11/1_synth.v"
odb = "build/acq_r11/6_final.odb"
gds = "build/acq_r11/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq.sdc"]

# Standard cells added, removed, resized or moved by the functional ECO. Trial eco-r11-3 on
# release-1's database touched 106 by the project's count without diodes (79 added: the logic,
# its buffers and the flop; 27 swept). The bound leaves room for a few more buffers.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 120

# What the functional ECO leaves as it is in the routed 1.0 database. The changed nets are routed
# on Metal2 and Metal3, but the wires taken off them and off the swept nets ran on every signal
# layer, so only the grid's layers are held.
[frozen]
start = "build/acq/6_final.odb"
keep = ["clock_tree", "placement", "outline", "ports", "pins", "pin_order"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # Placement: the gates of the changed registers' old cones, swept by the patch
  "_218648_", "_218650_", "_218674_", "_218689_", "_218697_", "_218699_", "_218701_", "_218704_",
  "_218706_", "_218708_", "_218710_", "_218712_", "_257716_", "_258314_", "_258319_", "_258321_",
  "_258633_", "_258634_", "_258635_", "_258698_", "_259146_", "_259148_", "_259149_", "_259151_",
  "_259153_", "place17079", "place17080",
  # Clock tree: the added flop, a new sink on a leaf of the NSSS correlator's gated clock
  "u_nsss.discard*",
]
reason = "release 1.1 replaces the next-state logic of eight registers and a clock gate's enable with the corrected netlist's, sweeps the 27 gates that then drive nothing, and adds the scan flop u_nsss.discard on the NSSS correlator's gated clock and in scan chain 3"

# The functional ECO's own count of touched cells and rerouted nets must fail on a layout whose
# wires all differ, here the base revision's clock tree stage, which has none. It is built before
# the 1.1 layout, so that this sign-off can run while the ECO revision is still being made.
[[fault]]
name = "r11_rerouted"
build = "cp build/acq/4_2_cts.odb build/acq_r11/6_final.odb && cp build/acq/4_2_cts.def build/acq_r11/6_final.def"
command = "openroad -no_init -no_splash -exit -python flow/eco_cells.py --base build/acq/6_final.odb --eco build/acq_r11/6_final.odb --base-def build/acq/6_final.def --eco-def build/acq_r11/6_final.def --allowed build/acq_r11/reports/r11_crossing_nets.txt --limit 120 --report build/acq_r11/reports/r11_cells.txt"
says = "eco_cells: FAIL"
needs = ["build/acq/6_final.odb", "build/acq/6_final.def", "build/acq/4_2_cts.odb", "build/acq/4_2_cts.def", "build/acq_r11/6_final.odb", "build/acq_r11/6_final.def", "build/acq_r11/reports/r11_crossing_nets.txt"]

# The patch's own equivalence check must fail when the patched netlist is the unpatched one
[[fault]]
name = "r11_unpatched"
build = "cp build/acq_r11/patch/database.v build/acq_r11/patch/patched.v"
command = "python3 flow/patch_netlist.py compare --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib --gold build/r11/1_synth.v --gate build/acq_r11/patch/patched.v --tie scan_en=0 test_mode=0 --exclude 'port scan_out\\[\\d+\\]' --gate-only '.*/SC[DE]' --held-at SCE=0 --expect-equal --work build/acq_r11/patch/fault"
says = "endpoints differ or are unmatched"
needs = ["build/r11/1_synth.v", "build/acq_r11/patch/database.v", "build/acq_r11/patch/patched.v"]
