include = ["signoff/mangerite-$variant.toml", "signoff/mangerite.limits.toml", "signoff/mangerite-common.toml",
    "signoff/decks-$decks.toml", "signoff/faults.toml"]
name = "mangerite-$variant"
design = "$design_file"

# Grade 140, the 140 MHz grade of release 1.1
# Revision A ships on today's pin plan; revision B is its ECO (-D variant=revb).
# The kit's extra rule decks run with -D decks=extra. The speed grade names
# the functional constraints' period and uncertainty, and the folders.
# Revision B is judged in its own folder against revision A's final layout,
# and either can be pointed at a copy with -D.
[vars]
variant = "reva"
decks = "main"
grade = "140"
build = "build/mangerite"
revb_build = "build/mangerite-revb"
revb_start = "build/mangerite/final/mangerite.def"
reva_views = "views/reva"
revb_views = "views/revb"
reva_views_built = "build/views/reva"
revb_views_built = "build/views/revb"
# The metal change eco1 (-D variant=reva-eco1 or revb-eco1) is judged on
# its patched copy, whose design description the eco1 runs name with
# -D design_file; the base runs keep the grade's own.
design_file = "design.json"
eco1_build = "build/mangerite-eco1"
revb_eco1_build = "build/mangerite-revb-eco1"
reva_eco1_views = "views/reva-eco1"
revb_eco1_views = "views/revb-eco1"
reva_eco1_views_built = "build/views/reva-eco1"
revb_eco1_views_built = "build/views/revb-eco1"

# Release 1.1 power and area recovery, on the same outline, pins and function
[[goal]]
figure = "power_mw"
max = 93.0

[[goal]]
figure = "placed_cells"
max = 31500

[[goal]]
figure = "setup_slack_ns"
min = 0.3
