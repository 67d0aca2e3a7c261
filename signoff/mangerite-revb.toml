# Revision B parts

# The ECO keeps revision A's synthesis, so the logic is compared with it
[files]
synth = "$build/synth/mangerite.v"
def = "$revb_build/final/mangerite.def"
gds = "$revb_build/final/mangerite.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangerite_revb_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]
vars = { GRADE = "$grade" }

# Pixel in and ink out at the revision B budget
# These bind ahead of the locked 40% entry for every other port, which still
# holds px_rst_n and the scan ports.
[[timing.port]]
name = ["px_in_*", "ink_out_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Hand-off views of revision B, built by 'make views-revb'; the manifest holds the digests of the large ones
[[rebuilt]]
committed = "$revb_views/mangerite.lef"
built = "$revb_views_built/mangerite.lef"

[[rebuilt]]
committed = "$revb_views/mangerite_slow_1p08V_125C.lib"
built = "$revb_views_built/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$revb_views/mangerite_typ_1p20V_25C.lib"
built = "$revb_views_built/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$revb_views/mangerite_fast_1p32V_m40C.lib"
built = "$revb_views_built/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$revb_views/constraints/mangerite_revb_func_block.sdc"
built = "$revb_views_built/constraints/mangerite_revb_func_block.sdc"

[[rebuilt]]
committed = "$revb_views/constraints/mangerite_revb_shift_block.sdc"
built = "$revb_views_built/constraints/mangerite_revb_shift_block.sdc"

[[rebuilt]]
committed = "$revb_views/mangerite_revb.pins"
built = "$revb_views_built/mangerite_revb.pins"

[[rebuilt]]
committed = "$revb_views/MANIFEST.sha256"
built = "$revb_views_built/MANIFEST.sha256"

# ECO of the routed revision A layout
# The ECO may hook spare buffers into the ink-out nets, which changes the
# netlist but neither the logic nor the base layers, so the netlist is not
# kept as such. The supply layers above the signal layers are kept whole,
# and the ECO stage itself compares the rails and straps on Metal1 and Metal5.
[frozen]
start = "$revb_start"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["ink_out_*"]
reason = "the 52 ink-out pins move to the north-facing inner edge of the notch, and only their nets are routed again"

# The revision A budget must fail revision B
# The constraint check catches it, and so does the port timing check.
[[fault]]
name = "revb_pixel_share_40"
patch = "tests/faults/revb_pixel_share_40.patch"
fails = "sdc"

[[fault]]
name = "revb_pixel_share_40_port_timing"
patch = "tests/faults/revb_pixel_share_40.patch"
command = "make port-timing-revb GRADE=$grade THREADS=2 -o $revb_build/5_route.odb -o $revb_build/final/mangerite.spef"
says = "not 0.50"
needs = ["$revb_build/5_route.odb", "$revb_build/final/mangerite.spef"]

# A moved strap must stop the ECO
# Revision A's routed database is the start, so no layout stage runs again.
[[fault]]
name = "eco_strap_moved"
patch = "tests/faults/eco_strap_moved.patch"
command = "make eco GRADE=$grade THREADS=2 -o $build/5_route.odb -o $build/5_route.spef"
says = "the special wiring of the supply nets differs from the start"
needs = ["$build/5_route.odb", "$build/5_route.spef"]
