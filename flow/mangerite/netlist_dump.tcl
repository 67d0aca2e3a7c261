# Mangerite netlist dump

set load_db $::env(DUMP_DB)
set dump_file $::env(DUMP_FILE)
if {![file exists $load_db]} { error "netlist_dump: no database $load_db" }
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# Write the outline and settings
file mkdir [file dirname $dump_file]
set out [open $dump_file w]
fconfigure $out -buffersize 1000000
puts $out "# netlist_dump: $load_db"
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [join [list die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }]] "\t"]
puts $out [join [list core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]] "\t"]
foreach name {macro_halo lut3d_master split_master signal_layer_min signal_layer_max} {
  puts $out "setting\t$name\t[set $name]"
}

# Write the instances
# The standard-cell area leaves out the macros and the fill, as the stage
# reports of the flow do.
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
    [microns $x] [microns $y] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [format %.6f [expr {$cell_area / double($dbu) / $dbu}]]] "\t"]
  if {![$master isBlock] && ![$master isFiller]} {
    incr cells
    set area [expr {$area + $cell_area}]
  }
}

# Write the pins of each signal net
# A macro pin takes the middle of its own shapes, and a cell pin the middle
# of its cell, which is close enough at the scale of a gcell.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  puts $out "net\t[$net getName]\t[$net getSigType]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    puts $out [join [list iterm [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] "\t"]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out [join [list bterm [$bterm getName] [$bterm getIoType] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] "\t"]
  }
}
puts $out [join [list end [llength [$block getInsts]] $cells [format %.6f [expr {$area / double($dbu) / $dbu}]]] "\t"]
close $out
puts "netlist_dump: [llength [$block getInsts]] instances, $cells standard cells of [format %.0f [expr {$area / double($dbu) / $dbu}]] um2, written to $dump_file"
