# Mangerite route trial

set trial_dir $::env(TRIAL_DIR)
set abstract $::env(TRIAL_LEF)
set netlist $trial_dir/host.v
set plan_file $trial_dir/host.plan
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set trial_start [clock milliseconds]

# Read the kit's technology and the abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $abstract
read_verilog $netlist
link_design host
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the pin plan
set fh [open $plan_file]
set plan_lines [split [read $fh] "\n"]
close $fh
set plan_pins {}
foreach line $plan_lines {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  switch [lindex $line 0] {
    die   { lassign $line - die_width die_height }
    block { lassign $line - block_name block_master block_x block_y }
    pin   { lappend plan_pins [lrange $line 1 end] }
    default { error "trial: unreadable line '$line' in $plan_file" }
  }
}
if {![info exists die_width] || ![info exists block_x] || ![llength $plan_pins]} {
  error "trial: $plan_file gives no die, block or pins"
}
puts "trial: host $die_width x $die_height um, $block_name at ($block_x, $block_y), [llength $plan_pins] host pins"

# Make the die
# The host has no rows, since it holds no standard cells.
proc to_dbu {value} { expr {round($value * $::dbu)} }
$block setDieArea [odb::new_Rect [to_dbu 0] [to_dbu 0] [to_dbu $die_width] [to_dbu $die_height]]

# Lay tracks as the block's floorplan does
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Fix the block at the margin
# The database's FIRM status is written to DEF as FIXED.
place_inst -name $block_name -origin [list $block_x $block_y] -orientation R0
set block_inst [$block findInst $block_name]
$block_inst setPlacementStatus FIRM
puts "trial: $block_name placed [$block_inst getPlacementStatus] at ([expr {[lindex [$block_inst getOrigin] 0] / double($dbu)}],\
 [expr {[lindex [$block_inst getOrigin] 1] / double($dbu)}]) um"

# Place the host pins
foreach pin $plan_pins {
  lassign $pin port group host_side block_side layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "trial: host pins without a place: [join $unplaced {, }]" }
puts "trial: [llength $plan_pins] host pins placed"
write_def $trial_dir/host_floorplan.def

# Route globally on Metal1 to Metal5
# The block flow's capacity adjustments are kept on Metal2 to Metal5.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route again past an overflow
# A global route with overflow stops with an error. It is then run again
# with the overflow allowed, so that the detailed route and the checks show
# which pins were out of reach. Any overflow fails the trial.
set route_start [clock milliseconds]
file delete $trial_dir/congestion.rpt
set overflow 0
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $trial_dir/congestion.rpt -verbose} message]} {
  set overflow 1
  puts "trial: global route stopped on overflow, routing again with the overflow allowed"
  global_route -congestion_iterations 100 -congestion_report_file $trial_dir/congestion.rpt -allow_congestion -verbose
}
puts "trial: global route took [expr {([clock milliseconds] - $route_start) / 1000.0}] s"

# Route in detail
set detail_start [clock milliseconds]
file delete $trial_dir/route_drc.rpt
detailed_route -output_drc $trial_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
puts "trial: detailed route took [expr {([clock milliseconds] - $detail_start) / 1000.0}] s"
puts "trial: route took $route_seconds s"

# Save the routed host
write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def

# Ask the router for opens
set routed [design_is_routed -verbose]
set faults [check_wiring -verbose]
report_wire_length -summary -detailed_route
puts "trial: design routed $routed, wiring faults $faults"

# Count antenna violations for the record
set antennas [check_antennas -report_file $trial_dir/antenna.rpt]
puts "trial: $antennas antenna violations on the routed host"

# Write the router's figures for the check
set fh [open $trial_dir/router.txt w]
puts $fh "global_overflow $overflow"
puts $fh "routed $routed"
puts $fh "wiring_faults $faults"
puts $fh "antenna_violations $antennas"
puts $fh "route_seconds $route_seconds"
puts $fh "session_seconds [expr {([clock milliseconds] - $trial_start) / 1000.0}]"
close $fh
puts "trial: wrote $trial_dir/router.txt"
