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
committed = "$reva_eco1_views/mangerite_shift_slow_1p08V_125C.lib"
built = "$reva_eco1_views_built/mangerite_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_shift_typ_1p20V_25C.lib"
built = "$reva_eco1_views_built/mangerite_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$reva_eco1_views/mangerite_shift_fast_1p32V_m40C.lib"
built = "$reva_eco1_views_built/mangerite_shift_fast_1p32V_m40C.lib"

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

# The patched bench must not pass on a netlist with the change
# The copy's base routed netlist is replaced by the synthesis of the patched
# RTL, on which the bench passes, so the base-netlist check must fail.
[[fault]]
name = "eco1_bench_passes_on_base"
build = "cp $eco1_build/synth/mangerite.v $build/final/mangerite.v"
command = "make check-eco1-base-bench GRADE=$grade"
says = "expected BENCH FAIL"
needs = ["$build/final/mangerite.v", "$eco1_build/synth/mangerite.v"]
release = true

# The equivalence proof must fail against an RTL without the change
# The copy's patched ink limit is put back to the base one. The proof's
# hints of over 1 MB are named, since the fault's copy of the build leaves
# out large files that no check reads, and the proof is slow without them.
[[fault]]
name = "eco1_equivalence_base_ink_limit"
build = "cp rtl/ink_limit.sv build/eco1/rtl/ink_limit.sv"
command = "make check-equivalence-reva-eco1 GRADE=$grade THREADS=2 -o $eco1_build/synth/mangerite.v -o $eco1_build/5_route.odb -o $eco1_build/final/mangerite.v"
says = "Found difference"
needs = ["$eco1_build/final/mangerite.v", "$eco1_build/synth/mangerite.v",
    "$eco1_build/synth/hints/adders.v", "$eco1_build/synth/hints/cells.v",
    "$eco1_build/synth/hints/mapped.v", "$eco1_build/synth/hints/sized.v"]
release = true
