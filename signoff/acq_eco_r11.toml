# Sign-off of the ECO revision's release 1.1

# Release 1.1 is the functional ECO of the abort fixes on the ECO revision's routed 1.0 layout,
# with the report pins, port budgets and ECO cells of that revision as they are.
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_r11_common.toml"]

[files]
synth = "build/r11/1_synth.v"
odb = "build/acq_eco_r11/6_final.odb"
gds = "build/acq_eco_r11/6_final.gds"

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
