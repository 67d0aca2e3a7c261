# Mangerite metal change eco1

set load_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
source flow/mangerite/setup.tcl
source flow/mangerite/markers.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
puts "eco1: start $load_db, constraints $sdc_file, pins $pin_file"

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Note every instance as it stands
proc instance_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set start_instances [instance_table $block]

# Note the special wiring of the supply nets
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
    dict set outs $corner [open $::report_dir/eco1_rc_$corner.spef w]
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
    read_spef -corner $corner $::report_dir/eco1_rc_$corner.spef
    file delete $::report_dir/eco1_rc_$corner.spef
  }
}

# Find an instance or net by name, or stop
proc must_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name" }
  return $inst
}
proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin drives no net" }
  return $net
}

# Follow a net back through buffers to the first other driver
proc source_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco1: net [$net getName] has no driving cell" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect a net and every net behind buffers on it
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_nets [output_net $inst X]]
    }
  }
  return $nets
}

# Report the slack of the endpoints that the change reaches
proc endpoint_figures {label} {
  set pins {}
  for {set ink 0} {$ink < 6} {incr ink} {
    foreach entry {ink_out_data second_data} {
      lappend pins [get_pins "u_flow.${entry}\\\[[expr {8 * $ink}]\\\]\$_DFF_P_/D"]
    }
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
  set port_setup [lindex [find_timing_paths -to [get_ports {hrdata[8]}] -path_delay max -scenes slow -group_path_count 1] 0]
  set port_hold [lindex [find_timing_paths -to [get_ports {hrdata[8]}] -path_delay min -scenes fast -group_path_count 1] 0]
  set all_setup [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set all_hold [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
  set figures [lmap path [list $setup $hold $port_setup $port_hold $all_setup $all_hold] { get_property $path slack }]
  puts [format "eco1: %-6s E16 bit 0 setup %7.3f hold %7.3f, hrdata\[8\] setup %7.3f hold %7.3f, block setup %7.3f hold %7.3f ns" \
    $label {*}$figures]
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

# Time the start
if {![file exists $start_spef]} { error "eco1: no parasitics $start_spef for the start" }
read_rc_corners $start_spef
set start_figures [endpoint_figures start]
set start_violators [limit_violators]

# Find the rounded bit 0 of each ink
# Bit 0 of the rounded ink is P[1] xor P[0] of the E15 product. Its net is
# found behind the second entry's bit-0 register through buffers, and must
# reach the head entry's register as well, so that the one change serves
# both entries.
set targets {}
for {set ink 0} {$ink < 6} {incr ink} {
  set registers {}
  set product {}
  for {set bit 0} {$bit < 9} {incr bit} {
    set register [must_inst $block "u_limit.g_ink\[$ink\].product_e15\[$bit\]\$_DFF_P_"]
    lappend registers $register
    lappend product [output_net $register Q]
  }
  set second [must_inst $block "u_flow.second_data\[[expr {8 * $ink}]\]\$_DFF_P_"]
  set head [must_inst $block "u_flow.ink_out_data\[[expr {8 * $ink}]\]\$_DFF_P_"]
  set driver [source_driver [[$second findITerm D] getNet]]
  set xor [$driver getInst]
  if {![string match sg13g2_xor2_* [[$xor getMaster] getName]]} {
    error "eco1: ink $ink bit 0 comes from [$xor getName] ([[$xor getMaster] getName]), not from an xor of the product"
  }
  set inputs [lsort [lmap pin {A B} { [source_driver [[$xor findITerm $pin] getNet]] getInst }]]
  if {$inputs ne [lsort [lrange $registers 0 1]]} {
    error "eco1: ink $ink: [$xor getName] does not read product bits 1 and 0"
  }
  set rounded [$driver getNet]
  set reach [buffered_nets $rounded]
  set head_reached 0
  set head_driver [[source_driver [[$head findITerm D] getNet]] getInst]
  foreach iterm [$head_driver getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $reach [$iterm getNet]] >= 0} { set head_reached 1 }
    if {[$iterm isInputSignal] && !$head_reached} {
      set inner [[source_driver [$iterm getNet]] getInst]
      foreach inner_iterm [$inner getITerms] {
        if {[$inner_iterm isInputSignal] && [lsearch -exact $reach [$inner_iterm getNet]] >= 0} { set head_reached 1 }
      }
    }
  }
  if {!$head_reached} { error "eco1: ink $ink: the head entry's bit 0 does not read [$rounded getName]" }
  dict set targets $ink [list $rounded $product [$xor getName]]
  puts "eco1: ink $ink bit 0 on net [$rounded getName] from [$xor getName], [llength [$rounded getITerms]] pins, both entries behind it"
}

# Find the read data of bit 8 and the INFO select
# hrdata[8] = ending_ok ? read_data[8] : INFO select. INFO alone drives bits
# 7:4, and at 17 curve nodes it sets bit 4, so the net ahead of the
# hrdata[4] output buffer carries the INFO select whenever ending_ok is low.
proc port_source {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list $inst [[$inst findITerm A] getNet]] }
    error "eco1: $port is driven by [$inst getName], not by an output buffer"
  }
  error "eco1: $port has no driving cell"
}
set ending_ok [output_net [must_inst $block {u_loader.ending_ok$_DFF_PN0_}] Q]
set read_bit [output_net [must_inst $block {u_loader.read_data[8]$_DFFE_PP_}] Q]
lassign [port_source $block {hrdata[8]}] port_buffer old_port_net
lassign [port_source $block {hrdata[4]}] info_buffer info_net
puts "eco1: hrdata\[8\] through [$port_buffer getName] from [$old_port_net getName], INFO select on [$info_net getName]"

# List the free spare gates
# A spare is free while its output drives nothing. Each kind may be used up
# to half of its count, so that a later change still finds spares.
set spare_outputs {sg13g2_inv_2 Y sg13g2_nand2_2 Y sg13g2_nor2_2 Y sg13g2_mux2_2 X}
set spare_total {}
set spare_used {}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { continue }
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_outputs $master]} { continue }
  dict incr spare_total $master
  if {[[$inst findITerm [dict get $spare_outputs $master]] getNet] ne "NULL"} {
    dict incr spare_used $master
  } else {
    dict lappend free $master [list [$inst getName] $group {*}[$inst getLocation]]
  }
}
dict for {master total} $spare_total {
  if {![dict exists $spare_used $master]} { dict set spare_used $master 0 }
  puts "eco1: $master: $total spares, [dict get $spare_used $master] in use before the change"
}

# Find where a net's pins stand
proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return [net_centre $net]
}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Take spares for a set of gates
# Each demand is {key kind place purpose}. The pair of demand and free spare
# of its kind that lie closest together is taken first, over all demands at
# once, so that no ink takes the near spares of another before its own
# nearest. Each kind may be used up to half of its count.
proc take_spares {demands} {
  set chosen {}
  while {[llength $demands]} {
    set best ""
    set best_distance ""
    foreach demand $demands {
      lassign $demand key master place purpose
      lassign $place px py
      foreach spare [dict get $::free $master] {
        lassign $spare name group x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} { set best [list $demand $spare]; set best_distance $distance }
      }
    }
    if {$best eq ""} { error "eco1: no free spare left for [lindex $demands 0 3]" }
    lassign $best demand spare
    lassign $demand key master place purpose
    lassign $spare name group x y
    set cap [expr {[dict get $::spare_total $master] / 2}]
    if {[dict get $::spare_used $master] >= $cap} {
      error "eco1: $purpose needs a $master, but $cap of [dict get $::spare_total $master] are in use already"
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $spare]
    dict incr ::spare_used $master
    lappend ::taken [list $name $master $group $purpose [format %.1f [expr {$best_distance / double($::dbu)}]]]
    set demands [lsearch -all -inline -not -exact $demands $demand]
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    dict set chosen $key $inst
  }
  return $chosen
}

# Connect a spare's pins
# Each pin that is named leaves its tie net, whose wire is then routed again.
# A mux input that is not named stays on its tie low.
proc wire_spare {inst connections output_net} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      lappend ::touched $tie
    }
    $iterm connect $net
    lappend ::touched $net
  }
  set out_pin [dict get $::spare_outputs [[$inst getMaster] getName]]
  [$inst findITerm $out_pin] connect $output_net
  lappend ::touched $output_net
  return $output_net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}

# Find the tie-high net of a spare's group
proc group_tie_high {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "spare_${group}_high_*" [$net getName]]} {
      $net setDoNotTouch 0
      return $net
    }
  }
  error "eco1: group $group has no tie-high net for [$inst getName]"
}

# Map the change onto spare gates
# Bit 0 becomes bit0 & (P[8:2] != 0), with a mux used as an AND (low input
# tied low) or an OR (high input tied high):
#   n1 = nor(P2, P3), n2 = nor(P4, P5), n3 = nor(P6, P7), i8 = inv(P8)
#   a = nand(n1, n2) = P2 | P3 | P4 | P5, c = nand(n3, i8) = P6 | P7 | P8
#   any = mux(a ? 1 : c), bit 0 = mux(any ? bit0 : 0)
# Only the last mux reads the rounded bit, which a small xor drives, so that
# mux is taken nearest the xor. The first gates are taken nearest their
# registers, and each later gate nearest the gates that feed it. The loads of
# the rounded net move to the last mux, so both entries see the new bit.
set taken {}
set touched {}
set new_nets {}
set demands {}
dict for {ink target} $targets {
  lassign $target rounded product xor_name
  lappend demands [list "$ink last" sg13g2_mux2_2 [driver_place $rounded] "ink $ink bit 0"]
}
set place [centroid [list [driver_place $ending_ok] [driver_place $read_bit] [driver_place $info_net] [$port_buffer getLocation]]]
lappend demands [list "hrdata" sg13g2_mux2_2 $place "hrdata 8"]
set gates [take_spares $demands]

set demands {}
dict for {ink target} $targets {
  lassign $target rounded product xor_name
  foreach {name kind bits} {n1 sg13g2_nor2_2 {2 3} n2 sg13g2_nor2_2 {4 5} n3 sg13g2_nor2_2 {6 7} i8 sg13g2_inv_2 {8}} {
    set place [centroid [lmap bit $bits { driver_place [lindex $product $bit] }]]
    lappend demands [list "$ink $name" $kind $place "ink $ink $name"]
  }
}
set gates [dict merge $gates [take_spares $demands]]

set demands {}
dict for {ink target} $targets {
  foreach {name inputs} {a {n1 n2} c {n3 i8}} {
    set place [centroid [lmap input $inputs { [dict get $gates "$ink $input"] getLocation }]]
    lappend demands [list "$ink $name" sg13g2_nand2_2 $place "ink $ink $name"]
  }
}
set gates [dict merge $gates [take_spares $demands]]

set demands {}
dict for {ink target} $targets {
  set place [centroid [lmap input {a c last} { [dict get $gates "$ink $input"] getLocation }]]
  lappend demands [list "$ink any" sg13g2_mux2_2 $place "ink $ink any"]
}
set gates [dict merge $gates [take_spares $demands]]

# Wire the gates of each ink
global_route -start_incremental
dict for {ink target} $targets {
  lassign $target rounded product xor_name
  set loads [lmap iterm [$rounded getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set output [new_net "eco1_ink${ink}_bit0"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend touched $rounded
  set stem "eco1_ink${ink}"
  set nets {}
  foreach {name pins} {n1 {A 2 B 3} n2 {A 4 B 5} n3 {A 6 B 7} i8 {A 8}} {
    set inputs {}
    foreach {pin bit} $pins { lappend inputs $pin [lindex $product $bit] }
    dict set nets $name [wire_spare [dict get $gates "$ink $name"] $inputs [new_net "${stem}_$name"]]
  }
  foreach {name pins} {a {A n1 B n2} c {A n3 B i8}} {
    set inputs {}
    foreach {pin from} $pins { lappend inputs $pin [dict get $nets $from] }
    dict set nets $name [wire_spare [dict get $gates "$ink $name"] $inputs [new_net "${stem}_$name"]]
  }
  set gate [dict get $gates "$ink any"]
  dict set nets any [wire_spare $gate [list S [dict get $nets a] A1 [group_tie_high $gate] A0 [dict get $nets c]] \
    [new_net "${stem}_any"]]
  wire_spare [dict get $gates "$ink last"] [list S [dict get $nets any] A1 $rounded] $output
}

# Map INFO bit 8 onto a spare mux
# The output buffer of hrdata[8] moves to the mux, and the old gate is left
# with no load.
set output [new_net "eco1_hrdata8"]
set buffer_input [$port_buffer findITerm A]
$buffer_input disconnect
$buffer_input connect $output
lappend touched $old_port_net
wire_spare [dict get $gates hrdata] [list S $ending_ok A1 $read_bit A0 $info_net] $output

# Route the touched nets again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
puts "eco1: [llength $taken] spares taken, [llength $touched] nets routed again, [llength $new_nets] of them new"
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $signal_layer_max -droute_end_iter 64 -bridge_antennas -verbose 1
puts "eco1: routed at [expr {[clock seconds] - $stage_start}] s"

# Check antennas
# No diode may be added, so a violation stops the stage.
set antenna_count [check_antennas -report_file $report_dir/eco1_antenna.rpt]
puts "eco1: $antenna_count antenna violations"
if {$antenna_count > 0} { error "eco1: $antenna_count antenna violations after the route" }

# Compare the instances with the start
# No instance may be added, removed, moved, resized or have its placement
# status changed, fillers and taps included.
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
puts "eco1: [llength $added] instances added, [llength $removed] removed, [llength $changed] moved or changed"
foreach name [lrange [concat $added $removed $changed] 0 19] { puts "eco1:   $name" }
if {[llength $added] || [llength $removed] || [llength $changed]} {
  error "eco1: instances were added, moved, changed or removed"
}

# Compare the supply wiring with the start
set end_supply [supply_wiring $block]
set gone {}
set new {}
if {$end_supply ne $start_supply} {
  foreach line $start_supply { if {[lsearch -sorted -exact $end_supply $line] < 0} { lappend gone $line } }
  foreach line $end_supply { if {[lsearch -sorted -exact $start_supply $line] < 0} { lappend new $line } }
}
puts "eco1: supply wiring [llength $start_supply] shapes and vias at the start, [llength $end_supply] now, [llength $gone] gone, [llength $new] new"
foreach line [lrange $gone 0 4] { puts "eco1:   gone $line" }
foreach line [lrange $new 0 4] { puts "eco1:   new  $line" }
if {[llength $gone] || [llength $new]} {
  error "eco1: the special wiring of the supply nets differs from the start"
}

# Count the router markers
# Each ink-out pin on an inner edge keeps its one short against the notch,
# as in the base, and any other marker stops the stage.
file delete $report_dir/eco1_route_check.rpt
drt::check_drc -output_file $report_dir/eco1_route_check.rpt
if {![file exists $report_dir/eco1_route_check.rpt]} { error "eco1: the router check wrote no report" }
set outline [dict create die_width $die_width die_height $die_height notch_width $notch_width \
  notch_height $notch_height dbu $dbu pin_widths {}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set outline pin_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}] }
}
set marker_counts [count_pin_markers $report_dir/eco1_route_check.rpt $pin_file $outline]
set inner_pins {inner_east 0 inner_north 0}
set fh [open $pin_file]
foreach line [split [read $fh] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[llength $line] == 4 && [lindex $line 1] in {inner_east inner_north}} { dict incr inner_pins [lindex $line 1] }
}
close $fh
set wanted [list [list inner_east Short [dict get $inner_pins inner_east]] [list inner_north Short [dict get $inner_pins inner_north]]]
if {$marker_counts ne $wanted} { error "eco1: router markers $marker_counts, not $wanted" }
puts "eco1: router markers $marker_counts"

# Save
# The database is written ahead of extraction, which drops the router's patches.
file mkdir $out_dir/final
write_db $out_dir/5_route.odb
write_def $out_dir/final/$design.def
write_verilog $out_dir/final/$design.v

# Time the result
# The stage's extraction is written beside the database. The final
# parasitics are left to the own checks, which extract them with the open
# extractor as for the base, so that the figures of both compare.
file delete -force $out_dir/final/$design.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_rc_corners $out_dir/5_route.spef
set end_figures [endpoint_figures "eco1"]
set violators [limit_violators]
set new_violators [lmap entry $violators { if {$entry in $start_violators} continue; set entry }]
puts "eco1: [llength $start_violators] limit violators at the start, [llength $violators] now, [llength $new_violators] new"
foreach entry [lrange $new_violators 0 19] { puts "eco1:   new $entry" }

# Write the spares taken and the new wires
set fh [open $report_dir/eco1_spares.rpt w]
puts $fh [format "%-22s %-15s %5s %-14s %9s" spare cell group purpose distance]
foreach row $taken { puts $fh [format "%-22s %-15s %5s %-14s %9s" {*}$row] }
puts $fh ""
puts $fh [format "%-15s %6s %6s %6s" cell total before after]
dict for {master total} $spare_total {
  set before [expr {[dict get $spare_used $master] - [llength [lsearch -all -index 1 $taken $master]]}]
  puts $fh [format "%-15s %6d %6d %6d" $master $total $before [dict get $spare_used $master]]
  puts "eco1: $master: [dict get $spare_used $master] of $total in use after the change"
}
puts $fh ""
puts $fh [format "%-6s %s" group "spares taken"]
foreach group [lsort -unique -integer [lmap row $taken { lindex $row 2 }]] {
  set kinds [lmap row [lsearch -all -inline -index 2 $taken $group] { regsub {^sg13g2_} [lindex $row 1] "" }]
  puts $fh [format "%-6s %s" $group [join [lsort $kinds] {, }]]
}
puts $fh ""
puts $fh [format "%-28s %10s" net routed_um]
set longest {"" 0}
foreach net $touched {
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
  puts $fh [format "%-28s %10.1f" [$net getName] $length]
  if {$net in $new_nets && $length > [lindex $longest 1]} { set longest [list [$net getName] $length] }
}
close $fh
set groups [lsort -unique -integer [lmap row $taken { lindex $row 2 }]]
puts "eco1: spares from [llength $groups] groups: [join $groups {, }]"
puts [format "eco1: longest new net %s, %.1f um" {*}$longest]
puts "eco1: spare table in $report_dir/eco1_spares.rpt"

# Judge the result
# The stage's own extraction is close to sign-off's but not equal, so a miss
# here stops the stage and sign-off judges the rest.
if {[llength $new_violators]} { error "eco1: [llength $new_violators] new limit violators" }
foreach {name value} [list "E16 bit 0 setup" [lindex $end_figures 0] "E16 bit 0 hold" [lindex $end_figures 1] \
    "hrdata\[8\] setup" [lindex $end_figures 2] "hrdata\[8\] hold" [lindex $end_figures 3]] {
  if {$value < 0} { error "eco1: $name slack $value ns" }
}
puts "eco1: stage took [expr {[clock seconds] - $stage_start}] s"
