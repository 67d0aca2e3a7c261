# Mangerite routed hold fix

set hold_in $::env(HOLD_IN)
set hold_out $::env(HOLD_OUT)
set load_db $hold_in.odb
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $hold_in.spef

# Decide whether to repair
# The routed layout is repaired only where the fast corner's hold slack is
# under the floor, since this extraction read up to 7 ps more hold slack than
# sign-off. The repair then aims at the margin, and a layout above the floor
# is left as it is.
set hold_floor 0.03
set hold_margin 0.05
set worst [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
set worst_slack [get_property $worst slack]
if {$worst_slack >= $hold_floor} {
  puts [format "hold_fix: routed hold WNS %.3f ns (fast) is over the %.2f ns floor, no repair" $worst_slack $hold_floor]
  exit
}
puts [format "hold_fix: routed hold WNS %.3f ns (fast) at %s, under the %.2f ns floor" $worst_slack \
  [get_full_name [get_property $worst endpoint]] $hold_floor]

# Repair hold on the routed wires
# Every placed cell is locked, so that only the new hold buffers are placed,
# and the shared SRAM inputs are held as in the route stage. Hold is repaired
# with scan_en free, as there.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15
global_route -start_incremental
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set test_controls [get_ports {scan_en}]
unset_case_analysis $test_controls
source flow/mangerite/sram_inputs.tcl
hold_sram_inputs $block 1
repair_timing -hold -hold_margin $hold_margin
hold_sram_inputs $block 0
set_case_analysis 0 $test_controls
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the nets of the new buffers again
set added {}
set nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
if {[llength $added] == 0} { error "hold_fix: the repair added no buffer, and hold stays at $worst_slack ns" }
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/hold_fix_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "hold_fix: [llength $added] hold buffers added, [dict size $nets] nets routed again"

# Count the router markers
source flow/mangerite/markers.tcl
set pin_widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set pin_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}] }
}
set outline [dict create die_width $die_width die_height $die_height notch_width $notch_width \
  notch_height $notch_height dbu $dbu pin_widths $pin_widths]
file delete $report_dir/hold_fix_check.rpt
drt::check_drc -output_file $report_dir/hold_fix_check.rpt
set marker_counts [count_pin_markers $report_dir/hold_fix_check.rpt $pin_file $outline]
puts "hold_fix: router markers by edge and kind: [join $marker_counts {, }]"

# Save
write_db $hold_out.odb
write_def $hold_out.def
write_verilog $hold_out.v
report_design_area

# Time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $hold_out.spef
read_spef $hold_out.spef
set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
puts [format "hold_fix: routed setup WNS %7.3f ns (slow), hold WNS %7.3f ns (fast), %d s" \
  [get_property $setup slack] [get_property $hold slack] [expr {[clock seconds] - $stage_start}]]
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold_fix_paths.rpt
