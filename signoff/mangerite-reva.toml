# Revision A parts

[files]
synth = "build/mangerite/synth/mangerite.v"
def = "build/mangerite/final/mangerite.def"
gds = "build/mangerite/final/mangerite.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangerite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]

# Hand-off views of revision A, built by 'make views-reva'; the manifest holds the digests of the large ones
[[rebuilt]]
committed = "views/reva/mangerite.lef"
built = "build/views/reva/mangerite.lef"

[[rebuilt]]
committed = "views/reva/mangerite_slow_1p08V_125C.lib"
built = "build/views/reva/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/reva/mangerite_typ_1p20V_25C.lib"
built = "build/views/reva/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/reva/mangerite_fast_1p32V_m40C.lib"
built = "build/views/reva/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/reva/constraints/mangerite_func.sdc"
built = "build/views/reva/constraints/mangerite_func.sdc"

[[rebuilt]]
committed = "views/reva/constraints/mangerite_func_body.tcl"
built = "build/views/reva/constraints/mangerite_func_body.tcl"

[[rebuilt]]
committed = "views/reva/constraints/mangerite_shift.sdc"
built = "build/views/reva/constraints/mangerite_shift.sdc"

[[rebuilt]]
committed = "views/reva/mangerite_reva.pins"
built = "build/views/reva/mangerite_reva.pins"

[[rebuilt]]
committed = "views/reva/MANIFEST.sha256"
built = "build/views/reva/MANIFEST.sha256"
