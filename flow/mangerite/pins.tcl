# Mangerite pin placement

# Read the pin order
# Each line gives a port bit, its edge, its layer and its centre along the
# edge in um. Every pin is placed where the file says, or the stage stops.
set pin_depth 1.0
set tech [[ord::get_db] getTech]
set placed_pins {}
set fh [open $pin_file]
set lines [split [read $fh] "\n"]
close $fh

foreach line $lines {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  if {[llength $line] != 4} { error "pins: unreadable line '$line' in $pin_file" }
  lassign $line port edge layer_name position
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "pins: no layer $layer_name for $port" }
  if {[$block findBTerm $port] eq "NULL"} { error "pins: $port is no port of $design" }
  if {[dict exists $placed_pins $port]} { error "pins: $port is listed twice" }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set direction [$layer getDirection]

  # Put the pin inside the die, against its edge
  switch $edge {
    west        { set location [list [expr {$pin_depth / 2}] $position]; set span [list 0 $die_height] }
    south       { set location [list $position [expr {$pin_depth / 2}]]; set span [list 0 $die_width] }
    inner_east  { set location [list [expr {$inner_x - $pin_depth / 2}] $position]; set span [list $inner_y $die_height] }
    inner_north { set location [list $position [expr {$inner_y - $pin_depth / 2}]]; set span [list $inner_x $die_width] }
    east        { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set span [list 0 $die_height] }
    north       { set location [list $position [expr {$die_height - $pin_depth / 2}]]; set span [list 0 $die_width] }
    default     { error "pins: unknown edge '$edge' for $port" }
  }
  if {$edge in {west east inner_east}} {
    set size [list $pin_depth $width]
    set pitch $track_pitch_y
    set wanted HORIZONTAL
  } else {
    set size [list $width $pin_depth]
    set pitch $track_pitch_x
    set wanted VERTICAL
  }

  # Check layer, track and edge span
  if {$direction ne $wanted} { error "pins: $port on $edge needs a [string tolower $wanted] layer, not $layer_name" }
  set tracks [expr {$position / $pitch}]
  if {abs($tracks - round($tracks)) > 1e-6} { error "pins: $port at $position um is off the $pitch um track grid" }
  lassign $span low high
  if {$position <= [expr {$low + 5}] || $position >= [expr {$high - 5}]} {
    error "pins: $port at $position um lies outside the $edge edge ($low to $high um)"
  }

  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
  dict set placed_pins $port $edge
}

# Check that every port has its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $placed_pins [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no place in $pin_file for [join $missing {, }]" }
puts "pins: [dict size $placed_pins] pins placed from $pin_file"
