# Faults of the own checks

# Each command runs on the built files of the copy as they stand. Make gets -o
# for every built file that a check reads, so that none of the layout stages
# is started again.

# Floorplan and scan check of the placed layout
[[fault]]
name = "floorplan_cell_in_notch"
build = "python3 tests/faults/move_cell_into_notch.py $build/3_place.def --settings flow/mangerite/setup.tcl"
command = "make check-floorplan GRADE=$grade -o $build/3_place.def -o $build/scan_chains.txt"
says = "lies in the notch"
needs = ["$build/3_place.def", "$build/scan_chains.txt"]
release = true

# TopMetal2 spacing of the merged layout
[[fault]]
name = "tm2_close_wide_lines"
build = "python3 tests/faults/add_tm2_pair.py $build/final/mangerite.gds --top mangerite"
command = "make check-tm2 GRADE=$grade -o $build/final/mangerite.gds"
says = "3.000 um to a line alongside"
needs = ["$build/final/mangerite.gds"]
release = true

# Port timing against the revision A budget
[[fault]]
name = "port_pixel_share_80"
patch = "tests/faults/port_pixel_share_80.patch"
command = "make port-timing GRADE=$grade THREADS=2 -o $build/5_route.odb"
says = "under revision A"
needs = ["$build/5_route.odb", "$build/final/mangerite.spef"]
release = true

# Scan flush of the routed netlist
[[fault]]
name = "scan_skipped_flop"
build = "python3 tests/faults/skip_scan_flop.py $build/final/mangerite.v --chains $build/scan_chains.txt --chain 3"
command = "make check-scan GRADE=$grade SCAN_NETLIST=$build/final/mangerite.v -o $build/final/mangerite.v -o $build/scan_chains.txt"
says = "FAIL chain 3"
needs = ["$build/final/mangerite.v", "$build/scan_chains.txt"]
release = true

# Four-state reset check of the RTL
# The planted fault is in the RTL, with the resets asserted as usual.
[[fault]]
name = "xprop_holdoff_reset"
patch = "tests/faults/xprop_holdoff_reset.patch"
command = "make check-xprop"
says = "FAIL px_in_ready: unknown"
release = true

# Notch check of the built revision A abstract
# The target checks the committed abstract unless NOTCH_LEF names another.
[[fault]]
name = "lef_notch_obstruction"
build = '''sed -i '/^  OBS/,/^  END/ s/^    LAYER Metal5 ;/&\n      RECT  0 0 2196 1372.56 ;/' $reva_views_built/mangerite.lef'''
command = "make check-lef-notch-reva GRADE=$grade NOTCH_LEF=$reva_views_built/mangerite.lef"
says = "OBS Metal5 RECT 0 0 2196 1372.56 lies inside the notch"
needs = ["$reva_views_built/mangerite.lef"]
release = true

# Block constraints of revision A against the project's
# The planted late px_clk arrival at the slow corner, 50 ps past the routed
# figure, moves the slack of every port that counts from it.
[[fault]]
name = "views_constraints_wrong_arrival"
build = "python3 tests/faults/shift_arrival_figure.py $reva_views_built/constraints/mangerite_reva_func_block.sdc --clock px_clk --corner slow_1p08V_125C --figure late --shift 0.05"
command = "make check-views-constraints-reva GRADE=$grade THREADS=2 -o $build/5_route.odb -o $reva_views_built/mangerite.v -o $reva_views_built/mangerite_slow_1p08V_125C.spef -o $reva_views_built/mangerite_typ_1p20V_25C.spef -o $reva_views_built/mangerite_fast_1p32V_m40C.spef -o $reva_views_built/constraints/mangerite_reva_func_block.sdc -o $reva_views_built/constraints/mangerite_reva_shift_block.sdc"
says = "port slacks differ from the project's by more than 1 ps"
needs = ["$build/5_route.odb",
    "$reva_views_built/mangerite.v",
    "$reva_views_built/mangerite_slow_1p08V_125C.spef",
    "$reva_views_built/mangerite_typ_1p20V_25C.spef",
    "$reva_views_built/mangerite_fast_1p32V_m40C.spef",
    "$reva_views_built/constraints/mangerite_reva_func_block.sdc",
    "$reva_views_built/constraints/mangerite_reva_shift_block.sdc"]
release = true

# Unused 3D bank left unread
# The first skips a bank whose column the blend takes, which the bench's
# output compare and the RTL assertion both see. The second breaks only the
# tie rule, where the skipped column's weight is zero and the outputs stay
# right, so only the assertion sees it.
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
