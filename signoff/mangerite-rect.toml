include = ["signoff/mangerite-rect.limits.toml", "signoff/mangerite-common.toml", "signoff/decks-$decks.toml",
    "signoff/mangerite-rect-views.toml", "signoff/faults-rect.toml"]
name = "mangerite-rect"
design = "$design_file"

# Rectangular derivative of release 1.4
# A new layout of the eco1 function in the second host's 1.6:1 rectangle, at
# grade 140 only. Its design description is the patched copy's grade 140
# one, so the bench is the patched bench and the rtl and equiv checks are
# against the patched RTL. The layout is built by 'make rect-gds' in its own
# folder from grade 140's synthesis of the patched copy.
[vars]
decks = "main"
grade = "140"
build = "build/mangerite-rect"
eco1_build = "build/mangerite-eco1"
design_file = "build/eco1/design.json"
views = "views/rect"
views_built = "build/views/rect"

[files]
synth = "$eco1_build/synth/mangerite.v"
def = "$build/final/mangerite.def"
gds = "$build/final/mangerite.gds"

# Pixel ports at 50% by revision B's constraints, the rest as in revision A
[[mode]]
name = "func"
sdc = ["constraints/mangerite_revb_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]
vars = { GRADE = "$grade" }

# Release 1.1 goals of grade 140
[[goal]]
figure = "power_mw"
max = 93.0

[[goal]]
figure = "placed_cells"
max = 31500

[[goal]]
figure = "setup_slack_ns"
min = 0.3
