# Mangerite constraint check

set design mangerite
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$design/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set mode [file rootname [file tail $sdc_file]]
set problems 0
proc problem {text} {
  incr ::problems
  puts "constraint_check: $::mode: $text"
}

# Read the libraries
set lut3d_master RM_IHPSG13_1P_256x64_c2_bm_bist
set split_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach lib [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib_dir/${lut3d_master}_slow_1p08V_125C.lib $sram_lib_dir/${split_master}_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_lib_dir/${lut3d_master}_fast_1p32V_m55C.lib $sram_lib_dir/${split_master}_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}

# Read the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [list $lut3d_master $split_master] { read_lef $platform_dir/lef/$master.lef }
read_verilog $netlist
link_design $design
puts "constraint_check: $mode: netlist $netlist, [llength [get_cells *]] instances"

# Read the constraints
# Reading must print nothing, since a query that matches no object is only a warning.
set read_text ""
if {[catch {with_output_to_variable read_text [list read_sdc $sdc_file]} message]} {
  problem "read_sdc $sdc_file stopped: $message"
}
foreach line [split $read_text "\n"] {
  if {[string trim $line] ne ""} { problem "reading $sdc_file: [string trim $line]" }
}
set clock_count [llength [all_clocks]]
puts "constraint_check: $mode: $sdc_file read, $clock_count clocks"
if {$clock_count == 0} { problem "no clock is defined" }

# Run every check of the timing setup
set setup_text ""
set setup_clean [with_output_to_variable setup_text { check_setup -verbose }]
puts -nonewline $setup_text
set lines [lsearch -all -inline -not -regexp [split $setup_text "\n"] {^\s*$}]
foreach line [lrange $lines 0 39] { puts "constraint_check: $mode: check_setup: $line" }
if {[llength $lines] > 40} { puts "constraint_check: $mode: [expr {[llength $lines] - 40}] more lines of check_setup in the log" }
set warnings [llength [lsearch -all -regexp $lines {^\S}]]
if {[llength $lines]} { problem "check_setup gave [expr {max($warnings, 1)}] warnings" }
if {![llength $lines] && $setup_clean ne "1"} { problem "check_setup returned '$setup_clean' without a warning" }

# Count unconstrained endpoints
set endpoint_text ""
with_output_to_variable endpoint_text { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set block_size -1
set block_listed 0
foreach line [split $endpoint_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    if {$block_size >= 0 && $block_listed != $block_size} { problem "$block_size unconstrained endpoints announced, $block_listed listed" }
    set block_size $count
    set block_listed 0
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin] && $block_size >= 0} {
    lappend endpoints $pin
    incr block_listed
  } elseif {[string trim $line] ne ""} {
    problem "unparsed line of the endpoint check: $line"
  }
}
if {$block_size >= 0 && $block_listed != $block_size} { problem "$block_size unconstrained endpoints announced, $block_listed listed" }
set endpoints [lsort -unique $endpoints]
puts "constraint_check: $mode: [llength $endpoints] unconstrained endpoints"
if {[llength $endpoints]} { problem "unconstrained endpoints: [lrange $endpoints 0 19]" }

# Verdict
if {$problems} {
  puts "constraint_check: FAIL $mode, $problems problems"
  exit 1
}
puts "constraint_check: PASS $mode"
