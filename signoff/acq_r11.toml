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
