# Mangerite failing endpoints

set design mangerite
set run_dir $::env(SIGNOFF_RUN)
set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
set report_file $::env(ENDPOINTS_REPORT)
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
  default { error "endpoints: no check is taken at corner $corner" }
}

# Check the inputs
# Timing without the run's own parasitics would rank other paths, so a run
# folder without them fails here.
foreach file [list $def_file $sdc_file $spef_file] {
  if {![file exists $file]} { error "endpoints: no file $file" }
}
if {[file mtime $def_file] > [file mtime $spef_file]} {
  error "endpoints: $def_file is newer than $spef_file, so the parasitics may not belong to it"
}
puts "endpoints: $mode $check at $corner from $def_file and $spef_file"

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
  error "endpoints: cannot read the parasitic annotation report"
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
    error "endpoints: cannot find the unannotated driver $name"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
}
puts "endpoints: $unannotated unannotated drivers, [llength $missing] of them with a load"
if {[llength $missing]} {
  error "endpoints: $spef_file does not cover $def_file at [lrange $missing 0 9]"
}

# List every failing endpoint with the start of its worst path
# ENDPOINTS_SLACK_MAX lists the endpoints under another slack instead, to
# show the near-critical ones of a layout that meets timing.
set slack_max [expr {[info exists ::env(ENDPOINTS_SLACK_MAX)] ? $::env(ENDPOINTS_SLACK_MAX) : 0.0}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_cmd_units -time ns -capacitance fF -resistance kohm
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# endpoints: $check, mode $mode, corner $corner, slack under $slack_max ns"
puts $report "# def: $def_file"
puts $report "# spef: $spef_file"
puts $report "# sdc: $sdc_file"
puts $report "slack\tstart\tend\tstart_clock\tend_clock"
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $report [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
  incr count
}

# Give the worst path of each SRAM and port class, failing or not
set lut3d_srams [get_cells {u_lut3d.u_bank*.u_sram}]
set split_srams [get_cells {u_split.u_bank*.u_sram}]
set classes [list \
  "SRAM read, 3D banks" [list -from $lut3d_srams] \
  "SRAM read, split banks" [list -from $split_srams] \
  "SRAM address, 3D banks" [list -to $lut3d_srams] \
  "SRAM address, split banks" [list -to $split_srams] \
  "pixel inputs" [list -from [get_ports {px_in_* ink_out_ready}]] \
  "pixel outputs" [list -to [get_ports {ink_out_* px_in_ready}]] \
  "AHB inputs" [list -from [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]] \
  "AHB outputs" [list -to [get_ports {hready* hresp hrdata*}]]]
foreach {label filter} $classes {
  set path [lindex [find_timing_paths -path_delay $side {*}$filter -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report "# worst\t$label\tnone\t-\t-"
    continue
  }
  puts $report [format "# worst\t%s\t%.4f\t%s\t%s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "# end of report, $count endpoints"
close $report
puts "endpoints: $count endpoints under $slack_max ns written to $report_file"
