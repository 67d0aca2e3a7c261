# Mangerite clock check

set design mangerite
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$out_dir/final/$design.def"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# MODE_SDC names another file of the mode, such as a derivative's own
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/${design}_$mode.sdc"}]
set report_dir $out_dir/reports
set spef_file $out_dir/final/$design.spef
set result_file $report_dir/clock_check_$mode.txt
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Limits
# The tree limits are the specification's. Each can be set from the
# environment, so that a stricter value shows the check failing.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set lead_limit [expr {[info exists ::env(LEAD_LIMIT)] ? $::env(LEAD_LIMIT) : 0.3}]

set passed 0
set failed 0
file mkdir $report_dir
set results [open $result_file w]
proc judge {ok text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {$ok} { incr ::passed } else { incr ::failed }
  puts "clock_check: $verdict $text"
  puts $::results "$verdict $text"
}

# Read the routed layout
foreach file [list $def_file $mode_sdc] {
  if {![file exists $file]} { error "clock_check: no file $file" }
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

# Read the three corners
define_corners slow typ fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_lib_dir/${macro}_slow_1p08V_125C.lib
  read_liberty -corner typ $sram_lib_dir/${macro}_typ_1p20V_25C.lib
  read_liberty -corner fast $sram_lib_dir/${macro}_fast_1p32V_m55C.lib
}

# Extract the wires
# The open extractor runs once on the routed layout at nominal RC, and its
# result is read at every corner. A second mode reads the file of the first.
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $def_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# Read the mode's constraints with the tree built
# The derates are set to 1 afterwards, so that the arrivals are the tree's
# own and the early and late values are the same.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}

# Read the rising arrival at a pin
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock_check: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# Collect the register clock pins and the macro capture flops
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { continue }
  lappend registers $pin
}
if {[llength $registers] == 0} { error "clock_check: no register clock pins found" }
set sram_captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend flops [$load getInst] }
    }
  }
  if {[llength $flops] == 0} { error "clock_check: [$inst getName] has no capture flops" }
  dict set sram_captures [$inst getName] $flops
}
puts "clock_check: mode $mode, [llength $registers] register clock pins, [dict size $sram_captures] SRAMs"

# Judge the trees at each corner
foreach corner {slow typ fast} {
  set arrivals {}
  foreach pin $registers {
    lassign [rise_arrival $pin $corner] clock time
    dict lappend arrivals $clock $time
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    judge [expr {$high <= $insertion_limit}] [format "%-5s %-4s %-6s insertion %.3f ns, limit %.3f ns" \
      $mode $corner $clock $high $insertion_limit]
    judge [expr {$high - $low <= $skew_limit}] [format "%-5s %-4s %-6s skew %.3f ns over %d registers (%.3f to %.3f ns), limit %.3f ns" \
      $mode $corner $clock [expr {$high - $low}] [llength $times] $low $high $skew_limit]
  }

  # Judge the SRAM clock leads
  dict for {name flops} $sram_captures {
    lassign [rise_arrival [get_pins $name/A_CLK] $corner] - macro_time
    set leads [lmap flop $flops { expr {[lindex [rise_arrival [get_pins [$flop getName]/CLK] $corner] 1] - $macro_time} }]
    set least [tcl::mathfunc::min {*}$leads]
    set most [tcl::mathfunc::max {*}$leads]
    judge [expr {$least >= 0.0 && $most <= $lead_limit}] [format "%-5s %-4s %s/A_CLK %.3f to %.3f ns ahead of %d capture flops, limit 0 to %.3f ns" \
      $mode $corner $name $least $most [llength $flops] $lead_limit]
  }
}

# Judge the shared SRAM inputs for hold delay
# The address and enable pins are shared by the pixel path and the loader
# behind the load mux, so hold delay on them would slow the pixel address
# path too. Each net is walked back from the pin through buffers and
# inverters to the mux or gate that drives it. SRAM_DELAY_CELLS names other
# masters to count as delay, which shows the check failing.
set delay_cells [expr {[info exists ::env(SRAM_DELAY_CELLS)] ? $::env(SRAM_DELAY_CELLS) : {^sg13g2_dlygate}}]
set shared_pins 0
set delayed {}
dict for {name flops} $sram_captures {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^A_(ADDR\[\d+\]|MEN)$} [[$iterm getMTerm] getName]]} { continue }
    incr shared_pins
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL"} { break }
      set master [[$driver getMaster] getName]
      if {[regexp $delay_cells $master]} {
        lappend delayed "[$driver getName] ($master) ahead of $name/[[$iterm getMTerm] getName]"
      }
      if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} { break }
      set net [[lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
    }
  }
}
judge [expr {[llength $delayed] == 0 && $shared_pins > 0}] [format "%-5s SRAM address and enable pins: %d delay cells between the load mux and %d pins%s" \
  $mode [llength $delayed] $shared_pins [expr {[llength $delayed] ? ", such as [lindex $delayed 0]" : ""}]]

# Judge the clock slew where the constraints bound it
# The limit is read from the mode's constraint files, as the timer keeps no
# query for a clock-path transition limit. SLEW_LIMIT sets one for a trial.
set slew_limit ""
foreach file [glob $mode_sdc constraints/${design}_${mode}_*.tcl] {
  set fh [open $file]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} { set slew_limit $value }
  }
  close $fh
}
if {[info exists ::env(SLEW_LIMIT)]} { set slew_limit $::env(SLEW_LIMIT) }
if {$slew_limit eq ""} {
  puts "clock_check: note: the $mode constraints set no clock-path transition limit, so clock slew is not judged"
} else {
  # Walk each tree from its port through buffers, inverters and clock gates
  set tree_pins {}
  set pending [lmap port {px_clk hclk} { [$block findBTerm $port] getNet }]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} { continue }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} { error "clock_check: no single timing pin for $pin_name" }
      lappend tree_pins $pin
      if {[$iterm isOutputSignal]} { continue }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend tree_pins [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  set tree_pins [lsort -unique $tree_pins]
  if {[llength $tree_pins] < [llength $registers]} {
    error "clock_check: [llength $tree_pins] clock tree pins found for [llength $registers] registers"
  }
  foreach corner {slow typ fast} {
    set worst 0.0
    set worst_pin ""
    foreach pin $tree_pins {
      with_output_to_variable text [list report_slews -scene $corner -digits 5 $pin]
      if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> - rise - fall]} {
        error "clock_check: no slew at [get_full_name $pin] at $corner"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    judge [expr {$worst <= $slew_limit}] [format "%-5s %-4s clock slew %.3f ns at %s over %d tree pins, limit %.3f ns" \
      $mode $corner $worst $worst_pin [llength $tree_pins] $slew_limit]
  }
}

# Judge the data slew against its limits
# The timer reports the pin with the least slew slack at each corner, against
# the constraints' data limit or a tighter library limit of the pin.
foreach corner {slow typ fast} {
  with_output_to_variable text [list report_check_types -max_slew -scene $corner -digits 4]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit slew slack status]} {
    error "clock_check: no slew check read at $corner"
  }
  judge [expr {$status eq "MET"}] [format "%-5s %-4s least slew slack %.3f ns at %s, slew %.3f ns against %.3f ns" \
    $mode $corner $slack $pin $slew $limit]
}

# Verdict
close $results
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
