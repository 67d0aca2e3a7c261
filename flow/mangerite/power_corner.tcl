# Mangerite power and static IR drop at one corner

set corner $::env(POWER_CORNER)
set activity_name $::env(POWER_ACTIVITY_NAME)
set out $::env(POWER_OUT)
set rails {VDD VSS}

# Read the corner's libraries
source [file join [file dirname [info script]] views_corner.tcl]
if {![regexp {_(\d+)p(\d+)V_} $corner -> volts_int volts_frac]} { error "power_corner: no voltage in corner $corner" }
set corner_volts [expr {double("$volts_int.$volts_frac")}]

# Read the routed layout and its parasitics
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
puts "power_corner: $activity_name at $corner, activity $::env(POWER_ACTIVITY)"

# Report power by group
report_power
report_power -format json -digits 6 > $out.power.json
puts "power_corner: groups written to $out.power.json"

# Write the activity of every port and cell output as the tool holds it
# The sheet checks from this table that every scan register toggled.
set table [open $out.activity.tsv w]
puts $table "pin\tdensity\tduty\tsource"
foreach port [get_ports *] {
  puts $table [join [list [get_full_name $port] {*}[get_property $port activity]] \t]
}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    puts $table [join [list [get_full_name $pin] {*}[get_property $pin activity]] \t]
  }
}
close $table
puts "power_corner: activity written to $out.activity.tsv"

# Set the kit's layer resistances
# The database holds the resistances that the flow's wire estimate set, up to
# ten times the kit's on Metal1, so they are read again from the kit's
# technology LEF.
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(POWER_TECH_LEF)]
while {[gets $lef line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} { set layer $name; continue }
  if {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} { set layer ""; continue }
  if {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} continue
    $tech_layer setResistance $ohms
    puts "power_corner: layer $layer resistance $ohms"
  }
}
close $lef

# Feed each rail at its TopMetal2 straps
# Feed ends holds the strap ends on the die edges at the supply, as a top
# level that meets the block at its edges does. Feed straps holds the block's
# supply pins, the TopMetal2 straps over their whole length, at the supply, as
# a parent that feeds every strap does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid_currents [expr {[info exists ::env(POWER_EM)] && $::env(POWER_EM)}]
foreach feed {ends straps} {
  foreach rail $rails {
    set source_volts [expr {$rail eq "VDD" ? $corner_volts : 0.0}]
    set net [$block findNet $rail]
    if {$net eq "NULL"} { error "power_corner: no net $rail" }
    set stem $out.$feed.$rail
    set_pdnsim_net_voltage -net $rail -voltage $source_volts

    # Write the strap ends as sources
    if {$feed eq "ends"} {
      set vsrc [open $stem.vsrc w]
      set sources 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
          set width [expr {[$box yMax] - [$box yMin]}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set size [expr {double($width) / $dbu}]
          set points {}
          if {[$box xMin] == [$die xMin]} { lappend points [expr {[$box xMin] + $width / 2.0}] }
          if {[$box xMax] == [$die xMax]} { lappend points [expr {[$box xMax] - $width / 2.0}] }
          foreach x $points {
            puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / $dbu}] $y $size $source_volts]
            incr sources
          }
        }
      }
      close $vsrc
      if {$sources == 0} { error "power_corner: no TopMetal2 strap end of $rail to feed" }
      puts "power_corner: $rail fed at $sources points ($feed)"
      set source_args [list -vsrc $stem.vsrc]
    } else {
      # Count the placed pin shapes
      # Without a source file the solver feeds the net at its placed pins, and
      # it falls back to a bump pattern where none is placed, so an unplaced
      # pin stops the session.
      set pin_shapes 0
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          if {[$pin getPlacementStatus] in {NONE UNPLACED}} { error "power_corner: pin [$port getName] of $rail is not placed" }
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr pin_shapes }
          }
        }
      }
      if {$pin_shapes == 0} { error "power_corner: no TopMetal2 pin shape of $rail to feed" }
      puts "power_corner: $rail fed at its $pin_shapes TopMetal2 pin shapes ($feed)"
      set source_args [list -source_type FULL]
    }

    # Solve the rail
    if {$grid_currents} {
      analyze_power_grid -net $rail {*}$source_args -voltage_file $stem.voltage.csv -enable_em
      write_pg_spice -net $rail {*}$source_args $stem.sp
    } else {
      analyze_power_grid -net $rail {*}$source_args -voltage_file $stem.voltage.csv
    }

    # Report the worst drop from the solved voltages
    # The voltage file is deleted after reading, since each is 5 MB and the log keeps the worst cell.
    set worst 0.0
    set worst_at ""
    set csv [open $stem.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      set fields [split $line ,]
      set drop [expr {abs([lindex $fields 5] - $source_volts)}]
      if {$drop > $worst} { set worst $drop; set worst_at "[lindex $fields 0] at [lindex $fields 3] [lindex $fields 4]" }
    }
    close $csv
    file delete $stem.voltage.csv
    puts [format "power_corner: IR %s %s %s %s worst drop %.6f V, %s" $activity_name $corner $rail $feed $worst $worst_at]
  }
}
# Write the grid's shapes for the current check
if {$grid_currents} {
  source [file join [file dirname [info script]] grid_shapes.tcl]
  write_grid_shapes $out.grid.tsv $rails
}
puts "power_corner: done"
