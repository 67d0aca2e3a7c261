# Mangerite placement

set load_db [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/mangerite"}]/2_floorplan.odb
source flow/mangerite/setup.tcl
source flow/mangerite/scan.tcl
set block [ord::get_db_block]
if {[file exists tools/hooks/place.tcl]} { source tools/hooks/place.tcl }

# Put the SRAM capture flops at their pins
# The read path from A_DOUT is the binding path of the block, so the flop fed
# by each A_DOUT bit is set in the channel right beside its pin, in two rows
# that alternate along the pins, and held there while the rest is placed.
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core_y0 [[$block getCoreArea] yMin]
set halo [expr {round($macro_halo * $dbu)}]
set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set taps {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "place: [$macro getName]/[[$iterm getMTerm] getName] feeds [llength $loads] flops, not one capture flop"
    }
    set pin_box [$iterm getBBox]
    lappend taps [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $loads 0]]
  }
  set index 0
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    set step [expr {($index % 2) * $row_height}]
    if {$pins_up} {
      set y [expr {$core_y0 + (([$box yMax] + $halo - $core_y0 + $row_height - 1) / $row_height) * $row_height + $step}]
    } else {
      set y [expr {$core_y0 + (([$box yMin] - $halo - $core_y0) / $row_height - 1) * $row_height - $step}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
    incr index
  }
}
puts "place: [llength $capture_flops] SRAM capture flops set beside their pins"

# Place globally
set place_start [clock seconds]
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
puts "place: global placement took [expr {[clock seconds] - $place_start}] s"
foreach flop $capture_flops { $flop setPlacementStatus PLACED }

# Stitch the scan chains
scan_stitch $block $out_dir/scan_chains.txt $scan_stripe_height $scan_chains_px $scan_chains_hclk
write_db $out_dir/3_1_global_place.odb

# Add the spare cells
# The gates and ties are kept from every repair. The flops are left free,
# because the tree builder stops on a kept sink.
source flow/mangerite/spares.tcl
set spare_cells {}
set spare_centres [spare_group_centres $block $spare_pitch $spare_reach]
set group 0
foreach centre $spare_centres {
  add_spare_group $block $group $centre $spare_mix
  incr group
}
set spare_kept {}
foreach inst $spare_cells {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { lappend spare_kept [$inst getName] }
}
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets spare_*]
puts "place: [llength $spare_centres] spare groups, [llength $spare_cells] spare and tie cells"

# Share the cell ties by place
# Design repair would split the synthesis ties by fanout alone and leave each
# new tie far from most of its loads, so the groups are cut here and kept.
source flow/mangerite/cell_ties.tcl

# Repair slew, load and fanout
# The functional constraints hold the test controls by case analysis, and a
# repair leaves such nets alone. The hold is lifted for the repair so that
# scan_en, which reaches every flop and clock gate, gets its buffer tree.
# Every port gets a buffer of its own first, because sign-off wants one
# between each switching port and the logic behind it.
estimate_parasitics -placement
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls

# Repair setup
estimate_parasitics -placement
repair_timing -setup

# Legalize
# The capture flops are fixed again afterwards, because a later setup repair
# would otherwise move them towards their loads and stretch the SRAM read path.
detailed_placement
optimize_mirroring
check_placement -verbose
foreach flop $capture_flops { $flop setPlacementStatus FIRM }
global_connect
puts "place: placement and repair took [expr {[clock seconds] - $place_start}] s"

# Save
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
report_design_area

# Write the picture script
# The picture is drawn from the DEF by the open layout viewer in batch.
set fh [open $report_dir/picture.tcl w]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] { puts $fh "read_lef $lef" }
puts $fh {read_def $::env(DEF)}
puts $fh {save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)}
close $fh

# Report timing at the slow corner
estimate_parasitics -placement
foreach clock {px_clk hclk} {
  report_checks -path_group $clock -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report_dir/place_worst_paths_$clock.rpt
}
report_checks -scenes slow -path_delay min -group_path_count 10 -digits 3 > $report_dir/place_hold_paths.rpt
set fh [open $report_dir/place_timing.rpt w]
foreach clock {px_clk hclk} {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -scenes slow] 0]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -scenes slow] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set line [format "%-8s WNS %8.3f ns  TNS %10.3f ns" $clock [get_property $worst slack] $total]
  puts $fh $line
  puts "place: $line"
}
with_output_to_variable totals { report_wns -digits 3; report_tns -digits 3 }
puts $fh "all paths:\n$totals"
close $fh

# Time the revision B pixel budgets on this layout
read_sdc $revb_sdc_file
set pixel_inputs [get_ports {px_in_valid px_in_data* px_in_mark* ink_out_ready}]
set pixel_outputs [get_ports {px_in_ready ink_out_valid ink_out_data* ink_out_mark*}]
set fh [open $report_dir/place_revb_ports.rpt w]
foreach label {inputs outputs} ports [list $pixel_inputs $pixel_outputs] {
  set side [expr {$label eq "inputs" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1 -scenes slow] 0]
  set line [format "revision B pixel %-8s WNS %8.3f ns" $label [get_property $path slack]]
  puts $fh $line
  puts "place: $line"
}
close $fh
report_checks -from $pixel_inputs -scenes slow -path_delay max -group_path_count 3 -digits 3 >> $report_dir/place_revb_ports.rpt
report_checks -to $pixel_outputs -scenes slow -path_delay max -group_path_count 3 -digits 3 >> $report_dir/place_revb_ports.rpt
