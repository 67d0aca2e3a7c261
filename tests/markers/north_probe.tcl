# North-edge marker probe

# Read the routed revision A database
# Run in a layout-tool session from the repository root, with ROUTED_DB set to
# a copy of the routed database and PROBE_DIR to the folder that gets the pins
# and the report. Only the pin shapes move; their nets keep revision A's
# wires, so just the band along the north-facing inner edge is checked.
foreach name {ROUTED_DB PROBE_DIR} {
  if {![info exists ::env($name)]} { error "north_probe: set $name" }
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal4"} { lappend notch [list [$box xMin] [$box yMin]] }
}
if {[llength $notch] != 1} { error "north_probe: expected one Metal4 obstruction for the notch, found [llength $notch]" }
lassign [lindex $notch 0] inner_x inner_y
puts "north_probe: notch corner ($inner_x, $inner_y) dbu"

# Move the ink-out pins to the north-facing inner edge
# The probe alternates Metal4 and Metal2 at 3.36 um from 10.08 um east of the
# corner. This is a probe placement, not the revision B pin order.
set ports [lsort -dictionary [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] ink_out_*]]
set fh [open $::env(PROBE_DIR)/north_probe.pins w]
puts $fh "# Probe pins on the north-facing inner edge, written by tests/markers/north_probe.tcl"
puts $fh "# (a probe placement, not the revision B pin order)"
set index 0
foreach port $ports {
  set layer_name [expr {$index % 2 ? "Metal2" : "Metal4"}]
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set x [expr {$inner_x + 10080 + 3360 * $index}]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$inner_y - $dbu}] [expr {$x + $half}] $inner_y
  puts $fh [format "%-18s inner_north %-7s %.2f" $port $layer_name [expr {double($x) / $dbu}]]
  incr index
}
close $fh
puts "north_probe: moved [llength $ports] pins"

# Check the band along the north-facing inner edge
drt::check_drc -box [list [expr {$inner_x - 10 * $dbu}] [expr {$inner_y - 20 * $dbu}] \
  [expr {$inner_x + 220 * $dbu}] [expr {$inner_y + 10 * $dbu}]] -output_file $::env(PROBE_DIR)/north_probe.rpt
puts "north_probe: wrote $::env(PROBE_DIR)/north_probe.rpt"
