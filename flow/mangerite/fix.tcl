# Mangerite routed slew fix

set fix_in $::env(FIX_IN)
set fix_out $::env(FIX_OUT)
set load_db $fix_in.odb
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the drivers to size up
# The list comes from the open timer's slew check, because this session's
# delay calculation read up to a third less slew on long nets than sign-off.
set drivers {}
set fh [open $::env(FIX_DRIVERS)]
foreach name [split [read $fh] "\n"] {
  if {$name ne ""} { dict set drivers $name 1 }
}
close $fh
puts "fix: [dict size $drivers] drivers listed by the slew check"

# Size the drivers up
# Each driver takes the strongest cell of its kind, up to a drive of 8.
set resized {}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "fix: no instance $name" }
  set master [$inst getMaster]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family strength]} { continue }
  set best ""
  set best_strength $strength
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> drive] && $drive > $best_strength && $drive <= 8} {
        set best $candidate
        set best_strength $drive
      }
    }
  }
  if {$best eq ""} {
    puts "fix: $name ([$master getName]) has no stronger cell of its kind"
    continue
  }
  puts "fix: $name [$master getName] -> [$best getName]"
  $inst swapMaster $best
  lappend resized $inst
}

# Legalize and reroute the resized cells
# Every other cell is locked while the rows are legalized, so that only the
# resized cells move, and only the nets on their pins are routed again.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15
if {[llength $resized]} {
  global_route -start_incremental
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Free the fixed cells that were resized
  # A capture flop sized up in place overlapped its locked neighbour, so the
  # resized fixed cells are legalized too and fixed again afterwards.
  set freed {}
  foreach inst $resized {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $freed { $inst setPlacementStatus FIRM }
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/fix_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter 64 -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  puts "fix: [llength $resized] cells resized, [dict size $nets] nets routed again"
} else {
  puts "fix: no cell resized"
}

# Count the router markers
source flow/mangerite/markers.tcl
set pin_widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set pin_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}] }
}
set outline [dict create die_width $die_width die_height $die_height notch_width $notch_width \
  notch_height $notch_height dbu $dbu pin_widths $pin_widths]
file delete $report_dir/fix_check.rpt
drt::check_drc -output_file $report_dir/fix_check.rpt
set marker_counts [count_pin_markers $report_dir/fix_check.rpt $pin_file $outline]
puts "fix: router markers by edge and kind: [join $marker_counts {, }]"

# Save
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $fix_out.odb
write_def $fix_out.def
write_verilog $fix_out.v
report_design_area

# Time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $fix_out.spef
read_spef $fix_out.spef
set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
puts [format "fix: routed setup WNS %7.3f ns (slow), hold WNS %7.3f ns (fast), %d s" \
  [get_property $setup slack] [get_property $hold slack] [expr {[clock seconds] - $stage_start}]]
foreach clock {px_clk hclk} {
  report_checks -path_group $clock -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report_dir/route_worst_paths_$clock.rpt
}
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $report_dir/route_hold_paths.rpt
