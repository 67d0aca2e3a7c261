# Mangerite pin slews at one corner

set design mangerite
set db_file $::env(SLEW_DB)
set out_file $::env(SLEW_OUT)
set spef_file [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : ""}]
set length_file [expr {[info exists ::env(SLEW_LENGTHS)] ? $::env(SLEW_LENGTHS) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set start [clock seconds]

# Read the layout at one corner alone
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "slow"}]
set corner_libs {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corner_libs $corner]} { error "slew_dump: no corner $corner" }
lassign [dict get $corner_libs $corner] cell_corner macro_corner
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $macros { read_liberty -corner $corner $sram_lib_dir/${macro}_${macro_corner}.lib }
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
# Release the test controls, as the route stage does for its slew repairs.
# The layout timer gives a net held constant no slew, where the sign-off
# timer still times it.
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform_dir/setRC.tcl

# Load the parasitics
# Without a SPEF the wires are estimated from the route guides that the
# database keeps, so the global routes are not run again.
if {$spef_file ne ""} {
  read_spef $spef_file
  set source "extraction $spef_file"
} else {
  estimate_parasitics -global_routing
  set source "route guides"
}
puts "slew_dump: [file tail $db_file] read with parasitics from $source, [expr {[clock seconds] - $start}] s"

# Write the routed length of every net
if {$length_file ne ""} {
  report_wire_length -net [get_nets *] -detailed_route -file $length_file
  puts "slew_dump: routed lengths written to $length_file"
}

# Write the slew of every pin of every signal net
# Each line holds the net, the pin, its direction, the cell, whether the pin
# is on a clock network, and the rise and fall slews in ns.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set fh [open $out_file w]
puts $fh [join {net pin direction cell clock rise fall} \t]
set nets 0
set pins 0
foreach net [get_nets *] {
  set net_name [get_full_name $net]
  set db_net [[ord::get_db_block] findNet $net_name]
  if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} { continue }
  set members {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend members $pin [get_property $pin direction] [get_property [get_cells -of_objects $pin] ref_name] [sta::is_clock $pin]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set direction [expr {[get_property $port direction] eq "input" ? "output" : "input"}]
    lappend members $port $direction port [expr {[get_full_name $port] in $clock_ports}]
  }
  if {[llength $members] < 8} { continue }
  incr nets
  foreach {pin direction cell clock} $members {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    puts $fh [join [list $net_name [get_full_name $pin] $direction $cell $clock $rise $fall] \t]
    incr pins
  }
}
close $fh
puts "slew_dump: $pins pins of $nets nets written to $out_file, [expr {[clock seconds] - $start}] s"
