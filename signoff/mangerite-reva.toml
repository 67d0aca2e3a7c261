# Revision A parts

[files]
synth = "$build/synth/mangerite.v"
def = "$build/final/mangerite.def"
gds = "$build/final/mangerite.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangerite_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]
vars = { GRADE = "$grade" }

# Hand-off views of revision A, built by 'make views-reva'; the manifest holds the digests of the large ones
[[rebuilt]]
committed = "$reva_views/mangerite.lef"
built = "$reva_views_built/mangerite.lef"

[[rebuilt]]
committed = "$reva_views/mangerite_slow_1p08V_125C.lib"
built = "$reva_views_built/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$reva_views/mangerite_typ_1p20V_25C.lib"
built = "$reva_views_built/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$reva_views/mangerite_fast_1p32V_m40C.lib"
built = "$reva_views_built/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$reva_views/constraints/mangerite_reva_func_block.sdc"
built = "$reva_views_built/constraints/mangerite_reva_func_block.sdc"

[[rebuilt]]
committed = "$reva_views/constraints/mangerite_reva_shift_block.sdc"
built = "$reva_views_built/constraints/mangerite_reva_shift_block.sdc"

[[rebuilt]]
committed = "$reva_views/mangerite_reva.pins"
built = "$reva_views_built/mangerite_reva.pins"

[[rebuilt]]
committed = "$reva_views/MANIFEST.sha256"
built = "$reva_views_built/MANIFEST.sha256"
