# Mangerite macro ties

# Find the free site nearest a point
# Rows on the pin side of the halo edge are searched, nearest first, from
# the first row past the skipped depth. A tie keeps two sites clear of every
# fixed cell, so that the legalizer finds no gap of one site beside it.
proc tie_site {block width x edge_y direction skip reach obstacles} {
  set best {}
  set best_cost inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set depth [expr {$direction > 0 ? [$box yMin] - $edge_y : $edge_y - [$box yMax]}]
    if {$depth < $skip || $depth >= $best_cost || $depth > $skip + $reach} { continue }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend taken [list [expr {$x0 - 2 * $site}] [expr {$x1 + 2 * $site}]]
      }
    }
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step <= 2 * $reach / $site} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {abs($offset) + $depth >= $best_cost} { break }
      set left [expr {$start + $offset}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} { continue }
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
      }
      if {!$free} { continue }
      set best [list $left [$box yMin] [$row getOrient]]
      set best_cost [expr {abs($left - $x) + $depth}]
      break
    }
  }
  return $best
}

# Count the tie cells
proc tie_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# Keep the ties clear of fixed cells and hard blockages
# The two rows next to the halo on the pin side are left to the SRAM capture
# flops, which the placement stage sets there before global placement.
set dbu [$block getDbUnitsPerMicron]
set tie_halo [expr {round($macro_halo * $dbu)}]
set tie_span [expr {round($macro_tie_span * $dbu)}]
set tie_skip [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set tie_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { continue }
  set box [$inst getBBox]
  lappend tie_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend tie_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tie_masters [dict create low [[ord::get_db] findMaster sg13g2_tielo] high [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_outputs {low L_LO high L_HI}
set ties_before [tie_cells $block]

# Share a tie among each run of constant pins
# A constant pin is a macro input on a net that a tie cell drives. Its pins
# are taken in order along the pin edge, the other pins between them left
# out, and a run ends at a pin of the other value, at the fanout limit or at
# the span limit. The tie is fixed in the first free row past the capture
# rows, beside the middle of its run.
set macro_ties {}
set tie_net_names {}
set old_tie_nets {}
set old_tie_cells {}
set pin_counts {low 0 high 0}
set macro_count 0
set largest_offset 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Collect the constant pins
  set pins {}
  set sides {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    set kind ""
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { continue }
      switch [[[$other getInst] getMaster] getName] {
        sg13g2_tielo { set kind low }
        sg13g2_tiehi { set kind high }
      }
      if {$kind ne ""} { dict set old_tie_cells [[$other getInst] getName] 1 }
    }
    if {$kind eq ""} { continue }
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $kind $iterm]
    dict set sides [expr {[$pin_box yMin] + [$pin_box yMax] > 2 * $middle_y ? "up" : "down"}] 1
    dict incr pin_counts $kind
  }
  if {[llength $pins] == 0} { continue }
  if {[dict size $sides] != 1} { error "ties: constant pins of [$macro getName] lie on more than one edge" }
  set direction [expr {[dict exists $sides up] ? 1 : -1}]
  set edge_y [expr {$direction > 0 ? [$box yMax] + $tie_halo : [$box yMin] - $tie_halo}]
  incr macro_count

  # Cut the pins into runs
  set runs {}
  set run {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x kind
    if {[llength $run]} {
      lassign [lindex $run 0] first_x first_kind
      if {$kind ne $first_kind || [llength $run] >= $macro_tie_fanout || $x - $first_x > $tie_span} {
        lappend runs $run
        set run {}
      }
    }
    lappend run $pin
  }
  lappend runs $run

  # Give each run its tie
  set stem [string trim [regsub -all {[^A-Za-z0-9]+} [$macro getName] _] _]
  set index 0
  foreach run $runs {
    set kind [lindex $run 0 1]
    set master [dict get $tie_masters $kind]
    set width [$master getWidth]
    set middle_x [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
    set site [tie_site $block $width [expr {$middle_x - $width / 2}] $edge_y $direction $tie_skip $tie_span $tie_obstacles]
    if {$site eq ""} { error "ties: no free site near [$macro getName] at x [expr {$middle_x / double($dbu)}] um" }
    lassign $site x y orient
    set inst [odb::dbInst_create $block $master "macro_tie${kind}_${stem}_$index"]
    set net [odb::dbNet_create $block "macro_${kind}_${stem}_$index"]
    [$inst findITerm [dict get $tie_outputs $kind]] connect $net
    foreach pin $run {
      set iterm [lindex $pin 2]
      dict set old_tie_nets [$iterm getNet] 1
      $iterm disconnect
      $iterm connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend tie_obstacles [list $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]
    set offset [expr {abs($x + $width / 2 - $middle_x)}]
    if {$offset > $largest_offset} { set largest_offset $offset }
    lappend macro_ties $inst
    lappend tie_net_names [$net getName]
    incr index
  }
  puts [format "ties: %-24s %3d constant pins, %2d ties" [$macro getName] [llength $pins] $index]
}
if {[llength $macro_ties] == 0} { error "ties: no macro has a constant pin" }

# Remove the ties left without loads
set removed 0
foreach net [dict keys $old_tie_nets] {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} { continue }
  odb::dbNet_destroy $net
  if {$driver ne ""} { odb::dbInst_destroy $driver; incr removed }
}

# Keep the ties from the repairs
# Design repair splits a tie that drives many pins and merges ties that lie
# close together, so both the cells and their nets are kept as they are.
set_dont_touch [get_cells [lmap inst $macro_ties { $inst getName }]]
set_dont_touch [get_nets $tie_net_names]

# Report the counts
set pin_total [expr {[dict get $pin_counts low] + [dict get $pin_counts high]}]
puts [format "ties: %d constant pins (%d low, %d high) on %d macros taken from %d tie cells onto %d, in runs of at most %d pins over %.1f um" \
  $pin_total [dict get $pin_counts low] [dict get $pin_counts high] $macro_count [dict size $old_tie_cells] \
  [llength $macro_ties] $macro_tie_fanout $macro_tie_span]
puts [format "ties: %d tie cells in the design before, %d after, %d emptied and removed, largest offset from a run's middle %.1f um" \
  $ties_before [tie_cells $block] $removed [expr {$largest_offset / double($dbu)}]]
