# Revision B parts with the metal change eco1

# Equivalence is judged against the synthesis of the patched RTL
[files]
synth = "$eco1_build/synth/mangerite.v"
def = "$revb_eco1_build/final/mangerite.def"
gds = "$revb_eco1_build/final/mangerite.gds"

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

# Hand-off views of revision B with eco1, built by 'make views-revb-eco1'
[[rebuilt]]
committed = "$revb_eco1_views/mangerite.lef"
built = "$revb_eco1_views_built/mangerite.lef"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_slow_1p08V_125C.lib"
built = "$revb_eco1_views_built/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_typ_1p20V_25C.lib"
built = "$revb_eco1_views_built/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_fast_1p32V_m40C.lib"
built = "$revb_eco1_views_built/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_shift_slow_1p08V_125C.lib"
built = "$revb_eco1_views_built/mangerite_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_shift_typ_1p20V_25C.lib"
built = "$revb_eco1_views_built/mangerite_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_shift_fast_1p32V_m40C.lib"
built = "$revb_eco1_views_built/mangerite_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$revb_eco1_views/constraints/mangerite_revb_func_block.sdc"
built = "$revb_eco1_views_built/constraints/mangerite_revb_func_block.sdc"

[[rebuilt]]
committed = "$revb_eco1_views/constraints/mangerite_revb_shift_block.sdc"
built = "$revb_eco1_views_built/constraints/mangerite_revb_shift_block.sdc"

[[rebuilt]]
committed = "$revb_eco1_views/mangerite_revb.pins"
built = "$revb_eco1_views_built/mangerite_revb.pins"

[[rebuilt]]
committed = "$revb_eco1_views/MANIFEST.sha256"
built = "$revb_eco1_views_built/MANIFEST.sha256"

# Metal-only change of the routed revision B layout
# As for revision A: every cell keeps its master and place, and only the
# signal wiring changes.
[frozen]
start = "$revb_build/final/mangerite.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
