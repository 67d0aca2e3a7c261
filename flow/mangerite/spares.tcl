# Mangerite spare cells

# Sample the standard-cell area
# Points lie on row centres, clear of macros with their halos and of
# placement blockages, so they stand for every place a cell can go.
proc standard_cell_points {block step_x row_step halo} {
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set points {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % $row_step} { continue }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step_x / 2}]} {$x < [$box xMax]} {incr x $step_x} {
      set free 1
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0; break }
      }
      if {$free} { lappend points [list $x $y] }
    }
  }
  return $points
}

# Find the distance to the nearest group
proc nearest_group {point centres} {
  lassign $point x y
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# Place the spare groups
# Groups start on a square grid and are pulled onto the nearest free point.
# Points that are still too far from every group then get a group of their
# own, the farthest first, until every point is covered.
proc spare_group_centres {block pitch reach} {
  set dbu [$block getDbUnitsPerMicron]
  set points [standard_cell_points $block [expr {round(20 * $dbu)}] 5 [expr {round($::macro_halo * $dbu)}]]
  set core [$block getCoreArea]
  set step [expr {round($pitch * $dbu)}]
  set limit [expr {$reach * $dbu}]
  set centres {}
  for {set gx [expr {[$core xMin] + $step / 2}]} {$gx < [$core xMax]} {incr gx $step} {
    for {set gy [expr {[$core yMin] + $step / 2}]} {$gy < [$core yMax]} {incr gy $step} {
      set best {}
      set best_distance [expr {$step / 2.0}]
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy)}]
        if {$distance < $best_distance} { set best $point; set best_distance $distance }
      }
      if {$best ne ""} { lappend centres $best }
    }
  }
  while {1} {
    set far {}
    set far_distance $limit
    foreach point $points {
      set distance [nearest_group $point $centres]
      if {$distance > $far_distance} { set far $point; set far_distance $distance }
    }
    if {$far eq ""} { break }
    lappend centres $far
  }
  return $centres
}

# Add one spare group
# Inputs are tied low, the flop's reset is tied high and its clock joins
# px_clk, so that it is a sink of the tree and can be taken into the logic
# by a metal-only change. Outputs stay unconnected. A tie cell drives seven
# inputs at most, within the library's fanout limit of 8.
proc spare_tie {block index kind centre} {
  set name "spare_${index}_$kind"
  if {[dict exists $::spare_ties $name]} {
    lassign [dict get $::spare_ties $name] net loads
    if {$loads < 7} {
      dict set ::spare_ties $name [list $net [expr {$loads + 1}]]
      return $net
    }
  }
  dict incr ::spare_tie_count $name
  set number [dict get $::spare_tie_count $name]
  set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set pin [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${index}_tie${kind}_$number"]
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "spare_${index}_${kind}_$number"]
  [$inst findITerm $pin] connect $net
  lappend ::spare_cells $inst
  dict set ::spare_ties $name [list $net 1]
  return $net
}

proc add_spare_group {block index centre mix} {
  set db [ord::get_db]
  set clock_net [$block findNet px_clk]
  set ::spare_ties {}
  set ::spare_tie_count {}
  foreach {master_name number} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set kind [regsub {^sg13g2_} $master_name ""]
    for {set k 0} {$k < $number} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$k"]
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      lappend ::spare_cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} { continue }
        switch [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          RESET_B { $iterm connect [spare_tie $block $index high $centre] }
          default { $iterm connect [spare_tie $block $index low $centre] }
        }
      }
    }
  }
}
