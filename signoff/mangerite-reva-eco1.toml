# Revision A parts with the metal change eco1

# Equivalence is judged against the synthesis of the patched RTL
[files]
synth = "$eco1_build/synth/mangerite.v"
def = "$eco1_build/final/mangerite.def"
gds = "$eco1_build/final/mangerite.gds"

[[mode]]
name = "func"
sdc = ["constraints/mangerite_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_shift.sdc"]
vars = { GRADE = "$grade" }

# Hand-off views of revision A with eco1, built by 'make views-reva-eco1'
[[rebuilt]]
committed = "$reva_eco1_views/mangerite.lef"
built = "$reva_eco1_views_built/mangerite.lef"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_slow_1p08V_125C.lib"
built = "$reva_eco1_views_built/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_typ_1p20V_25C.lib"
built = "$reva_eco1_views_built/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_fast_1p32V_m40C.lib"
built = "$reva_eco1_views_built/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$reva_eco1_views/constraints/mangerite_reva_func_block.sdc"
built = "$reva_eco1_views_built/constraints/mangerite_reva_func_block.sdc"

[[rebuilt]]
committed = "$reva_eco1_views/constraints/mangerite_reva_shift_block.sdc"
built = "$reva_eco1_views_built/constraints/mangerite_reva_shift_block.sdc"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_reva.pins"
built = "$reva_eco1_views_built/mangerite_reva.pins"

[[rebuilt]]
committed = "$reva_eco1_views/MANIFEST.sha256"
built = "$reva_eco1_views_built/MANIFEST.sha256"

# Metal-only change of the routed revision A layout
# The spare gates join the logic, so the netlist and its logic change, while
# every cell keeps its master and place and the supply layers above the
# signal layers stay whole. The stage itself compares the rails and straps on
# Metal1 and Metal5.
[frozen]
start = "$build/final/mangerite.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
