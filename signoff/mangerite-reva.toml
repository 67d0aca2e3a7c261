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
