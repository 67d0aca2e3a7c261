# Mangerite floorplan

source flow/mangerite/setup.tcl
source flow/mangerite/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derive the L
set inner_x [expr {$die_width - $notch_width}]
set inner_y [expr {$die_height - $notch_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_inner_x [expr {$inner_x - $core_margin_x}]
set core_inner_y [expr {$inner_y - $core_margin_y}]
set die_polygon [list 0 0 $die_width 0 $die_width $inner_y $inner_x $inner_y $inner_x $die_height 0 $die_height]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_inner_y \
  $core_inner_x $core_inner_y $core_inner_x $core_y1 $core_x0 $core_y1]
puts "floorplan: die $die_width x $die_height um, notch $notch_width x $notch_height um, inner corner ($inner_x, $inner_y)"

# Make the die, core and rows
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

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
# Both pairs lie against the west and north core edges, bank 3 at the top. The
# pins are on the bottom edge in R0, so the lower bank of each pair is mirrored
# to face its pins up into the channel.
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
# Two pairs against the south core edge, the east pair flush with the east core
# edge, each pair facing channel C between the rows.
lassign [macro_size [dict get $split_banks 0] $dbu] split_width split_height
set x_east [snap_down [expr {$core_x1 - $split_width}] $core_x0 $site_width]
set x_west [snap_down [expr {$x_east - $split_pair_gap - $split_width}] $core_x0 $site_width]
set y_low $core_y0
set y_high [snap_up [expr {$y_low + $split_height + $macro_channel}] $core_y0 $row_height]
lappend macro_places [dict get $split_banks 0] $x_west $y_low MX
lappend macro_places [dict get $split_banks 1] $x_west $y_high R0
lappend macro_places [dict get $split_banks 2] $x_east $y_low MX
lappend macro_places [dict get $split_banks 3] $x_east $y_high R0

foreach {inst x y orient} $macro_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-32s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Keep global placement out of the channels
# Global placement filled the channels between the macros with logic, and
# global routing then overflowed where the macro nets leave them, by 6,085
# tracks at the first placement. Each channel and the gap between the macros of a pair get a
# soft blockage, so that global placement stays out, while capture flops, tie
# cells and hold and repair buffers may still be legalized there.
proc macro_box {inst dbu} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
set keep_outs {}
foreach {lower upper} {0 1 1 2 2 3} {
  lassign [macro_box [dict get $lut3d_banks $lower] $dbu] x0 - x1 y0
  lassign [macro_box [dict get $lut3d_banks $upper] $dbu] - y1
  lappend keep_outs [list $x0 $y0 $x1 $y1]
}
foreach {lower upper} {0 1 2 3} {
  lassign [macro_box [dict get $split_banks $lower] $dbu] x0 - x1 y0
  lassign [macro_box [dict get $split_banks $upper] $dbu] - y1
  lappend keep_outs [list $x0 $y0 $x1 $y1]
}
lassign [macro_box [dict get $split_banks 0] $dbu] - y0 x0
lassign [macro_box [dict get $split_banks 3] $dbu] x1 - - y1
lappend keep_outs [list $x0 $y0 $x1 $y1]
foreach region $keep_outs {
  create_blockage -region $region -soft
  puts [format "floorplan: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" {*}$region]
}

# Keep revision B room free along both inner edges
# The ECO buffers the ink-out bus from the north-facing inner edge, so both
# inner edges near the corner are kept empty until then.
create_blockage -region [list [expr {$core_inner_x - $eco_band_width}] [expr {$core_inner_y - $eco_band_width}] \
  $core_inner_x [expr {$core_inner_y + $eco_band_length}]]
create_blockage -region [list $core_inner_x [expr {$core_inner_y - $eco_band_width}] \
  [expr {$core_inner_x + $eco_band_length}] $core_inner_y]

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

# Keep the output registers at the inner corner
# The skid buffer and the output register stay in a box that straddles the
# inner corner on the west side, within reach of both inner edges, so that
# revision B can move the ink-out pins to the north-facing edge without
# moving a flop.
set corner_region [odb::dbRegion_create $block output_corner]
$corner_region setRegionType INCLUSIVE
odb::dbBox_create $corner_region \
  [expr {round(($core_inner_x - $output_corner_size) * $dbu)}] [expr {round(($core_inner_y - $output_corner_size) * $dbu)}] \
  [expr {round($core_inner_x * $dbu)}] [expr {round(($core_inner_y + $output_corner_size) * $dbu)}]
set corner_group [odb::dbGroup_create $corner_region output_corner]
set corner_count 0
foreach inst [$block getInsts] {
  if {[regexp $output_registers [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $corner_group addInst $inst
    incr corner_count
  }
}
if {$corner_count == 0} { error "floorplan: no output register matches $output_registers" }
puts "floorplan: $corner_count output registers kept within $output_corner_size um of the inner corner"

# Build the power grid
source flow/mangerite/pdn.tcl

# Save
write_db $out_dir/2_floorplan.odb
report_design_area
