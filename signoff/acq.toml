# The macros, crossings, allowed structure and decks of both revisions are in acq_common.toml
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

# The build folder and stage that are judged; a working run can name others
[vars]
build = "acq"
stage = "6_final"

[files]
synth = "build/acq/1_synth.v"
odb = "build/$build/$stage.odb"
gds = "build/$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq.sdc"]

# The floorplan check must see a wider keep-out than the placed design leaves free
[[fault]]
name = "floorplan_halo"
build = "sed -i 's/^MACRO_HALO ?= 10/MACRO_HALO ?= 40/' flow/flow.mk"
command = "openroad -no_init -no_splash -exit -python flow/check_floorplan.py --odb build/acq/3_place.odb --settings flow/flow.mk --pins flow/pins.cfg"
says = "FAIL  keep-outs"
needs = ["build/acq/3_place.odb"]
