# Mangerite routing

set load_db [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/mangerite"}]/4_cts.odb
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[file exists tools/hooks/route.tcl]} { source tools/hooks/route.tcl }
set stage_start [clock seconds]

# Report the stage figures
proc report_stage {label} {
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
  with_output_to_variable tns { report_tns -digits 3 }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "route: %-16s setup WNS %7.3f ns (slow), %s, hold WNS %7.3f ns (fast), %d cells, %.0f um2, %d s" \
    $label [get_property $setup slack] [string trim $tns] [get_property $hold slack] $cells \
    [expr {$area / $dbu / $dbu}] [expr {[clock seconds] - $::stage_start}]]
  return [list [get_property $setup slack] [get_property $hold slack]]
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Set the routing capacity
# Over the macros only Metal5 carries signals, so every vertical route of the
# 3D column and of the split pairs runs in the east strip, the west margin or
# the gap between the split pairs, where Metal2 and Metal4 are the only
# vertical layers. With 0.65 on Metal2 and 0.5 on Metal3 the trial route of
# the clock tree database left 361 tracks over capacity in those columns and
# at the channel mouths. With 0.5 and 0.4 it left 71, all on gcell edges with
# free tracks, and the detailed route closed. Opening the west margin further
# drew more nets into it and made its overflow worse.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# Repair at global route
# Hold is repaired with scan_en free, so that the chain hops between leaves
# are padded too, with 0.1 ns in hand for the SRAM inputs at the fast corner.
set hold_margin 0.10
# The scan enable is freed for the slew repairs too, since its tree reaches
# every flop and clock gate, and slew is repaired again after hold buffers.
# The repairs keep 30% of every slew limit in hand. Near the limit, sign-off
# read up to 1.39 times the global-route slew on nets of up to 400 um, and
# up to 1.67 times on longer ones, which the routed slew fix takes up.
set slew_margin 30
global_route -start_incremental
set test_controls [get_ports {scan_en}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup
unset_case_analysis $test_controls
source flow/mangerite/sram_inputs.tcl
lassign [hold_sram_inputs [ord::get_db_block] 1] held_nets held_cells
puts "route: $held_nets nets and $held_cells cells behind the load mux held from hold repair"
repair_timing -hold -hold_margin $hold_margin
hold_sram_inputs [ord::get_db_block] 0
repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_controls
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage "repaired"

# Repair antennas
# The SRAM views state the gate area of every input, so the macro pins are
# judged like any cell input. The margin leaves room for the detailed route,
# which lengthens some wires.
set antenna_cell sg13g2_antennanp
set antenna_margin 10
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set antenna_count [check_antennas -report_file $report_dir/antenna_global_route.rpt]
puts "route: $antenna_count antenna violations on the global routes"
lassign [report_stage "antennas"] setup_slack hold_slack

# Check the route can start
# Global routing has already stopped the stage on any overflow of real tracks.
# A detailed route is started only with setup and hold within 1% of the
# px_clk period, because a repair after it costs a further detailed route.
set start_limit [expr {-0.01 * [get_property [get_clocks px_clk] period]}]
if {$setup_slack < $start_limit || $hold_slack < $start_limit} {
  error "route: setup $setup_slack ns or hold $hold_slack ns is below $start_limit ns, detailed route not started"
}
write_db $out_dir/5_1_global_route.odb

# Route in detail
# Metal1 serves pin access alone, because long runs on it left a few nets
# with twice the slew that the global routes gave.
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -droute_end_iter 64 -verbose 1

# Fill the rows
# Decap cells are left out, because they break the Metal1 spacing of the kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Count the router markers
# The layout is checked again with the fill in place. Every pin on an inner
# edge abuts the notch, which the database keeps as an obstruction on every
# layer, so the check marks it as a short 2 nm wide across the edge. Exactly
# one such marker is accepted for each of those pins, and any other marker
# stops the stage.
source flow/mangerite/markers.tcl
set pin_widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set pin_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}] }
}
set outline [dict create die_width $die_width die_height $die_height notch_width $notch_width \
  notch_height $notch_height dbu $dbu pin_widths $pin_widths]
file delete $report_dir/route_check.rpt
drt::check_drc -output_file $report_dir/route_check.rpt
set marker_counts [count_pin_markers $report_dir/route_check.rpt $pin_file $outline]
puts "route: router markers by edge and kind: [join $marker_counts {, }]"

# Save
# The database is written ahead of extraction, which drops the router's
# patches. The slew fix reads both and writes the final layout.
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
write_verilog $out_dir/5_2_route.v
report_design_area

# Time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
read_spef $out_dir/5_2_route.spef
report_stage "routed"
report_wire_length -summary -detailed_route

# Time the revision B pixel budgets on the routed layout
read_sdc $revb_sdc_file
set pixel_inputs [get_ports {px_in_valid px_in_data* px_in_mark* ink_out_ready}]
set pixel_outputs [get_ports {px_in_ready ink_out_valid ink_out_data* ink_out_mark*}]
set fh [open $report_dir/route_revb_ports.rpt w]
foreach label {inputs outputs} ports [list $pixel_inputs $pixel_outputs] {
  set side [expr {$label eq "inputs" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack -scenes slow] 0]
  set line [format "revision B pixel %-8s WNS %8.3f ns" $label [get_property $path slack]]
  puts $fh $line
  puts "route: $line"
}
close $fh
puts "route: stage took [expr {[clock seconds] - $stage_start}] s"
