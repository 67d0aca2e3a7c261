# Mangerite block setup

# Paths
set design mangerite
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set report_dir $out_dir/reports
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set revb_sdc_file [expr {[info exists ::env(REVB_SDC)] ? $::env(REVB_SDC) : "constraints/${design}_revb_func.sdc"}]
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "flow/$design/${design}_reva.pins"}]
file mkdir $report_dir

# Outline
# The die is an L: a 1.6:1 rectangle with its northeast corner notched out,
# the notch 0.5 of the width by 0.6 of the height. The width was set once from
# the first synthesis at 17 curve nodes, for 53% of the core L filled by cells
# (with their scan flops) and macros.
set die_width 2196.00
set die_height 1372.56
set notch_width 1098.24
set notch_height 823.62
set core_margin_x 10.08
set core_margin_y 11.34
set utilisation_target 53.0
set utilisation_tolerance 3.0

# Macros
set lut3d_master RM_IHPSG13_1P_256x64_c2_bm_bist
set split_master RM_IHPSG13_1P_256x48_c2_bm_bist
set lut3d_path {u_lut3d[./]u_bank([0-3])[./]}
set split_path {u_split[./]u_bank([0-3])[./]}
set macro_channel 80.0
set lut3d_pair_gap 60.0
set split_pair_gap 100.0
set macro_halo 10.0

# Output corner and revision B room at the inner corner
set output_registers {^u_flow[./](ink_out|second)_}
set output_corner_size 120.0
set eco_band_width 20.0
set eco_band_length 200.0

# Spare cells
# Groups of eight spares, each within reach of every point of the standard
# cell area, for about 1% of the cells.
set spare_pitch 200.0
set spare_reach 140.0
set spare_mix {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_mux2_2 1 sg13g2_sdfrbpq_1 1}

# Macro ties
# One tie cell drives a run of constant pins of a macro, within the library's
# default fanout limit. The span takes the eight BIST pins of four data bits
# (39.3 um at the bit pitch of 11.24 um) and keeps each pin within about
# 25 um of its tie along the edge.
set macro_tie_fanout 8
set macro_tie_span 50.0

# Cell ties
# The constant pins of the standard cells share ties in groups cut by location
# at placement. Nearly all of them are reset pins of flops without a reset.
# The span is the half perimeter of a group's box, so 80 um keeps every pin
# within 40 um of its tie. A span of 50 um, as for the macro ties, took 544
# ties for the 3,023 reset pins against 412, which left grade 140 only 77
# cells under its goal.
set cell_tie_fanout 8
set cell_tie_span 80.0

# Clock tree
# Longest clock wire between tree buffers, in um, and the share of the
# clock-path transition limit that the tree's own inputs aim at, since the
# routed slew rose up to a third over the placement estimate
set clock_wire_max 800.0
set clock_slew_limit 0.17
set clock_slew_share 0.75

# Routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Placement
# Wire-length placement followed by timing repair gave more slack, fewer
# buffers and shorter wires than timing-driven placement on this netlist.
set place_density 0.60
set place_timing_driven 0
set scan_chains_px 7
set scan_chains_hclk 1
set scan_stripe_height 40.0

# Derivative settings
# A derivative's own file, named by LAYOUT_SETTINGS, sets its outline, pins,
# regions and spares over the L's, which stay the defaults.
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Libraries
# Views come from the flow's platform, which sign-off reads too. The SRAM
# timing views are the PDK's, because the platform's copies quote the
# output capacitance limit, which then reads as zero.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $platform_dir/lef/$lut3d_master.lef $platform_dir/lef/$split_master.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_lib_dir/${lut3d_master}_slow_1p08V_125C.lib \
  $sram_lib_dir/${split_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_lib_dir/${lut3d_master}_fast_1p32V_m55C.lib \
  $sram_lib_dir/${split_master}_fast_1p32V_m55C.lib]

# Read libraries
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# Read the design
# A stage after the floorplan starts from the database of the stage before.
if {[info exists load_db]} {
  read_db $load_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_verilog $netlist
  link_design $design
}

# Read constraints and wire models
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Bar cells that the repairs must not add
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
