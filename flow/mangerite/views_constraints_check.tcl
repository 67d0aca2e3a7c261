# Mangerite port slack under one set of constraints

set design mangerite
set corner $::env(VIEWS_CORNER)
set routed_db $::env(VIEWS_DB)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set constraint_set $::env(CHECK_SET)
set table_file $::env(CHECK_TABLE)
set label "check_views_constraints: $::env(CHECK_LABEL)"

foreach file [list $routed_db $spef_file $sdc_file] {
  if {![file exists $file]} { error "$label: no file $file" }
}

# Read the corner's libraries
source [file join [file dirname [info script]] views_corner.tcl]

# Read the routed layout and the view's wires
read_db $routed_db
read_spef $spef_file

# Read the constraints
# The project's constraints ask the sign-off helper for the built tree. The
# block constraints take their corner from mangerite_corner, which is left
# unset where the file's default is checked.
switch -- $constraint_set {
  project { set ::clock_tree_built 1 }
  block {
    if {$::env(CHECK_BLOCK_CORNER) ne ""} { set ::mangerite_corner $::env(CHECK_BLOCK_CORNER) }
  }
  default { error "$label: no constraint set $constraint_set" }
}
read_sdc $sdc_file

# Time the block as sign-off does
# The parasitics are read again, because the timer keeps the net models that
# it reduced before the constraints set the output loads.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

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
# Pessimism removal is credited against a reference pin's tree, which a delay
# given as a figure has none of, so the table also has the slack without it.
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
puts "$label: [llength $ports] ports timed from $sdc_file, table in $table_file"
