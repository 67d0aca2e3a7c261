# Mangerite rectangular derivative floorplan

source flow/mangerite/setup.tcl
source flow/mangerite/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derive the rectangle
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set inner_x $die_width
set inner_y $die_height
puts "floorplan: die $die_width x $die_height um, a rectangle, core ($core_x0, $core_y0) to ($core_x1, $core_y1)"

# Make the die, core and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
if {[file exists tools/hooks/floorplan.tcl]} { source tools/hooks/floorplan.tcl }

# Find the banks
proc find_banks {block master pattern} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    if {![regexp $pattern [$inst getName] -> bank]} {
      error "floorplan: $master instance [$inst getName] is no bank of the plan"
    }
    if {[dict exists $banks $bank]} { error "floorplan: two instances of $master for bank $bank" }
    dict set banks $bank $inst
  }
  if {[dict size $banks] != 4} { error "floorplan: found [dict size $banks] of 4 banks of $master" }
  return $banks
}
set lut3d_banks [find_banks $block $lut3d_master $lut3d_path]
set split_banks [find_banks $block $split_master $split_path]

# Snap a macro corner onto the site and row grid
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }
proc snap_up {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step} }
proc macro_size {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place the 3D banks
# Both pairs lie against the west and north core edges, bank 3 at the top, as
# in the L. The pins are on the bottom edge in R0, so the lower bank of each
# pair is mirrored to face its pins up into the channel. Channel A opens east
# into the neck and channel B into the north-east region.
lassign [macro_size [dict get $lut3d_banks 0] $dbu] lut3d_width lut3d_height
set y3 [snap_down [expr {$core_y1 - $lut3d_height}] $core_y0 $row_height]
set y2 [snap_down [expr {$y3 - $macro_channel - $lut3d_height}] $core_y0 $row_height]
set y1 [snap_down [expr {$y2 - $lut3d_pair_gap - $lut3d_height}] $core_y0 $row_height]
set y0 [snap_down [expr {$y1 - $macro_channel - $lut3d_height}] $core_y0 $row_height]
set macro_places {}
lappend macro_places [dict get $lut3d_banks 0] $core_x0 $y0 MX
lappend macro_places [dict get $lut3d_banks 1] $core_x0 $y1 R0
lappend macro_places [dict get $lut3d_banks 2] $core_x0 $y2 MX
lappend macro_places [dict get $lut3d_banks 3] $core_x0 $y3 R0

# Place the split banks
# Both pairs lie against the east and south core edges, bank 0 at the bottom.
# Channel C, between banks 0 and 1, opens west into the south-west region,
# and channel D, between banks 2 and 3, into the neck.
lassign [macro_size [dict get $split_banks 0] $dbu] split_width split_height
set x_split [snap_down [expr {$core_x1 - $split_width}] $core_x0 $site_width]
set s0 $core_y0
set s1 [snap_up [expr {$s0 + $split_height + $macro_channel}] $core_y0 $row_height]
set s2 [snap_up [expr {$s1 + $split_height + $split_pair_gap}] $core_y0 $row_height]
set s3 [snap_up [expr {$s2 + $split_height + $macro_channel}] $core_y0 $row_height]
lappend macro_places [dict get $split_banks 0] $x_split $s0 MX
lappend macro_places [dict get $split_banks 1] $x_split $s1 R0
lappend macro_places [dict get $split_banks 2] $x_split $s2 MX
lappend macro_places [dict get $split_banks 3] $x_split $s3 R0

foreach {inst x y orient} $macro_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-32s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}
set neck_x0 [expr {$core_x0 + $lut3d_width + $macro_halo}]
set neck_x1 [expr {$x_split - $macro_halo}]
puts [format "floorplan: neck from x %.2f to %.2f, %.2f um wide, between y %.2f and %.2f" \
  $neck_x0 $neck_x1 [expr {$neck_x1 - $neck_x0}] [expr {$y0 - $macro_halo}] [expr {$s3 + $split_height + $macro_halo}]]

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Keep global placement out of the channels
# As in the L, each channel and the gap between the pairs gets a soft
# blockage, so that global placement stays out, while capture flops, ties and
# repair buffers may still be legalized there.
proc macro_box {inst dbu} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
set keep_outs {}
foreach banks [list $lut3d_banks $split_banks] {
  foreach {lower upper} {0 1 1 2 2 3} {
    lassign [macro_box [dict get $banks $lower] $dbu] x0 - x1 y0
    lassign [macro_box [dict get $banks $upper] $dbu] - y1
    lappend keep_outs [list $x0 $y0 $x1 $y1]
  }
}
foreach region $keep_outs {
  create_blockage -region $region -soft
  puts [format "floorplan: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" {*}$region]
}

# Set signal layers
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Place pins
source flow/mangerite/pins.tcl

# Share the macro ties
source flow/mangerite/ties.tcl

# Swap flops for scan flops
# This must come before the power grid, since the swap was seen to fail on a
# built grid in this kit.
scan_swap $block

# Keep the output registers at the ink-out pins
# The skid buffer and the output register stay in a box against the east
# core edge that spans the ink-out pins with a margin on either side.
set ink_low inf
set ink_high -inf
foreach bterm [$block getBTerms] {
  if {![string match {ink_out_*} [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set ink_low [expr {min($ink_low, $centre)}]
  set ink_high [expr {max($ink_high, $centre)}]
}
if {$ink_low > $ink_high} { error "floorplan: no ink-out pin is placed" }
set split_top [expr {$s3 + $split_height + $macro_halo}]
set output_box [list [expr {$core_x1 - $output_box_width}] [expr {max($ink_low - $output_box_margin, $split_top)}] \
  $core_x1 [expr {$ink_high + $output_box_margin}]]
set output_region [odb::dbRegion_create $block output_registers]
$output_region setRegionType INCLUSIVE
odb::dbBox_create $output_region {*}[lmap value $output_box { expr {round($value * $dbu)} }]
set output_group [odb::dbGroup_create $output_region output_registers]
set output_count 0
foreach inst [$block getInsts] {
  if {[regexp $output_registers [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $output_group addInst $inst
    incr output_count
  }
}
if {$output_count == 0} { error "floorplan: no output register matches $output_registers" }
puts [format "floorplan: %d output registers kept in (%.2f, %.2f) to (%.2f, %.2f)" $output_count {*}$output_box]

# Build the power grid
source flow/mangerite/pdn.tcl

# Save
write_db $out_dir/2_floorplan.odb
report_design_area
