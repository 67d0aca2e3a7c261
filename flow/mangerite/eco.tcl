# Mangerite revision B ECO

set load_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/mangerite/5_route.odb"}]
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "build/mangerite/5_route.spef"}]
source flow/mangerite/setup.tcl
source flow/mangerite/markers.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
puts "eco: start $load_db, pins $pin_file, constraints $sdc_file"

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Note every instance as it stands
proc instance_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set start_instances [instance_table $block]

# Note the special wiring of the supply nets
# The rails and straps share Metal1 and Metal5 with the signal wires that the
# ECO routes again, so every shape and via of every supply net is listed.
proc supply_wiring {block} {
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set layer "via [$via getName] [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] at [$shape getViaXY]"
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend lines [list [$net getName] [$swire getWireType] [$shape getWireShapeType] $layer \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $lines]
}
set start_supply [supply_wiring $block]

# Read the revision B pin order
# A pin whose shape differs from its line is moved. The file must give every
# port a line, and may move only the ink-out pins.
set inner_x [expr {$die_width - $notch_width}]
set inner_y [expr {$die_height - $notch_height}]
set pin_depth 1.0
set fh [open $pin_file]
set pin_lines [split [read $fh] "\n"]
close $fh
set moves {}
set listed 0
foreach line $pin_lines {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  if {[llength $line] != 4} { error "eco: unreadable line '$line' in $pin_file" }
  lassign $line port edge layer_name position
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: $port is no port of $design" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "eco: no layer $layer_name for $port" }
  incr listed

  # Draw the pin as the floorplan does, inside the die against its edge
  set width [expr {[$layer getWidth] / double($dbu)}]
  switch $edge {
    west        { set centre [list [expr {$pin_depth / 2}] $position] }
    south       { set centre [list $position [expr {$pin_depth / 2}]] }
    inner_east  { set centre [list [expr {$inner_x - $pin_depth / 2}] $position] }
    inner_north { set centre [list $position [expr {$inner_y - $pin_depth / 2}]] }
    default     { error "eco: unknown edge '$edge' for $port" }
  }
  if {$edge in {west inner_east}} {
    set size [list $pin_depth $width]
    set pitch $track_pitch_y
    set wanted HORIZONTAL
  } else {
    set size [list $width $pin_depth]
    set pitch $track_pitch_x
    set wanted VERTICAL
  }
  if {[$layer getDirection] ne $wanted} { error "eco: $port on $edge needs a [string tolower $wanted] layer, not $layer_name" }
  if {abs($position / $pitch - round($position / $pitch)) > 1e-6} { error "eco: $port at $position um is off the $pitch um grid" }
  lassign $centre x y
  lassign $size w h
  set box [list $layer_name {*}[lmap value [list [expr {$x - $w / 2}] [expr {$y - $h / 2}] [expr {$x + $w / 2}] [expr {$y + $h / 2}]] \
    { expr {round($value * $dbu)} }]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$shapes ne [list $box]} { lappend moves [list $port $layer_name $centre $size] }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$listed != $signal_ports} { error "eco: $pin_file lists $listed pins for $signal_ports ports" }
set moved_ports [lmap move $moves { lindex $move 0 }]
set strays [lsearch -all -inline -not -regexp $moved_ports {^ink_out_}]
if {[llength $strays]} { error "eco: $pin_file moves pins other than ink-out: [join $strays {, }]" }
if {[llength $moves] == 0} { error "eco: $pin_file moves no pin" }
puts "eco: [llength $moves] pins move, [expr {$listed - [llength $moves]}] stay"

# Read the figures of a port's net
# Slew, load and fanout slack come from the limit report of the net, as a
# share of each limit, setup at the slow corner and hold at the fast one from
# the port.
proc port_figures {port} {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 4 }
  set limit_slack {}
  foreach {- limit slack} [regexp -all -inline -line {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set share [expr {double($slack) / $limit}]
    if {$limit_slack eq "" || $share < $limit_slack} { set limit_slack $share }
  }
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set figures [list $limit_slack]
  foreach {delay scene} {max slow min fast} {
    set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay -scenes $scene -group_path_count 1] 0]
    lappend figures [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  return $figures
}

# Read the limit violators of the whole block
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 }
  set kind ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} { continue }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend found "$kind $pin" }
  }
  return [lsort -unique $found]
}

# Report the block and the moved ports
proc report_figures {label ports} {
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
  set violators [limit_violators]
  set figures {}
  foreach port $ports { dict set figures $port [port_figures $port] }
  set worst {}
  foreach index {0 1 2} {
    set values [lmap port $ports { set value [lindex [dict get $figures $port] $index]; if {$value eq ""} continue; set value }]
    lappend worst [tcl::mathfunc::min {*}$values]
  }
  puts [format "eco: %-7s setup WNS %7.3f ns (slow), hold WNS %7.3f ns (fast), %d slew, load or fanout violators" \
    $label [get_property $setup slack] [get_property $hold slack] [llength $violators]]
  puts [format "eco: %-7s moved ports: worst limit slack %.1f%%, setup slack %7.3f ns (slow), hold slack %7.3f ns (fast)" \
    $label [expr {100 * [lindex $worst 0]}] [lindex $worst 1] [lindex $worst 2]]
  return [list $figures $violators]
}

# Read parasitics at the RC corners
# The kit's extraction rules are nominal only, so the slow corner is timed
# with the extracted capacitance times 1.12 and the fast corner with it times
# 0.88, as sign-off does.
set rc_scales {slow 1.12 fast 0.88}
proc read_rc_corners {spef} {
  set in [open $spef]
  fconfigure $in -buffersize 1000000
  set outs {}
  foreach {corner scale} $::rc_scales {
    dict set outs $corner [open $::report_dir/eco_rc_$corner.spef w]
    fconfigure [dict get $outs $corner] -buffersize 1000000
  }
  set in_caps 0
  while {[gets $in line] >= 0} {
    set scaled [expr {[string index $line 0] ne "*" ? $in_caps && $line ne "" : [string match {\*D_NET *} $line]}]
    if {[string index $line 0] eq "*"} { set in_caps [expr {$line eq "*CAP"}] }
    foreach {corner scale} $::rc_scales {
      if {$scaled} {
        set fields [split $line]
        lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
        puts [dict get $outs $corner] [join $fields]
      } else {
        puts [dict get $outs $corner] $line
      }
    }
  }
  close $in
  foreach {corner scale} $::rc_scales {
    close [dict get $outs $corner]
    read_spef -corner $corner $::report_dir/eco_rc_$corner.spef
    file delete $::report_dir/eco_rc_$corner.spef
  }
}

# Time the start
# The start's parasitics are read, so that the revision B budgets are first
# judged on revision A's pins and wires.
if {![file exists $start_spef]} { error "eco: no parasitics $start_spef for the start" }
read_rc_corners $start_spef
lassign [report_figures "start" $moved_ports] start_figures start_violators

# Route the touched nets in detail
# Antennas are cured by metal bridges alone, so that the router adds no cell.
proc route_in_detail {label} {
  detailed_route -output_drc $::report_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::signal_layer_max -droute_end_iter 64 -bridge_antennas -verbose 1
  puts "eco: $label routed at [expr {[clock seconds] - $::stage_start}] s"
}

# Find the misses after a route
# Each moved port gets the misses on its own nets, and any other new limit
# violator is listed apart, since a buffer on a port cannot cure it. A moved
# port's net must keep 2% of each limit in hand, because the flow's
# extraction reads these slews a little below sign-off's.
set limit_margin 0.02
proc find_misses {label} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::report_dir/eco_$label.spef
  read_rc_corners $::report_dir/eco_$label.spef
  lassign [report_figures $label $::moved_ports] figures violators
  set port_misses {}
  set other_misses {}
  foreach port $::moved_ports {
    lassign [dict get $figures $port] limit setup hold
    if {$limit eq "" || $limit < $::limit_margin} {
      dict lappend port_misses $port [expr {$limit eq "" ? "limit slack unmeasured" : [format "limit slack %.1f%%" [expr {100 * $limit}]]}]
    }
    foreach name {setup hold} value [list $setup $hold] {
      if {$value eq "" || $value < 0} {
        dict lappend port_misses $port "$name slack [expr {$value eq "" ? "unmeasured" : [format "%.3f ns" $value]}]"
      }
    }
  }
  foreach entry $violators {
    if {$entry in $::start_violators} { continue }
    set pin [lindex $entry 1]
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports -quiet $pin] }
    set net [expr {$object eq "" ? "" : [get_full_name [get_nets -of_objects $object]]}]
    if {[dict exists $::net_port $net]} {
      dict lappend port_misses [dict get $::net_port $net] "new $entry"
    } else {
      lappend other_misses $entry
    }
  }
  puts "eco: $label: [llength $::start_violators] limit violators at the start, [llength $violators] now, [dict size $port_misses] moved ports missing, [llength $other_misses] other new violators"
  dict for {port reasons} $port_misses { puts "eco:   $port: [join $reasons {, }]" }
  foreach entry [lrange $other_misses 0 19] { puts "eco:   other: $entry" }
  return [list $figures $port_misses $other_misses]
}

# Move the pins and drop the wires of their nets
global_route -start_incremental
foreach move $moves {
  lassign $move port layer_name centre size
  place_pin -pin_name $port -layer $layer_name -location $centre -pin_size $size
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
route_in_detail "metal-only change"
set net_port {}
foreach port $moved_ports {
  dict set net_port [[[$block findBTerm $port] getNet] getName] $port
  dict set net_port [get_full_name [get_nets -of_objects [get_ports $port]]] $port
}
lassign [find_misses metal_only] end_figures port_misses other_misses
if {[llength $other_misses]} {
  error "eco: [llength $other_misses] new limit violators on nets other than the moved ports'"
}

# Find the free spare buffers
# A spare is free while its output drives nothing. Spares are marked
# dont_touch to keep them from the repairs, so the mark is cleared on the one
# that is taken, and on its tie net.
proc free_spares {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_4 sg13g2_buf_2}} { continue }
    if {[[$inst findITerm X] getNet] ne "NULL"} { continue }
    lappend spares [list [$inst getName] $master {*}[$inst getLocation]]
  }
  return $spares
}

# Take a spare buffer on the way from the source to the pin
# The spare with the shortest way round is taken, the stronger one first
# where two are equal. A spare whose way round is longer than the direct way
# by more than the detour limit is not taken.
set spare_detour 250.0
proc pick_spare {spares source_xy pin_xy} {
  lassign $source_xy sx sy
  lassign $pin_xy px py
  set direct [expr {abs($px - $sx) + abs($py - $sy)}]
  set best ""
  set best_length ""
  foreach spare $spares {
    lassign $spare name master x y
    set length [expr {abs($x - $sx) + abs($y - $sy) + abs($px - $x) + abs($py - $y) + ($master eq "sg13g2_buf_4" ? 0 : 1e-3)}]
    if {$length - $direct > $::spare_detour * $::dbu} { continue }
    if {$best eq "" || $length < $best_length} { set best $spare; set best_length $length }
  }
  return $best
}

# Place a buffer in the band under the pin
# The band is a hard placement blockage, which the router ignores. The buffer
# is fixed under its pin in the free row nearest the pin, so that it takes
# only its own spot of the band and keeps off the other band buffers.
set band_x0 [expr {round(($die_width - $notch_width - $core_margin_x) * $dbu)}]
set band_y1 [expr {round(($die_height - $notch_height - $core_margin_y) * $dbu)}]
set band_x1 [expr {$band_x0 + round($eco_band_length * $dbu)}]
set band_y0 [expr {$band_y1 - round($eco_band_width * $dbu)}]
set band_taken {}
proc place_band_buffer {block name master_name pin_x} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $::band_y0 && [$box yMax] <= $::band_y1} { lappend rows $row }
  }
  foreach row [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $rows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
    if {$x < $::band_x0 || $x + $width > $::band_x1} { continue }
    set free 1
    foreach taken $::band_taken {
      lassign $taken tx ty twidth
      if {$ty == [$box yMin] && $x < $tx + $twidth && $tx < $x + $width} { set free 0 }
    }
    if {!$free} { continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::band_taken [list $x [$box yMin] $width]
    return $inst
  }
  error "eco: no free place in the band under $pin_x for $name"
}

# Lift the band only where its buffers stand
# Each hard placement blockage that a buffer overlaps is replaced by the
# pieces of it that lie around the buffer.
proc lift_band {block inst} {
  set hole [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lassign [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]] hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { continue }
    set pieces [list \
      [list $x0 $y0 [expr {max($x0, $hx0)}] $y1] [list [expr {min($x1, $hx1)}] $y0 $x1 $y1] \
      [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] [expr {max($y0, $hy0)}]] \
      [list [expr {max($x0, $hx0)}] [expr {min($y1, $hy1)}] [expr {min($x1, $hx1)}] $y1]]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} { odb::dbBlockage_create $block $px0 $py0 $px1 $py1 }
    }
  }
}

# Buffer the ports that miss
# Each buffer splits its port's net. For an output the old driver moves to a
# new net into the buffer, which then drives the port's net. For an input the
# loads move to a new net that the buffer drives from the port's net.
# ECO_BUFFER_SOURCE=band leaves the spares out, so that the band buffers can
# be tried on their own.
set buffer_source [expr {[info exists ::env(ECO_BUFFER_SOURCE)] ? $::env(ECO_BUFFER_SOURCE) : "spare"}]
set buffers {}
set band_cells {}
if {[dict size $port_misses]} {
  set spares [expr {$buffer_source eq "spare" ? [free_spares $block] : {}}]
  puts "eco: [dict size $port_misses] moved ports miss, [llength $spares] free spare buffers"
  global_route -start_incremental
  dict for {port reasons} $port_misses {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set pin_xy [lmap value [lindex [lsearch -exact -index 0 -inline $moves $port] 2] { expr {round($value * $dbu)} }]
    set stem [string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]
    set new_net [odb::dbNet_create $block "eco_$stem"]
    set source_xy $pin_xy
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$port_net getITerms] {
      if {$output && [[$iterm getMTerm] getIoType] ne "OUTPUT"} { continue }
      set source_xy [[$iterm getInst] getLocation]
      $iterm disconnect
      $iterm connect $new_net
    }
    set spare [pick_spare $spares $source_xy $pin_xy]
    if {$spare ne ""} {
      set spares [lsearch -all -inline -not -index 0 -exact $spares [lindex $spare 0]]
      set inst [$block findInst [lindex $spare 0]]
      $inst setDoNotTouch 0
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
        $input disconnect
        if {[$tie_net getWire] ne "NULL"} { odb::dbWire_destroy [$tie_net getWire] }
      }
      set kind "spare"
    } else {
      set inst [place_band_buffer $block "eco_band_$stem" sg13g2_buf_4 [lindex $pin_xy 0]]
      lift_band $block $inst
      lappend band_cells [$inst getName]
      set kind "band"
    }
    [$inst findITerm A] connect [expr {$output ? $new_net : $port_net}]
    [$inst findITerm X] connect [expr {$output ? $port_net : $new_net}]
    if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
    dict set net_port [$new_net getName] $port
    set reason "[join $reasons {, }] after the metal-only route"
    lappend buffers [list [$inst getName] [[$inst getMaster] getName] $kind $port $reason]
    puts "eco: buffer [$inst getName] ([[$inst getMaster] getName], $kind) on $port: $reason"
  }
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_buffers.rpt
  route_in_detail "buffered change"
  lassign [find_misses buffered] end_figures port_misses other_misses
}
if {[dict size $port_misses] || [llength $other_misses]} {
  error "eco: [dict size $port_misses] moved ports and [llength $other_misses] other nets still miss"
}

# Write the buffers
set fh [open $report_dir/eco_buffers.rpt w]
puts $fh [format "%-32s %-14s %-6s %-18s %s" buffer cell source port reason]
foreach buffer $buffers { puts $fh [format "%-32s %-14s %-6s %-18s %s" {*}$buffer] }
close $fh
set fh [open $report_dir/eco_band_cells.txt w]
foreach name $band_cells { puts $fh $name }
close $fh

# Compare the instances with the start
# Only the buffers placed in the band may be new, and no start instance may
# move, change or go.
set end_instances [instance_table $block]
set added {}
set changed {}
dict for {name entry} $end_instances {
  if {![dict exists $start_instances $name]} {
    lappend added $name
  } elseif {[dict get $start_instances $name] ne $entry} {
    lappend changed $name
  }
}
set removed [lmap name [dict keys $start_instances] { if {[dict exists $end_instances $name]} continue; set name }]
set strays [lmap name $added { if {$name in $band_cells} continue; set name }]
puts "eco: [llength $buffers] buffers ([expr {[llength $buffers] - [llength $band_cells]}] spares, [llength $band_cells] in the band), [llength $added] instances added, [llength $removed] removed, [llength $changed] moved or changed"
foreach name [lrange [concat $strays $removed $changed] 0 19] { puts "eco:   $name" }
if {[llength $strays] || [llength $removed] || [llength $changed]} {
  error "eco: instances other than the band buffers were added, moved, changed or removed"
}
if {[llength $added] > 1500} { error "eco: [llength $added] instances added, over 1,500" }

# Compare the supply wiring with the start
# Any shape or via of a supply net that is gone, new or changed stops the
# stage, so the grid stays as revision A built it.
set end_supply [supply_wiring $block]
set gone {}
set new {}
if {$end_supply ne $start_supply} {
  foreach line $start_supply { if {[lsearch -sorted -exact $end_supply $line] < 0} { lappend gone $line } }
  foreach line $end_supply { if {[lsearch -sorted -exact $start_supply $line] < 0} { lappend new $line } }
}
set fh [open $report_dir/eco_supply.rpt w]
puts $fh [format "%-6s %-34s %8s %8s" net layer start end]
set counts {}
foreach {table column} [list $start_supply 0 $end_supply 1] {
  foreach line $table {
    set place [lindex $line 3]
    set key [list [lindex $line 0] [expr {[lindex $place 0] eq "via" ? "via [lindex $place 2]" : $place}]]
    if {![dict exists $counts $key]} { dict set counts $key {0 0} }
    dict set counts $key [lreplace [dict get $counts $key] $column $column [expr {[lindex [dict get $counts $key] $column] + 1}]]
  }
}
foreach key [lsort [dict keys $counts]] {
  puts $fh [format "%-6s %-34s %8d %8d" {*}$key {*}[dict get $counts $key]]
}
close $fh
puts "eco: supply wiring [llength $start_supply] shapes and vias at the start, [llength $end_supply] now, [llength $gone] gone, [llength $new] new"
foreach line [lrange $gone 0 4] { puts "eco:   gone $line" }
foreach line [lrange $new 0 4] { puts "eco:   new  $line" }
if {[llength $gone] || [llength $new]} {
  error "eco: the special wiring of the supply nets differs from the start"
}

# Count the router markers
# Each pin on an inner edge must have exactly its one short against the
# notch, and any other marker stops the stage.
file delete $report_dir/eco_route_check.rpt
drt::check_drc -output_file $report_dir/eco_route_check.rpt
if {![file exists $report_dir/eco_route_check.rpt]} { error "eco: the router check wrote no report" }
set outline [dict create die_width $die_width die_height $die_height notch_width $notch_width \
  notch_height $notch_height dbu $dbu pin_widths {}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set outline pin_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}] }
}
set marker_counts [count_pin_markers $report_dir/eco_route_check.rpt $pin_file $outline]
if {$marker_counts ne [list [list inner_east Short 0] [list inner_north Short [llength $moves]]]} {
  error "eco: router markers $marker_counts, not one short for each of the [llength $moves] pins on the north-facing edge"
}
puts "eco: router markers $marker_counts"

# Save
file mkdir $out_dir/final
write_db $out_dir/5_route.odb
write_def $out_dir/final/$design.def
write_verilog $out_dir/final/$design.v
file copy -force $report_dir/eco_[expr {[llength $buffers] ? "buffered" : "metal_only"}].spef $out_dir/final/$design.spef

# Write the picture script
set fh [open $report_dir/picture.tcl w]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] { puts $fh "read_lef $lef" }
puts $fh {read_def $::env(DEF)}
puts $fh {save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)}
close $fh

# Write the port table
set fh [open $report_dir/eco_ports.rpt w]
puts $fh "Moved ports of $design under $sdc_file, at the start and after the ECO (ns)"
puts $fh "Limit slack is the least slew, load and fanout slack on the port's net at either corner, in % of"
puts $fh "the limit. A is the start with revision A's pins, B the result. Parasitics at the RC corners."
puts $fh ""
puts $fh [format "%-18s %9s %9s %9s %9s %9s %9s" port limit_A limit_B setup_A setup_B hold_A hold_B]
foreach port $moved_ports {
  set row [format "%-18s" $port]
  foreach index {0 1 2} {
    foreach figures [list $start_figures $end_figures] {
      set value [lindex [dict get $figures $port] $index]
      append row [format " %9s" [expr {$value eq "" ? "none" : ($index ? [format %.3f $value] : [format %.1f%% [expr {100 * $value}]])}]]
    }
  }
  puts $fh $row
}
close $fh
puts "eco: port table in $report_dir/eco_ports.rpt"
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
