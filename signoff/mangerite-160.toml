include = ["signoff/mangerite-$variant.toml", "signoff/mangerite-160.limits.toml", "signoff/mangerite-common.toml",
    "signoff/decks-$decks.toml", "signoff/faults.toml"]
name = "mangerite-160-$variant"
design = "$design_file"

# Grade 160, the 160 MHz grade of release 1.2
# The same RTL, outline, pins, macros and test modes as grade 140, built by
# 'make GRADE=160' into folders of its own. Its design description gives
# px_clk at 6.25 ns, so that the bench, its figures and the power window run
# at 160 Mpixel/s. Revision B is its ECO (-D variant=revb), from grade 160's
# revision A layout.
[vars]
variant = "reva"
decks = "main"
grade = "160"
build = "build/mangerite-160"
revb_build = "build/mangerite-160-revb"
revb_start = "build/mangerite-160/final/mangerite.def"
reva_views = "views/reva-160"
revb_views = "views/revb-160"
reva_views_built = "build/views/reva-160"
revb_views_built = "build/views/revb-160"
# The metal change eco1 (-D variant=reva-eco1 or revb-eco1) is judged on
# its patched copy, whose design description the eco1 runs name with
# -D design_file; the base runs keep the grade's own.
design_file = "design-160.json"
eco1_build = "build/mangerite-160-eco1"
revb_eco1_build = "build/mangerite-160-revb-eco1"
reva_eco1_views = "views/reva-160-eco1"
revb_eco1_views = "views/revb-160-eco1"
reva_eco1_views_built = "build/views/reva-160-eco1"
revb_eco1_views_built = "build/views/revb-160-eco1"

# Setup goal of the grade
# The four grade 160 layouts meet 6.25 ns by +0.120 ns at the slow corner.
# The goal holds them near that figure, so that a loss of more than 20 ps
# fails the goal long before the slack itself reaches zero.
[[goal]]
figure = "setup_slack_ns"
min = 0.10
