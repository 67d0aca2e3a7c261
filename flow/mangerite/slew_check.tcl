# Mangerite routed slew check

set design mangerite
set def_file $::env(SLEW_DEF)
set driver_file $::env(SLEW_DRIVERS)
set share [expr {[info exists ::env(SLEW_SHARE)] ? $::env(SLEW_SHARE) : 0.85}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Read the routed layout at the slow corner
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram_lib_dir/${macro}_slow_1p08V_125C.lib }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $driver_file.spef
read_spef $driver_file.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# Tighten the limits by the share
# The sign-off extraction at maximum RC reads about 11% more slew than this
# nominal one, so pins are listed from 85% of each limit.
set limit ""
set clock_limit ""
foreach file [glob constraints/${design}_func*.tcl constraints/${design}_func.sdc] {
  set fh [open $file]
  foreach line [split [read $fh] "\n"] {
    regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
    regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> clock_limit
  }
  close $fh
}
if {$limit eq "" || $clock_limit eq ""} { error "slew_check: no data or clock transition limit in the constraints" }
set_max_transition [expr {$share * $limit}] [current_design]
set_max_transition [expr {$share * $clock_limit}] -clock_path [all_clocks]

# List the drivers of the nets over the limits
with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
set drivers {}
set pins 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [string trim $line] -> pin_name]} { continue }
  incr pins
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { error "slew_check: no single pin $pin_name" }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
# List the drivers of clock buffers over the clock limit
# The timer's clock-path check leaves out the buffers below the clock gates,
# so every tree buffer input is read as well.
foreach pin [get_pins -quiet clkbuf_*/A] {
  with_output_to_variable slews [list report_slews -digits 5 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $slews -> - rise - fall]} {
    error "slew_check: no slew at [get_full_name $pin]"
  }
  if {max($rise, $fall) <= $share * $clock_limit} { continue }
  incr pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

set fh [open $driver_file w]
foreach name [lsort [dict keys $drivers]] { puts $fh $name }
close $fh
puts "slew_check: $pins pins over [format %.0f [expr {100 * $share}]]% of their limits, [dict size $drivers] drivers listed in $driver_file"
