# Mangerite floorplan measurements

set load_db $::env(JUDGE_DB)
set prefix $::env(JUDGE_PREFIX)
set timing [expr {[info exists ::env(JUDGE_TIMING)] ? $::env(JUDGE_TIMING) : 1}]
if {![file exists $load_db]} { error "judge: no database $load_db" }
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $prefix]
puts "judge: $load_db, constraints $sdc_file, files $prefix.*"

# Time against the built tree
# A placed database drives the clock pins straight from the clock port, so
# its clocks stay ideal. Behind the tree they are propagated, as in routing.
set clock_net [[$block findBTerm px_clk] getNet]
set tree_built 1
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set tree_built 0 }
}
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
puts "judge: clocks [expr {$tree_built ? "propagated behind the tree" : "ideal, no tree built"}]"

# Note the cells, die and macros
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set fh [open $prefix.design w]
puts $fh "database\t$load_db"
puts $fh "clocks\t[expr {$tree_built ? "propagated" : "ideal"}]"
puts $fh [format "cells\t%d\t%.3f" $cells [expr {$area / double($dbu) / $dbu}]]
set die [$block getDieArea]
puts $fh [format "die\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { expr {$value / double($dbu)} }]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $fh [format "macro\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}
puts $fh "setting\tmacro_halo\t$macro_halo"
close $fh

# Time each path class at the slow corner
# Each class is a filter of find_timing_paths. A filter that matches no pin
# stops the script, because the timer would take it as no filter at all.
proc class_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} { error "judge: no pin matches $pattern" }
    lappend pins {*}$found
  }
  return $pins
}
proc class_cells {patterns} {
  set found [get_cells -quiet $patterns]
  if {[llength $found] == 0} { error "judge: no cell matches $patterns" }
  return $found
}
proc macro_inputs {unit} {
  class_pins [lmap pin {A_ADDR* A_MEN A_WEN A_REN} { string cat "$unit.u_bank*.u_sram/" $pin }]
}
proc stage_inputs {unit stages} {
  class_pins [lmap stage $stages { string cat $unit ".*_e" $stage "*/D" }]
}
set classes [list \
  "SRAM address E4" [list -to [macro_inputs u_lut3d]] \
  "SRAM address E9" [list -to [macro_inputs u_split]] \
  "SRAM read E5" [list -from [class_cells u_lut3d.u_bank*.u_sram] -to [class_cells u_lut3d.g_capture*word*]] \
  "SRAM read E10" [list -from [class_cells u_split.u_bank*.u_sram] -to [class_cells u_split.g_capture*word*]] \
  "E10 to E11" [list -from [class_cells u_split.g_capture*word*] -to [stage_inputs u_split 11]] \
  "blend E6-E8" [list -to [stage_inputs u_lut3d {6 7 8}]] \
  "blend E11-E14" [list -to [stage_inputs u_split {11 12 13 14}]] \
  "curves E1-E3" [list -to [stage_inputs u_curve.g_channel* {1 2 3}]] \
  "ink limit and output" [list -to [concat [stage_inputs u_limit 15] [class_pins {u_flow.ink_out_*/D u_flow.second_*/D}]]] \
  "inputs" [list -from [all_inputs -no_clocks]] \
  "outputs" [list -to [all_outputs]]]
proc time_classes {label file} {
  set fh [open $file a]
  foreach {name filter} $::classes {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 {*}$filter] 0]
    if {$path eq ""} { error "judge: no path in class $name at $label" }
    set line [format "%s\t%s\t%.4f\t%s\t%s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $fh $line
  }
  close $fh
  puts "judge: timed [expr {[llength $::classes] / 2}] path classes at $label"
}
set timing_file $prefix.timing
file delete $timing_file
if {$timing} {
  estimate_parasitics -placement
  time_classes placement $timing_file
}

# Take the global route settings of the routing stage
# The layer and capacity lines of route.tcl are run here as they stand, and
# its first global route gives the number of congestion iterations, so that
# the two cannot drift apart.
set route_script flow/mangerite/route.tcl
set in [open $route_script]
set route_text [read $in]
close $in
set settings [regexp -all -inline -line {^(?:set_routing_layers|set_global_routing_(?:layer|region)_adjustment) .*$} $route_text]
if {![regexp -line {^global_route -congestion_iterations (\d+) } $route_text -> iterations] || [llength $settings] == 0} {
  error "judge: cannot find the global route settings in $route_script"
}
foreach line $settings {
  puts "judge: from $route_script: [subst -nocommands $line]"
  eval $line
}
puts "judge: from $route_script: $iterations congestion iterations"

# Route globally as the routing stage does
# The routing stage stops on overflow of real tracks. A floorplan that
# overflows must still be measured, so the route is then run again with
# congestion allowed, and the summary says so.
set route_start [clock seconds]
set stopped 0
if {[catch {global_route -congestion_iterations $iterations -congestion_report_file $prefix.congestion.rpt} message]} {
  puts "judge: the global route stopped as the routing stage would: $message"
  set stopped 1
  global_route -congestion_iterations $iterations -congestion_report_file $prefix.congestion.rpt -allow_congestion
}
set fh [open $prefix.design a]
puts $fh "route_stopped\t$stopped"
close $fh
puts "judge: global route took [expr {[clock seconds] - $route_start}] s"

# Write the router's grid
# Each gcell gives, on each signal layer, its tracks and their usage, which
# counts the tracks taken by blockages and capacity adjustment as well as by
# routes. The routes themselves are written as segments.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "judge: the global route left no gcell grid" }
set tech [ord::get_db_tech]
set fh [open $prefix.grid w]
fconfigure $fh -buffersize 1000000
puts $fh "dbu\t$dbu"
puts $fh "grid_x\t[join [$grid getGridX] { }]"
puts $fh "grid_y\t[join [$grid getGridY] { }]"
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  if {[$layer getName] eq $signal_layer_min} { set inside 1 }
  if {$inside} { lappend layers $layer }
  if {[$layer getName] eq $signal_layer_max} { set inside 0 }
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer $layers {
  puts $fh "layer\t[$layer getName]\t[$layer getDirection]\t[$layer getPitch]"
  for {set y 0} {$y < $rows} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < $columns} {incr x} {
      lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
      lappend usage [expr {int([$grid getUsage $layer $x $y])}]
    }
    puts $fh "capacity\t$y\t[join $capacity { }]"
    puts $fh "usage\t$y\t[join $usage { }]"
  }
}
close $fh
write_global_route_segments $prefix.segments

# Close the grid with the size of the segment file, so that a cut file shows
set fh [open $prefix.grid a]
puts $fh "segments\t[file size $prefix.segments]"
puts $fh "end"
close $fh

# Time on the global routes
if {$timing} {
  estimate_parasitics -global_routing
  time_classes "global route" $timing_file
}
puts "judge: wrote $prefix.design, $prefix.grid, $prefix.segments[expr {$timing ? ", $prefix.timing" : ""}]"
