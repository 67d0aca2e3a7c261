# Mangerite port timing by revision

set load_db [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : "build/mangerite/5_route.odb"}]
set spef_file [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "build/mangerite/final/mangerite.spef"}]
source flow/mangerite/setup.tcl
set report_file $report_dir/port_timing.rpt

# Take the revision whose budget must be met
# Revision A's layout is judged at its own budget by default, and revision
# B's layout at revision B's, with the other budget reported alongside.
set judged [expr {[info exists ::env(PORT_REVISION)] ? $::env(PORT_REVISION) : "A"}]
if {$judged ni {A B}} {
  puts "port_timing: FAIL unknown revision '$judged'"
  exit 1
}

foreach file [list $load_db $spef_file $sdc_file $revb_sdc_file] {
  if {![file exists $file]} {
    puts "port_timing: FAIL missing $file"
    exit 1
  }
}

# Read the routed parasitics
read_spef $spef_file
puts "port_timing: read $load_db and $spef_file"

# Port groups of the constraints
set pixel_inputs {px_in_valid px_in_data[*] px_in_mark[*] ink_out_ready}
set pixel_outputs {px_in_ready ink_out_valid ink_out_data[*] ink_out_mark[*]}
set ahb_inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set ahb_outputs {hreadyout hresp hrdata[*]}
set control_inputs {px_rst_n scan_in[*]}
set control_outputs {scan_out[*]}

# Read a budget figure of the constraints
# The pixel share is set in each revision's file, the fabric period and the
# bus share in the common body, and the pixel period in the grades file.
proc read_figure {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> share]} {
    puts "port_timing: FAIL nothing matching '$pattern' in $file"
    exit 1
  }
  return $share
}
set body_file [file join [file dirname $sdc_file] mangerite_func_body.tcl]
set grades [interp create]
$grades eval [list source [file join [file dirname $sdc_file] mangerite_grades.tcl]]
set px_period [$grades eval {set px_period}]
puts "port_timing: grade [$grades eval {set grade}], px_clk period $px_period ns"
interp delete $grades
set h_period [read_figure $body_file {^set h_period ([0-9.]+)}]
set ahb_share [read_figure $body_file {^set ahb_delay \[expr \{([0-9.]+) \* \$h_period\}\]}]

# Take the reset and scan ports too
# PORT_CONTROLS=1 times px_rst_n and the scan ports at the shares that the
# common body gives them in every revision. Scan chain 7 runs on hclk. The
# release of px_rst_n is synchronized, so it has no hold check.
set controls [expr {[info exists ::env(PORT_CONTROLS)] && $::env(PORT_CONTROLS) eq "1"}]
set groups [list pixel in $pixel_inputs pixel out $pixel_outputs ahb in $ahb_inputs ahb out $ahb_outputs]
if {$controls} {
  set reset_share [read_figure $body_file {^set reset_delay \[expr \{([0-9.]+) \* \$px_period\}\]}]
  set px_scan_share [read_figure $body_file {^set px_scan_delay \[expr \{([0-9.]+) \* \$px_period\}\]}]
  set h_scan_share [read_figure $body_file {^set h_scan_delay \[expr \{([0-9.]+) \* \$h_period\}\]}]
  lappend groups control in $control_inputs control out $control_outputs
  puts "port_timing: px_rst_n at $reset_share, scan ports at $px_scan_share of px_clk and $h_scan_share of hclk"
}

# Collect the ports in order
# An input that the netlist leaves unconnected has no path, so it is listed apart.
set ports {}
set unused {}
foreach {group direction patterns} $groups {
  foreach pattern $patterns {
    set found [get_ports $pattern]
    if {[llength $found] == 0} {
      puts "port_timing: FAIL port $pattern not in the design"
      exit 1
    }
    foreach port $found {
      set name [get_full_name $port]
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {$direction eq "in" && ($net eq "NULL" || [$net getITermCount] == 0)} {
        lappend unused $name
        puts "port_timing: $name drives nothing and is left out"
        continue
      }
      lappend ports [list $name $group $direction]
    }
  }
}
puts "port_timing: [llength $ports] ports timed, [llength $unused] unused inputs"

# Find the worst slack through a port at a corner
# A port with no timed path gets no slack, which fails below.
proc port_slack {name direction delay corner} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $name] -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Time every port under one revision
proc time_ports {revision} {
  global ports slack
  foreach entry $ports {
    lassign $entry name group direction
    set slack($revision,setup,$name) [port_slack $name $direction max slow]
    set slack($revision,hold,$name) [port_slack $name $direction min fast]
  }
  puts "port_timing: revision $revision timed"
}

# Revision A
set share(A) [read_figure $sdc_file {^set pixel_share ([0-9.]+)}]
time_ports A

# Revision B
# Its constraints replace each delay of revision A, as they set the same ports against the same clocks.
read_sdc $revb_sdc_file
set share(B) [read_figure $revb_sdc_file {^set pixel_share ([0-9.]+)}]
time_ports B

# Hold revision B's constraints to its pixel budget
# The architecture gives revision B 50% of the px_clk period outside the
# block on every pixel port. Sign-off does not hold the revision B
# constraints to it, so a layout judged at revision B checks it here.
set revb_share 0.50
if {$judged eq "B" && $share(B) < $revb_share} {
  puts "port_timing: FAIL $revb_sdc_file gives the pixel ports $share(B) of the period outside, not $revb_share"
  exit 1
}

# Write the table
set failures 0
set worst(A) ""
set worst(B) ""
set worst_port(A) ""
set worst_port(B) ""
set worst_hold ""
set handle [open $report_file w]
puts $handle "Port timing of mangerite, setup at the slow corner, hold at the fast corner (ns)"
puts $handle "Revision A: $sdc_file, revision B: $revb_sdc_file, parasitics: $spef_file"
puts $handle ""
puts $handle [format "%-18s %-4s %8s %8s %8s %8s %8s %8s" port dir budget_A slack_A budget_B slack_B hold_A hold_B]
foreach entry $ports {
  lassign $entry name group direction
  set row [format "%-18s %-4s" $name $direction]
  foreach revision {A B} {
    if {$group eq "control"} {
      if {$name eq "px_rst_n"} {
        set budget [expr {$reset_share * $px_period}]
      } elseif {[string match {scan_*\[7\]} $name]} {
        set budget [expr {$h_scan_share * $h_period}]
      } else {
        set budget [expr {$px_scan_share * $px_period}]
      }
    } else {
      set budget [expr {$group eq "pixel" ? $share($revision) * $px_period : $ahb_share * $h_period}]
    }
    set value $slack($revision,setup,$name)
    if {$value eq ""} {
      append row [format " %8.3f %8s" $budget none]
      incr failures
      puts "port_timing: FAIL $name has no setup path under revision $revision"
      continue
    }
    append row [format " %8.3f %8.3f" $budget $value]
    if {$worst($revision) eq "" || $value < $worst($revision)} {
      set worst($revision) $value
      set worst_port($revision) $name
    }
    if {$revision eq $judged && $value < 0} {
      incr failures
      puts "port_timing: FAIL $name setup slack $value under revision $revision"
    }
  }
  foreach revision {A B} {
    set value $slack($revision,hold,$name)
    if {$value eq "" && $name eq "px_rst_n" && $group eq "control"} {
      append row [format " %8s" false]
      continue
    }
    if {$value eq ""} {
      append row [format " %8s" none]
      incr failures
      puts "port_timing: FAIL $name has no hold path under revision $revision"
      continue
    }
    append row [format " %8.3f" $value]
    if {$worst_hold eq "" || $value < $worst_hold} { set worst_hold $value }
    if {$value < 0} {
      incr failures
      puts "port_timing: FAIL $name hold slack $value under revision $revision"
    }
  }
  puts $handle $row
}
foreach name $unused {
  puts $handle [format "%-18s %-4s %8s" $name in unused]
}
puts $handle ""
puts $handle "Worst setup slack, revision A: $worst(A) at $worst_port(A)"
puts $handle "Worst setup slack, revision B: $worst(B) at $worst_port(B)"
puts $handle "Worst hold slack: $worst_hold"
close $handle

# Verdict
puts "port_timing: worst revision A slack $worst(A) ns at $worst_port(A)"
puts "port_timing: worst revision B slack $worst(B) ns at $worst_port(B)"
puts "port_timing: worst hold slack $worst_hold ns"
puts "port_timing: table in $report_file"
if {$failures} {
  puts "port_timing: $failures failures"
  exit 1
}
puts "port_timing: every port meets revision $judged"
