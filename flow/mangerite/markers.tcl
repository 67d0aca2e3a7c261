# Router markers at the inner edges

# Count the router markers of the inner-edge pins
# The database keeps the notch as an obstruction on every layer, and the
# router's check reports each pin that abuts it as a short, drawn as the shared
# edge widened by one database unit on either side. Exactly one such marker is
# accepted for each pin on an inner edge. Any other marker, a missing or second
# one, or a line that cannot be read is an error.
proc count_pin_markers {report_file pin_file outline} {
  foreach key {die_width die_height notch_width notch_height dbu pin_widths} {
    if {![dict exists $outline $key]} { error "markers: the outline gives no $key" }
  }
  set inner_x [expr {[dict get $outline die_width] - [dict get $outline notch_width]}]
  set inner_y [expr {[dict get $outline die_height] - [dict get $outline notch_height]}]
  set unit [expr {1.0 / [dict get $outline dbu]}]
  set tolerance [expr {$unit / 20}]
  set edges {inner_east inner_north}

  # Read the pins on the inner edges
  if {![file readable $pin_file]} { error "markers: cannot read the pin file $pin_file" }
  set fh [open $pin_file]
  set pin_lines [split [read $fh] "\n"]
  close $fh
  set pins {}
  set number 0
  foreach line $pin_lines {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} { continue }
    if {[catch {llength $line} fields] || $fields != 4} {
      error "markers: unreadable line $number of $pin_file: '$line'"
    }
    lassign $line port edge layer position
    if {$edge ni {west south east north inner_east inner_north} || ![string is double -strict $position]} {
      error "markers: unreadable line $number of $pin_file: '$line'"
    }
    if {$edge ni $edges} { continue }
    if {[dict exists $pins $port]} { error "markers: $port is listed twice in $pin_file" }
    if {![dict exists $outline pin_widths $layer]} { error "markers: no pin width for $layer of $port" }
    set half [expr {[dict get $outline pin_widths $layer] / 2.0}]
    dict set pins $port [list $edge $layer [expr {$position - $half}] [expr {$position + $half}]]
  }

  # Read the report, three lines to a marker
  if {![file readable $report_file]} { error "markers: cannot read the router report $report_file" }
  set fh [open $report_file]
  set report_lines [split [read $fh] "\n"]
  close $fh
  if {[lindex $report_lines end] eq ""} { set report_lines [lrange $report_lines 0 end-1] }
  set markers {}
  for {set index 0} {$index < [llength $report_lines]} {incr index 3} {
    set number [expr {$index + 1}]
    lassign [lrange $report_lines $index [expr {$index + 2}]] kind_line source_line box_line
    if {![regexp {^violation type: (\S.*)$} $kind_line -> kind]} {
      error "markers: unread line $number of $report_file: '$kind_line'"
    }
    if {![regexp {^\s+srcs:((?:\s+[a-z_]+:\S*)*)\s*$} $source_line -> sources]} {
      error "markers: unread line [expr {$number + 1}] of $report_file: '$source_line'"
    }
    if {![regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $box_line -> x0 y0 x1 y1 layer]
        || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1]} {
      error "markers: unread line [expr {$number + 2}] of $report_file: '$box_line'"
    }
    lappend markers [list $number [string trim $kind] [regexp -all -inline {\S+} $sources] $x0 $y0 $x1 $y1 $layer]
  }

  # Match each marker to its pin
  set found {}
  set others {}
  foreach marker $markers {
    lassign $marker number kind sources x0 y0 x1 y1 layer
    set port ""
    if {$kind eq "Short" && [llength $sources] == 2 && [lindex $sources 1] eq "obstruction:"
        && [regexp {^net:(.+)$} [lindex $sources 0] -> net]} {
      set port [string map {\\ ""} $net]
    }
    if {$port ne "" && [dict exists $pins $port]} {
      lassign [dict get $pins $port] edge pin_layer low high
      if {$edge eq "inner_east"} {
        set across [list $x0 $x1 $inner_x]
        set along [list $y0 $y1]
      } else {
        set across [list $y0 $y1 $inner_y]
        set along [list $x0 $x1]
      }
      lassign $across across_low across_high line
      lassign $along along_low along_high
      if {$layer eq $pin_layer
          && abs($across_low - ($line - $unit)) < $tolerance && abs($across_high - ($line + $unit)) < $tolerance
          && $along_low >= $low - $tolerance && $along_high <= $high + $tolerance && $along_low < $along_high} {
        dict lappend found $port $number
        continue
      }
    }
    lappend others "line $number: $kind [join $sources] ($x0, $y0) - ($x1, $y1) on $layer"
  }

  # Check one marker for each pin
  set problems {}
  set counts {}
  foreach edge $edges { dict set counts $edge [list 0 0] }
  dict for {port pin} $pins {
    set edge [lindex $pin 0]
    set lines [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]
    lassign [dict get $counts $edge] pin_count marker_count
    dict set counts $edge [list [incr pin_count] [expr {$marker_count + [llength $lines]}]]
    if {[llength $lines] == 0} {
      lappend problems "no marker for the pin $port on $edge"
    } elseif {[llength $lines] > 1} {
      lappend problems "[llength $lines] markers for the pin $port on $edge (lines [join $lines {, }])"
    }
  }
  foreach other $others { lappend problems "other marker at $other" }

  # Report by place and kind
  puts "markers: [llength $markers] router markers in $report_file"
  set result {}
  dict for {edge count} $counts {
    lassign $count pin_count marker_count
    puts [format "markers: %-11s Short against the notch obstruction: %3d markers for %3d pins" $edge $marker_count $pin_count]
    lappend result [list $edge Short $marker_count]
  }
  puts [format "markers: %-11s any other kind: %d" elsewhere [llength $others]]
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "markers:   $problem" }
    set noun [expr {[llength $problems] == 1 ? "fault" : "faults"}]
    error "markers: [llength $problems] $noun among the router markers of $report_file"
  }
  return $result
}
