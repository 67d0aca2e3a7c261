# Mangerite clock arrival at the registers

set design mangerite
set revision $::env(VIEWS_REV)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set mode_sdc $::env(VIEWS_MODE_SDC)
set routed_db $::env(VIEWS_DB)
set spef_file $::env(VIEWS_DIR)/${design}_$corner.spef
set arrival_file $::env(VIEWS_ARRIVAL)
set label "views_arrival: $revision $mode $corner"

# Read the corner's libraries
source [file join [file dirname [info script]] views_corner.tcl]

# Read the routed layout and its wires
read_db $routed_db
read_spef $spef_file

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc

# Ask for each clock's reference register
# The constraints chose the register while they were read. Nothing that moves
# a clock arrival has changed since, so the helper names the same pin again.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "$label: the constraints give $name no reference pin" }
  lappend references $name [lindex $words $at+1] [mean_clock_arrival $name]
}

# Time the tree as sign-off does
# The parasitics are read again, because the timer keeps the net models that
# it reduced before the constraints set the output loads.
set_propagated_clock [all_clocks]
read_spef $spef_file

# Write the rising edge's early and late arrival at each reference pin
set handle [open $arrival_file w]
foreach {name pin mean} $references {
  set pin_name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "$label: no rising arrival of $name at $pin_name in:\n$text"
  }
  puts $handle [join [list $name $pin_name $early $late $mean] \t]
  puts [format "%s %s at %s, early %.4f ns, late %.4f ns, register mean %.4f ns" \
    $label $name $pin_name $early $late $mean]
}
close $handle
puts "$label written to $arrival_file"
