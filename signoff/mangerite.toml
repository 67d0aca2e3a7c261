include = "signoff/mangerite.limits.toml"
design = "design.json"

[files]
synth = "build/mangerite/synth/mangerite.v"
def = "build/mangerite/final/mangerite.def"
gds = "build/mangerite/final/mangerite.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mangerite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]
