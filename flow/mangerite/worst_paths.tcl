# Mangerite worst-path reports

set design mangerite
set run_dir $::env(SIGNOFF_RUN)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set report_file $::env(PATHS_REPORT)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$design/final/$design.def"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_$mode.sdc"}]
set spef_file $run_dir/parasitics/$corner.spef
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Pick the check of the corner
# The kit characterizes its SRAMs at -55 C for the fast corner, which is the
# view that sign-off reads beside the -40 C standard cells.
switch -- $corner {
  slow_1p08V_125C { set side max; set check setup; set sram_corner $corner }
  fast_1p32V_m40C { set side min; set check hold; set sram_corner fast_1p32V_m55C }
  default { error "worst_paths: no check is taken at corner $corner" }
}

# Check the inputs
# Timing without the run's own parasitics would rank other paths, so a run
# folder without them fails here.
foreach file [list $def_file $sdc_file $spef_file] {
  if {![file exists $file]} { error "worst_paths: no file $file" }
}
if {[file mtime $def_file] > [file mtime $spef_file]} {
  error "worst_paths: $def_file is newer than $spef_file, so the parasitics may not belong to it"
}
puts "worst_paths: $mode $check at $corner from $def_file and $spef_file"

# Read the routed layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

# Read the corner's views
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros { read_liberty $sram_lib_dir/${macro}_$sram_corner.lib }

# Read the parasitics and the mode's constraints with the tree built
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
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "worst_paths: cannot read the parasitic annotation report"
}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {[llength [set pin [get_pins -quiet $name]]] == 1} {
    set net [sta::sta_to_db_net [$pin net]]
  } else {
    error "worst_paths: cannot find the unannotated driver $name"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
}
puts "worst_paths: $unannotated unannotated drivers, [llength $missing] of them with a load"
if {[llength $missing]} {
  error "worst_paths: $spef_file does not cover $def_file at [lrange $missing 0 9]"
}

# Write the worst path of each endpoint, ten to a path group
# The units are those of sign-off's own reports, so that the two read alike.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_cmd_units -time ns -capacitance fF -resistance kohm
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# worst_paths: $check"
puts $report "# mode: $mode"
puts $report "# corner: $corner"
puts $report "# def: $def_file"
puts $report "# spef: $spef_file"
puts $report "# sdc: $sdc_file"
close $report
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 4 >> $report_file
set report [open $report_file a]
puts $report "# end of report"
close $report
puts "worst_paths: wrote $report_file"
