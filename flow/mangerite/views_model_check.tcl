# Mangerite port slack of one timing model

set design mangerite
set corner $::env(VIEWS_CORNER)
set model_file $::env(CHECK_MODEL)
set host_file $::env(CHECK_HOST)
set sdc_file $::env(CHECK_SDC)
set table_file $::env(CHECK_TABLE)
set label "check_views_models: $::env(CHECK_LABEL)"

foreach file [list $model_file $host_file $sdc_file $::env(CHECK_LEF)] {
  if {![file exists $file]} { error "$label: no file $file" }
}

# Read the corner's cells for the boundary drive, then the model
# The kit's abstracts and the block's give every cell its physical view, as
# in a top-level session.
source [file join [file dirname [info script]] views_corner.tcl]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_lef $::env(CHECK_LEF)
read_liberty $model_file
read_verilog $host_file
link_design ${design}_host

# Read the block constraints of the mode as they are
# The writer folds the derates into the setup and hold arcs but leaves the
# clock-to-output arcs underated, and no arc holds the clock uncertainty or
# the drive of the clock ports. The file's derates, uncertainties and
# set_driving_cell lines therefore all stay, as a top's own would.
if {$::env(CHECK_BLOCK_CORNER) ne ""} { set ::mangerite_corner $::env(CHECK_BLOCK_CORNER) }
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Find the worst slack of every path through a port
proc port_slack {port side delay} {
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.6f $worst]
}

# Write each port's setup and hold slack
set ports {}
foreach port [all_inputs -no_clocks] { lappend ports [list $port input -from] }
foreach port [all_outputs] { lappend ports [list $port output -to] }
set handle [open $table_file w]
foreach removal {on off} {
  set sta_crpr_enabled [expr {$removal eq "on"}]
  foreach entry $ports {
    lassign $entry port direction side
    puts $handle [join [list [get_full_name $port] $direction $removal \
      [port_slack $port $side max] [port_slack $port $side min]] \t]
  }
}
close $handle
puts "$label: [llength $ports] ports of $model_file timed from $sdc_file, table in $table_file"
