# Mangerite eco1 base measure

set run_dir $::env(SIGNOFF_RUN)
set layout $::env(ECO1_LAYOUT)
set corner $::env(ECO1_CORNER)
set report_file $::env(ECO1_REPORT)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$run_dir/layout/final.def"}]
set sdc_file $::env(SDC)
set spef_file $run_dir/parasitics/$corner.spef
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 140}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Pick the check of the corner
# The kit characterizes its SRAMs at -55 C for the fast corner, which is the
# view that sign-off reads beside the -40 C standard cells.
switch -- $corner {
  slow_1p08V_125C { set side max; set check setup; set sram_corner $corner }
  fast_1p32V_m40C { set side min; set check hold; set sram_corner fast_1p32V_m55C }
  default { error "eco1_measure: no check is taken at corner $corner" }
}

# Check the inputs
foreach file [list $def_file $sdc_file $spef_file] {
  if {![file exists $file]} { error "eco1_measure: no file $file" }
}
if {[file mtime $def_file] > [file mtime $spef_file]} {
  error "eco1_measure: $def_file is newer than $spef_file, so the parasitics may not belong to it"
}
puts "eco1_measure: $layout, func $check at $corner from $def_file and $spef_file"

# Read the routed layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the corner's views
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros { read_liberty $sram_lib_dir/${macro}_$sram_corner.lib }

# Read the parasitics and the constraints with the tree built
# The port budgets ask for the mean clock arrival while the constraints are
# read, and the timer then keeps reduced net models that miss the later
# set_load, so the parasitics are read once more afterwards.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# Check the annotation
# The extractor writes no net for a driver that has no load (the spare cells
# and the unread htrans[0]), so only a driver with a load counts as missing.
# A spare output has no net at all, which is tested before the conversion,
# since the router's timer refuses to convert a null net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "eco1_measure: cannot read the parasitic annotation report"
}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {[llength [set pin [get_pins -quiet $name]]] == 1} {
    set net [expr {[$pin net] eq "NULL" ? "NULL" : [sta::sta_to_db_net [$pin net]]}]
  } else {
    error "eco1_measure: cannot find the unannotated driver $name"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
}
puts "eco1_measure: $unannotated unannotated drivers, [llength $missing] of them with a load"
if {[llength $missing]} {
  error "eco1_measure: $spef_file does not cover $def_file at [lrange $missing 0 9]"
}

# Set the timer's threads and units
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_cmd_units -time ns -capacitance fF -resistance kohm

# Give the worst path of the corner's check, or none
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $::side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { return [list none -] }
  return [list [format %.4f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]]]
}

# Give the centre of a layout instance in um
proc centre {inst} {
  set box [$inst getBBox]
  return [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
}

# Open the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# eco1_measure: layout $layout, grade $grade, mode func, check $check, corner $corner"
puts $report "# run: $run_dir"
puts $report "# def: $def_file"
puts $report "# spef: $spef_file"
puts $report "# sdc: $sdc_file"

# Find the E15 product registers of each ink
set e15_cells [dict create]
foreach cell [get_cells -quiet {u_limit.g_ink[*].product_e15[*]$_DFF_P_}] {
  set name [get_full_name $cell]
  if {![regexp {^u_limit\.g_ink\[(\d)\]\.product_e15\[(\d+)\]\$_DFF_P_$} $name -> ink bit]} { continue }
  dict lappend e15_cells $ink $cell
  puts $report [join [list register e15 $ink $bit $name {*}[centre [sta::sta_to_db_inst $cell]]] \t]
}
foreach ink {0 1 2 3 4 5} {
  if {![dict exists $e15_cells $ink]} { error "eco1_measure: no E15 product register of ink $ink" }
  puts "eco1_measure: ink $ink has [llength [dict get $e15_cells $ink]] E15 product registers"
}

# Time the E16 entries
# Every bit of both entries is listed with its worst path, and with its worst
# path from the E15 product registers of its own ink, which is the path that
# the suppression lengthens.
set entry_bits {}
for {set bit 0} {$bit < 48} {incr bit} { lappend entry_bits $bit }
set bit0_count 0
foreach entry {ink_out_data second_data} {
  set cells [get_cells -quiet [format {u_flow.%s[*]$_DFF_P_} $entry]]
  set bits {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![regexp [format {^u_flow\.%s\[(\d+)\]\$_DFF_P_$} $entry] $name -> bit]} { continue }
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] != 1} { error "eco1_measure: no D pin on $name" }
    set ink [expr {$bit / 8}]
    lappend bits $bit
    if {$bit % 8 == 0} {
      incr bit0_count
      puts $report [join [list register e16 $ink $entry $name {*}[centre [sta::sta_to_db_inst $cell]]] \t]
    }
    puts $report [join [list endpoint $entry $bit $ink [get_full_name $pin] {*}[worst_path -to $pin]] \t]
    puts $report [join [list from_e15 $entry $bit $ink [get_full_name $pin] \
      {*}[worst_path -from [dict get $e15_cells $ink] -to $pin]] \t]
  }
  if {[lsort -integer $bits] ne $entry_bits} {
    error "eco1_measure: [llength $bits] registers of $entry found, not bits 0 to 47"
  }
  puts "eco1_measure: $entry has [llength $bits] registers"
}
if {$bit0_count != 12} { error "eco1_measure: $bit0_count bit-0 E16 registers found, not 12" }
puts "eco1_measure: 12 bit-0 E16 endpoints timed"

# Find the driver of each ink's rounded bit 0
# The second entry loads the rounded ink with no select ahead of it, so the
# cell that drives the D pin of its bit 0 drives the net that the suppression
# goes on.
foreach ink {0 1 2 3 4 5} {
  set bit [expr {8 * $ink}]
  set inst [$block findInst "u_flow.second_data\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} { error "eco1_measure: no layout instance of second_data\[$bit\]" }
  set net [[$inst findITerm D] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} { error "eco1_measure: second_data\[$bit\] has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts $report [join [list register rounded $ink [string map {\\ {}} [$driver getName]] {*}[centre $driver] \
    [[$driver getMaster] getName] $loads] \t]
}

# Time the AHB read data
for {set bit 0} {$bit < 32} {incr bit} {
  set port [get_ports -quiet "hrdata\[$bit\]"]
  if {[llength $port] != 1} { error "eco1_measure: no port hrdata\[$bit\]" }
  puts $report [join [list port hrdata\[$bit\] {*}[worst_path -to $port]] \t]
}
puts "eco1_measure: hrdata\[31:0\] timed"

# Find the loader's register decode
foreach {role name} {ending_ok {u_loader.ending_ok$_DFF_PN0_} read_data_8 {u_loader.read_data[8]$_DFFE_PP_}} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "eco1_measure: no register $name" }
  puts $report [join [list register loader $role [get_full_name $cell] {*}[centre [sta::sta_to_db_inst $cell]]] \t]
}

# Follow each output buffer of hrdata[4] and hrdata[8] back to its driver
# The port is driven by its output buffer, and the cell ahead of that buffer
# holds the bit's read data select.
foreach bit {4 8} {
  set port_net [[$block findBTerm "hrdata\[$bit\]"] getNet]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] != 1} { error "eco1_measure: hrdata\[$bit\] has [llength $buffers] drivers" }
  set buffer [lindex $buffers 0]
  set drivers {}
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$load getInst] }
    }
  }
  if {[llength $drivers] != 1} { error "eco1_measure: the buffer of hrdata\[$bit\] has [llength $drivers] drivers" }
  foreach {role inst} [list hrdata_${bit}_buffer $buffer hrdata_${bit}_driver [lindex $drivers 0]] {
    set name [string map {\\ {}} [$inst getName]]
    puts $report [join [list register loader $role $name {*}[centre $inst] [[$inst getMaster] getName]] \t]
  }
}

# List the spare cells
# A spare is free while its output drives no net.
set groups {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} { continue }
  if {![regexp {^spare_(\d+)_(inv_2|buf_2|buf_4|nand2_2|nor2_2|mux2_2|sdfrbpq_1|tielow|tiehigh|tielo|tiehi)_(\d+)$} $name -> group kind number]} {
    error "eco1_measure: cannot read the spare name $name"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} { continue }
    lappend outputs $iterm
  }
  if {[llength $outputs] != 1} { error "eco1_measure: spare $name has [llength $outputs] outputs" }
  set net [[lindex $outputs 0] getNet]
  set state [expr {$net eq "NULL" ? "free" : "used"}]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $report [join [list spare $group $kind $number $name [[$inst getMaster] getName] {*}[centre $inst] $state $net_name] \t]
  dict set groups $group 1
  incr spare_count
}
puts "eco1_measure: [dict size $groups] spare groups, $spare_count spare and tie cells"

puts $report "# end of report"
close $report
puts "eco1_measure: wrote $report_file"
