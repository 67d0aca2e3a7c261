# Faults of the rectangular derivative's own checks

# Each command runs on the built files of the copy as they stand, through the
# derivative's own check targets, which start no layout stage. The faults
# that need the L (a cell in the notch, the notch obstruction of the
# abstract) are replaced by the rectangle's own.

# Floorplan check of the first placement
# The idle cells lift the utilization about 5 points, past the derivative's
# own target of 60 +- 3%.
[[fault]]
name = "floorplan_rect_overfilled"
build = "python3 tests/faults/add_idle_cells.py $build/3_place.def"
command = "make check-floorplan-rect"
says = "is outside 60.0 +- 3.0%"
needs = ["$build/3_place.def", "$build/scan_chains.txt"]
release = true

# TopMetal2 spacing of the merged layout
[[fault]]
name = "tm2_close_wide_lines"
build = "python3 tests/faults/add_tm2_pair.py $build/final/mangerite.gds --top mangerite"
command = "make check-tm2-rect"
says = "3.000 um to a line alongside"
needs = ["$build/final/mangerite.gds"]
release = true

# Port timing against revision B's budget, which the derivative takes
[[fault]]
name = "port_pixel_share_80"
patch = "tests/faults/revb_pixel_share_80.patch"
command = "make port-timing-rect THREADS=2"
says = "under revision B"
needs = ["$build/5_route.odb", "$build/final/mangerite.spef"]
release = true

[[fault]]
name = "revb_pixel_share_40_port_timing"
patch = "tests/faults/revb_pixel_share_40.patch"
command = "make port-timing-rect THREADS=2"
says = "not 0.50"
needs = ["$build/5_route.odb", "$build/final/mangerite.spef"]
release = true

# Scan flush of the routed netlist
[[fault]]
name = "scan_skipped_flop"
build = "python3 tests/faults/skip_scan_flop.py $build/final/mangerite.v --chains $build/scan_chains.txt --chain 3"
command = "make check-scan-rect"
says = "FAIL chain 3"
needs = ["$build/final/mangerite.v", "$build/scan_chains.txt"]
release = true

# Four-state reset check of the patched RTL
# The patched copy names rtl/pixel_flow.sv at its own path, so the planted
# fault reaches it.
[[fault]]
name = "xprop_holdoff_reset"
patch = "tests/faults/xprop_holdoff_reset.patch"
command = "make check-xprop-rect"
says = "FAIL px_in_ready: unknown"
release = true

# Abstract of the built views
# An ink-out pin moved 5 um into the block no longer meets the east edge.
[[fault]]
name = "lef_rect_pin_off_edge"
build = "python3 tests/faults/move_lef_pin.py $views_built/mangerite.lef --pin ink_out_valid --dx -5"
command = "make check-lef-rect NOTCH_LEF=$views_built/mangerite.lef"
says = "is not on the east edge"
needs = ["$views_built/mangerite.lef"]
release = true

# Block constraints of the derivative against the project's
# The planted late px_clk arrival at the slow corner, 50 ps past the routed
# figure, moves the slack of every port that counts from it.
[[fault]]
name = "views_constraints_wrong_arrival"
build = "python3 tests/faults/shift_arrival_figure.py $views_built/constraints/mangerite_rect_func_block.sdc --clock px_clk --corner slow_1p08V_125C --figure late --shift 0.05"
command = "make check-views-constraints-rect THREADS=2 -o $build/5_route.odb -o $views_built/mangerite.v -o $views_built/mangerite_slow_1p08V_125C.spef -o $views_built/mangerite_typ_1p20V_25C.spef -o $views_built/mangerite_fast_1p32V_m40C.spef -o $views_built/constraints/mangerite_rect_func_block.sdc -o $views_built/constraints/mangerite_rect_shift_block.sdc"
says = "port slacks differ from the project's by more than 1 ps"
needs = ["$build/5_route.odb",
    "$views_built/mangerite.v",
    "$views_built/mangerite_slow_1p08V_125C.spef",
    "$views_built/mangerite_typ_1p20V_25C.spef",
    "$views_built/mangerite_fast_1p32V_m40C.spef",
    "$views_built/constraints/mangerite_rect_func_block.sdc",
    "$views_built/constraints/mangerite_rect_shift_block.sdc"]
release = true

# Timing models of the derivative against the project's port timing
# The copy's slow shift model is written again from revision B's functional
# constraints, which bound px_rst_n without a hold check, so the model has no
# hold arc where scan shift times one. The check times the routed database
# first where the copy has no project tables.
[[fault]]
name = "views_models_wrong_mode"
build = "make views-wrong-shift-model-rect WRONG_MODEL_DIR=$views_built THREADS=2 -o $build/5_route.odb -o $views_built/mangerite_slow_1p08V_125C.spef"
command = "make check-views-models-rect THREADS=2 -o $build/5_route.odb -o $views_built/mangerite_slow_1p08V_125C.lib -o $views_built/mangerite_typ_1p20V_25C.lib -o $views_built/mangerite_fast_1p32V_m40C.lib -o $views_built/mangerite_shift_slow_1p08V_125C.lib -o $views_built/mangerite_shift_typ_1p20V_25C.lib -o $views_built/mangerite_shift_fast_1p32V_m40C.lib -o $views_built/constraints/mangerite_rect_func_block.sdc -o $views_built/constraints/mangerite_rect_shift_block.sdc -o $views_built/mangerite.v -o $views_built/mangerite_slow_1p08V_125C.spef -o $views_built/mangerite_typ_1p20V_25C.spef -o $views_built/mangerite_fast_1p32V_m40C.spef"
says = "px_rst_n hold: no path in the model"
needs = ["$build/5_route.odb",
    "$views_built/mangerite.v",
    "$views_built/mangerite_slow_1p08V_125C.spef",
    "$views_built/mangerite_typ_1p20V_25C.spef",
    "$views_built/mangerite_fast_1p32V_m40C.spef"]
release = true

# Equivalence of the routed netlist with the patched RTL
# The copy's patched ink limit is put back to the base one, so the proof
# must fail. The hints of the patched synthesis are named, since the fault's
# copy of the build leaves out large files that no check reads.
[[fault]]
name = "rect_equivalence_base_ink_limit"
build = "cp rtl/ink_limit.sv build/eco1/rtl/ink_limit.sv"
command = "make check-equivalence-rect THREADS=2"
says = "Found difference"
needs = ["$build/final/mangerite.v", "$eco1_build/synth/mangerite.v",
    "$eco1_build/synth/hints/adders.v", "$eco1_build/synth/hints/cells.v",
    "$eco1_build/synth/hints/mapped.v", "$eco1_build/synth/hints/sized.v"]
release = true

# Unused 3D bank left unread
# Both patch rtl/lut3d_unit.sv, which the patched copy names at its own
# path, so the patched bench compiles the planted change. The first skips a
# bank whose column the blend takes, which the bench's output compare and
# the RTL assertion both see. The second breaks only the tie rule, where the
# skipped column's weight is zero and the outputs stay right, so only the
# assertion sees it.
[[fault]]
name = "lut3d_skip_used_bank"
patch = "tests/faults/lut3d_skip_used_bank.patch"
fails = "bench"
release = true

[[fault]]
name = "lut3d_skip_tie_rule"
patch = "tests/faults/lut3d_skip_tie_rule.patch"
fails = "bench"
release = true
