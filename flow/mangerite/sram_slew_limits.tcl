# Mangerite SRAM slew limits by corner

set design mangerite
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set db_file $::env(LIMIT_DB)
set spef_file [expr {[info exists ::env(LIMIT_SPEF)] ? $::env(LIMIT_SPEF) : ""}]
set loose_limit 1.0
set repair_margin 50

# Read the three sign-off corners
define_corners slow typ fast
foreach {corner cell_view sram_view} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $macros { read_liberty -corner $corner $sram_lib_dir/${macro}_$sram_view.lib }
}

# Read the limit and slew of the worst pin of a net at one corner
proc net_check {net corner} {
  with_output_to_variable text { report_check_types -max_slew -net $net -scenes $corner -digits 4 -verbose }
  if {![regexp {Pin (\S+) \S+ \(corner \S+\)\s+max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $text -> pin limit slew]} {
    error "sram_slew_limits: no slew check on [get_full_name $net] at $corner"
  }
  return [list $pin $limit $slew]
}

# List the nets into SRAM inputs that a cell drives
# Nets held by a tie cell carry no edge and are left out.
proc sram_nets {} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::is_clock $pin]} { continue }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { continue }
    dict set nets [get_full_name $net] $net
  }
  return [dict values $nets]
}

# Report the worst ratio of slew to limit over the SRAM nets at each corner
# Pins over the kept share of their Liberty limit but within the kept share
# of the loose design limit are counted, as only the Liberty limit flags them.
proc sram_ratios {label nets} {
  set share [expr {1.0 - $::repair_margin / 100.0}]
  foreach corner {slow typ fast} {
    set worst 0.0
    set flagged 0
    set limits {}
    foreach net $nets {
      lassign [net_check $net $corner] pin limit slew
      if {![string match *RM_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} { continue }
      dict set limits $limit 1
      if {$slew > $share * $limit && $slew <= $share * $::loose_limit} { incr flagged }
      if {$slew / $limit > $worst} { set worst [expr {$slew / $limit}]; set worst_pin "$pin $slew/$limit" }
    }
    puts [format "sram_slew_limits: %-28s %-5s SRAM pin limit %-7s worst slew/limit %.3f (%s), %d nets over %.0f%% of it within %.0f%% of %.2f ns" \
      $label $corner [join [dict keys $limits] ,] $worst $worst_pin $flagged [expr {100 * $share}] [expr {100 * $share}] $::loose_limit]
  }
}

# Read the layout
# A routed layout comes with its extraction, and the timer is checked on it.
# A layout at global route is estimated from its guides, and the repair is
# checked on it.
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef_file eq ""} {
  estimate_parasitics -global_routing
} else {
  read_spef $spef_file
}

# Check the timer on the routed layout
if {$spef_file ne ""} {
set sram_pin [get_pins {u_lut3d.u_bank0.u_sram/A_ADDR[0]}]
set sram_net [get_nets -of_objects $sram_pin]
set cell_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
  [get_pins -of_objects $sram_net -filter "direction == output"]] -filter "direction == input"]]
foreach design_limit [list 0.59 $loose_limit] {
  set_max_transition $design_limit [current_design]
  foreach corner {slow typ fast} {
    lassign [net_check $sram_net $corner] pin limit slew
    lassign [net_check $cell_net $corner] cell_pin cell_limit cell_slew
    puts [format "sram_slew_limits: design limit %.2f %-5s %s limit %.4f slew %.4f, %s limit %.4f" \
      $design_limit $corner $pin $limit $slew $cell_pin $cell_limit]
  }
}
set routed_nets [sram_nets]
puts "sram_slew_limits: [llength $routed_nets] SRAM input nets driven by cells"
sram_ratios "routed, sign-off extraction" $routed_nets
exit
}

# Check the repair at global route
# The design limit is loosened and the repair keeps half of every limit in
# hand, so that only a Liberty pin limit can make it buffer an SRAM net whose
# slew lies within half the design limit.
set_max_transition $loose_limit [current_design]
set global_nets [sram_nets]
sram_ratios "global route, before repair" $global_nets
set before [llength [get_cells *]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts "sram_slew_limits: repair_design -slew_margin $repair_margin added [expr {[llength [get_cells *]] - $before}] cells"
sram_ratios "global route, after repair" [sram_nets]
