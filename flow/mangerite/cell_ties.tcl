# Mangerite cell ties

# Count the tie cells
proc count_ties {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# Cut the pins into groups
# Seeds are taken from west to east, and each seed takes the nearest free
# pins that keep the group within the span, up to the fanout limit. The span
# is the half perimeter of the group's box, so every pin lies within half the
# span of a tie in the box's middle.
proc tie_groups {pins fanout span} {
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set count [llength $pins]
  set taken [lrepeat $count 0]
  set groups {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $taken $seed]} { continue }
    lset taken $seed 1
    lassign [lindex $pins $seed] seed_x seed_y
    set near {}
    for {set i [expr {$seed + 1}]} {$i < $count} {incr i} {
      lassign [lindex $pins $i] x y
      if {$x - $seed_x > $span} { break }
      if {[lindex $taken $i] || abs($y - $seed_y) > $span} { continue }
      lappend near [list [expr {$x - $seed_x + abs($y - $seed_y)}] $i]
    }
    set group [list [lindex $pins $seed]]
    set box [list $seed_x $seed_y $seed_x $seed_y]
    foreach item [lsort -integer -index 0 $near] {
      if {[llength $group] >= $fanout} { break }
      set i [lindex $item 1]
      lassign [lindex $pins $i] x y
      lassign $box x0 y0 x1 y1
      set grown [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      lassign $grown x0 y0 x1 y1
      if {$x1 - $x0 + $y1 - $y0 > $span} { continue }
      set box $grown
      lappend group [lindex $pins $i]
      lset taken $i 1
    }
    lappend groups [list $box $group]
  }
  return $groups
}

# Collect the constant pins of the standard cells
# The macro ties and the spare groups' ties are kept as they are. A flop's
# reset pin is grouped apart from other constant pins, so that every tie net
# holds pins of one kind.
set dbu [$block getDbUnitsPerMicron]
set cell_tie_span_dbu [expr {round($cell_tie_span * $dbu)}]
set pins {}
set old_tie_nets {}
set old_tie_cells {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [string match spare_* [$net getName]]} { continue }
  set kind ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    switch [[[$iterm getInst] getMaster] getName] {
      sg13g2_tielo { set kind low }
      sg13g2_tiehi { set kind high }
    }
  }
  if {$kind eq ""} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set old_tie_cells [[$iterm getInst] getName] 1
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { continue }
    set class other
    if {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      set class reset
    }
    set pin_box [$iterm getBBox]
    dict lappend pins "$kind $class" [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm]
    dict set old_tie_nets [$net getName] $net
  }
}
if {[dict size $pins] == 0} { error "ties: no standard-cell pin is tied" }
set ties_before [count_ties $block]

# Find the placement regions
# The legalizer keeps every cell outside a region's group out of the region,
# so a tie whose middle lies in a region joins its group. Left outside, the
# ties of the output registers were set up to 98 um from their groups.
set region_boxes {}
foreach region_group [$block getGroups] {
  set region [$region_group getRegion]
  if {$region eq "NULL"} { continue }
  foreach region_box [$region getBoundaries] {
    lappend region_boxes [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax] $region_group]
  }
}

# Give each group its tie
# The tie is left placed at the middle of its group, so that legalization
# sets it on the nearest free site.
set tie_masters [dict create low [[ord::get_db] findMaster sg13g2_tielo] high [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_outputs {low L_LO high L_HI}
set cell_ties {}
set cell_tie_nets {}
set region_ties 0
set index 0
foreach key [lsort [dict keys $pins]] {
  lassign $key kind class
  set master [dict get $tie_masters $kind]
  set groups [tie_groups [dict get $pins $key] $cell_tie_fanout $cell_tie_span_dbu]
  set longest 0
  foreach item $groups {
    lassign $item box group
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 > $longest} { set longest [expr {$x1 - $x0 + $y1 - $y0}] }
    set name "cell_tie${kind}_$index"
    if {[$block findInst $name] ne "NULL" || [$block findNet "cell_${kind}_$index"] ne "NULL"} {
      error "ties: $name or its net is already in the design"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "cell_${kind}_$index"]
    [$inst findITerm [dict get $tie_outputs $kind]] connect $net
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
    }
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    $inst setLocation [expr {$middle_x - [$master getWidth] / 2}] [expr {$middle_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach region_box $region_boxes {
      lassign $region_box region_x0 region_y0 region_x1 region_y1 region_group
      if {$middle_x >= $region_x0 && $middle_x < $region_x1 && $middle_y >= $region_y0 && $middle_y < $region_y1} {
        $region_group addInst $inst
        incr region_ties
        break
      }
    }
    lappend cell_ties $name
    lappend cell_tie_nets [$net getName]
    incr index
  }
  puts [format "ties: %-5s %-5s %5d pins onto %4d ties, longest group span %.1f um" \
    $class $kind [llength [dict get $pins $key]] [llength $groups] [expr {$longest / double($dbu)}]]
}

# Remove the ties left without loads
set removed 0
foreach net [dict values $old_tie_nets] {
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
set_dont_touch [get_cells $cell_ties]
set_dont_touch [get_nets $cell_tie_nets]
puts [format "ties: %d tie cells in the design before, %d after, %d of %d emptied and removed, %d in placement regions" \
  $ties_before [count_ties $block] $removed [dict size $old_tie_cells] $region_ties]
