#!/usr/bin/env tclsh
# Router marker count tests

# Run with plain tclsh from any folder. The revision A report is the route
# stage's router check of the revision A layout of commit f923984, copied
# unchanged. The north-edge report and pins come from north_probe.tcl on the
# same routed database.
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] markers-test-[pid]]
file mkdir $work
source [file join $root flow mangerite markers.tcl]

# Take the outline from the block setup
set fh [open [file join $root flow mangerite setup.tcl]]
set setup [read $fh]
close $fh
set outline [dict create dbu 1000 pin_widths {Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20}]
foreach key {die_width die_height notch_width notch_height} {
  if {![regexp -line "^set $key (\[0-9.\]+)\$" $setup -> value]} { error "test: no $key in setup.tcl" }
  dict set outline $key $value
}

set reva_pins [file join $root flow mangerite mangerite_reva.pins]
set reva_report [file join $here reva_route_check.rpt]
set north_pins [file join $here north_probe.pins]
set north_report [file join $here north_probe.rpt]

proc read_file {path} {
  set fh [open $path]
  set text [read $fh]
  close $fh
  return $text
}

proc write_case {name text} {
  set path [file join $::work $name.rpt]
  set fh [open $path w]
  puts -nonewline $fh $text
  close $fh
  return $path
}

# Run one case and compare with the expected outcome
set passed 0
set failed 0
proc check {name expect report pins {counts ""}} {
  puts "test: $name"
  set status [catch {count_pin_markers $report $pins $::outline} result]
  if {$expect eq "pass" && !$status && ($counts eq "" || $result eq $counts)} {
    puts "test: $name passed ($result)"
    incr ::passed
  } elseif {$expect eq "fail" && $status} {
    puts "test: $name passed, refused as expected: $result"
    incr ::passed
  } else {
    puts "test: $name FAILED, expected $expect, got [expr {$status ? "error" : "pass"}]: $result"
    incr ::failed
  }
}

set reva_text [read_file $reva_report]
set north_text [read_file $north_report]
set first_marker [join [lrange [split $reva_text "\n"] 0 2] "\n"]

# Check the clean reports
check "revision A report, 52 pins on the east-facing edge" pass $reva_report $reva_pins \
  {{inner_east Short 52} {inner_north Short 0}}
check "north-edge probe report, 52 pins on the north-facing edge" pass $north_report $north_pins \
  {{inner_east Short 0} {inner_north Short 52}}

# Add a marker
check "second marker for ink_out_data\[0\]" fail [write_case extra_same "$reva_text$first_marker\n"] $reva_pins
check "extra spacing marker elsewhere" fail [write_case extra_other "$reva_text[join {
  {violation type: Metal Spacing}
  "\tsrcs: net:_09544_"
  "\tbbox = (91.1000, 377.2600) - (91.3050, 377.4350) on Layer Metal2"
} "\n"]\n"] $reva_pins

# Take a marker away
check "no marker for ink_out_valid" fail [write_case missing [regsub \
  {violation type: Short\n\s*srcs: net:ink_out_valid obstruction:\n[^\n]*\n} $reva_text ""]] $reva_pins
check "empty report" fail [write_case empty ""] $reva_pins
check "one north-edge marker dropped" fail [write_case north_missing \
  [join [lrange [split $north_text "\n"] 3 end] "\n"]] $north_pins

# Change the kind of a marker
check "spacing in place of the short" fail [write_case spacing \
  [regsub {^violation type: Short} $reva_text {violation type: Metal Spacing}]] $reva_pins
check "short with another net" fail [write_case net_net \
  [regsub {obstruction:} $reva_text {net:_00001_}]] $reva_pins
check "short against the neighbour's net" fail [write_case wrong_net \
  [regsub {net:ink_out_data\[0\]} $reva_text {net:ink_out_data[1]}]] $reva_pins
check "marker on another layer" fail [write_case wrong_layer \
  [regsub {on Layer Metal3} $reva_text {on Layer Metal4}]] $reva_pins
check "overlap of 1 nm into the notch" fail [write_case overlap \
  [regsub {\(1097.7590, 574.8800\)} $reva_text {(1097.7600, 574.8800)}]] $reva_pins
check "marker outside the pin's span" fail [write_case off_span \
  [regsub {\(1097.7590, 574.8800\) - \(1097.7610, 575.0800\)} $reva_text {(1097.7590, 575.3800) - (1097.7610, 575.5800)}]] $reva_pins
check "revision A report against the north-edge pins" fail $reva_report $north_pins
check "north-edge report against the revision A pins" fail $north_report $reva_pins

# Break the files
check "unread line in the report" fail [write_case unread "Total violations: 52\n$reva_text"] $reva_pins
check "marker cut short at the end" fail [write_case truncated \
  [join [lrange [split $reva_text "\n"] 0 end-2] "\n"]] $reva_pins
check "missing report" fail [file join $work no_such.rpt] $reva_pins
set fh [open [file join $work broken.pins] w]
puts $fh "[read_file $reva_pins]ink_out_spare inner_east Metal3"
close $fh
check "unread line in the pin file" fail $reva_report [file join $work broken.pins]

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
