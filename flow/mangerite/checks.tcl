# Mangerite placement checks

set load_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mangerite/3_place.odb"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "checks: FAIL $message"
}

# Count queries that match nothing
# Every object query of the constraints is wrapped while they are read, and
# each of its patterns is tried alone, so that a name which matches nothing
# stops the flow instead of passing as a warning.
set unmatched {}
set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc checks_query {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [::checks_unwrapped_$command {*}$arguments]
  if {"-quiet" in $options} { return $result }
  if {[llength $result] == 0} {
    lappend ::unmatched "$command $arguments"
  } elseif {[llength $patterns] > 1} {
    foreach pattern $patterns {
      if {[llength [::checks_unwrapped_$command {*}$options $pattern]] == 0} {
        lappend ::unmatched "$command $pattern"
      }
    }
  }
  return $result
}
foreach command $wrapped {
  rename $command ::checks_unwrapped_$command
  proc $command {args} "checks_query $command \$args"
}
source flow/mangerite/setup.tcl
foreach command $wrapped {
  rename $command {}
  rename ::checks_unwrapped_$command $command
}
foreach query $unmatched { fail "constraint in $sdc_file matches nothing: $query" }
puts "checks: constraints read from $sdc_file, [llength $unmatched] unmatched queries"

# Find unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
set listed 0
foreach line [split $setup_text "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*unconstrained*" $line] \
      || [string match -nocase "*unclocked*" $line]} {
    fail "timing setup: [string trim $line]"
    set listed 0
  } elseif {[string trim $line] ne "" && $listed < 20} {
    puts "checks:   [string trim $line]"
    incr listed
  }
}
puts "checks: check_setup done"

# Check the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set notch [list [expr {round(($die_width - $notch_width) * $dbu)}] [expr {round(($die_height - $notch_height) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { fail "macro $name leaves the core" }
  lassign $notch nx0 ny0 nx1 ny1
  if {$x1 > $nx0 && $y1 > $ny0} { fail "macro $name reaches into the notch" }
  foreach value [list $x0 $y0 $x1 $y1] {
    if {$value % $grid} { fail "macro $name is off the manufacturing grid" ; break }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros checked"

# Check the cells' placement
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr open_supplies
    }
  }
}
if {$open_supplies >= 20} { fail "$open_supplies supply pins in all are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "power grid of $net: $message" }
}
puts "checks: supply pins and grid checked"

# Check the spare groups' reach
# Every sampled point of the standard-cell area must lie within the reach of
# the placement settings and 10 um of legalization from some spare group.
source flow/mangerite/spares.tcl
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} { continue }
  lassign [$inst getLocation] x y
  dict lappend groups $index [list $x $y]
}
set centres {}
dict for {index places} $groups {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
# SPARE_REACH sets a shorter reach for a trial of the check.
if {[info exists ::env(SPARE_REACH)]} { set spare_reach $::env(SPARE_REACH) }
set spare_limit [expr {($spare_reach + 10.0) * $dbu}]
set farthest 0.0
set points [standard_cell_points $block [expr {round(10 * $dbu)}] 1 [expr {round($macro_halo * $dbu)}]]
if {[llength $centres] == 0} { fail "no spare groups in the layout" }
foreach point $points {
  set distance [nearest_group $point $centres]
  if {$distance > $farthest} { set farthest $distance }
}
if {$farthest > $spare_limit} {
  fail [format "a point of the standard-cell area lies %.1f um from the nearest spare group, over %.1f um" \
    [expr {$farthest / $dbu}] [expr {$spare_limit / $dbu}]]
}
puts [format "checks: %d spare groups, %d cells, farthest of %d points %.1f um from a group" \
  [dict size $groups] [llength [concat {*}[dict values $groups]]] [llength $points] [expr {$farthest / $dbu}]]

# Verdict
if {[llength $failures]} {
  puts "checks: [llength $failures] failures on $load_db"
  exit 1
}
puts "checks: all checks passed on $load_db"
