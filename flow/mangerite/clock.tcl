# Mangerite clock tree

set load_db [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/mangerite"}]/3_place.odb
source flow/mangerite/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[file exists tools/hooks/cts.tcl]} { source tools/hooks/cts.tcl }
set stage_start [clock seconds]

# Read a rising clock arrival, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# Judge an SRAM clock pin's arrival against its window at both corners
# Returns early, late or fits, and the lead over the capture flops at each corner.
proc sram_clock_state {name window lead_max} {
  estimate_parasitics -placement
  set state fits
  set leads {}
  foreach scene {slow fast} {
    lassign [dict get $window $scene] low high margin
    set arrival [rise_arrival [get_pins $name/A_CLK] $scene]
    lappend leads [format "%s %.3f to %.3f ns ahead" $scene [expr {$high + $margin - $arrival}] \
      [expr {$low + $lead_max - $margin - $arrival}]]
    if {$arrival > $high} { set state late } elseif {$arrival < $low && $state ne "late"} { set state early }
  }
  list $state $leads
}

# Try each buffer of an SRAM clock chain in other sizes, from the last one back
# Returns the state and leads of the first size that fits, and what was
# swapped, or the state of the chain as it was.
proc sram_clock_substitute {name window lead_max chain chain_cell cells} {
  foreach buffer [lreverse $chain] {
    foreach cell $cells {
      replace_cell $buffer $cell
      lassign [sram_clock_state $name $window $lead_max] state leads
      if {$state eq "fits"} { return [list $state $leads "[get_full_name $buffer] as $cell"] }
    }
    replace_cell $buffer $chain_cell
  }
  lassign [sram_clock_state $name $window $lead_max] state leads
  list $state $leads ""
}

# Report the stage figures
proc report_stage {label} {
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1] 0]
  with_output_to_variable tns { report_tns -digits 3 }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "clock: %-14s setup WNS %7.3f ns (slow), %s, hold WNS %7.3f ns (fast), %d cells, %.0f um2" \
    $label [get_property $setup slack] [string trim $tns] [get_property $hold slack] $cells [expr {$area / $dbu / $dbu}]]
}

# Report the register arrivals of each clock
proc report_tree {label} {
  foreach scene {slow fast} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {[[$inst getMaster] isBlock]} { continue }
      with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        dict lappend times $clock [expr {($early + $late) / 2.0}]
      }
    }
    dict for {clock values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "clock: %-14s %-6s %-4s insertion %.3f ns, skew %.3f ns over %d registers" \
        $label $clock $scene $high [expr {$high - $low}] [llength $values]]
    }
  }
}

# Take the SRAM clock pins off the net
# The tree builder would balance each A_CLK like a register. The pins are hung
# back on the built tree below, at a point chosen against their capture flops.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "px_clk"} { error "clock: [$inst getName]/A_CLK is not on px_clk" }
  $iterm disconnect
  lappend srams $inst
}
puts "clock: [llength $srams] SRAM clock pins taken off px_clk"

# Build the trees
# Liberty allows a fanout of 8, so leaf clusters hold 8 sinks at most.
set cluster_size 8
if {![info exists tree_options]} { set tree_options {} }
# The weakest buffer is left out, because the builder used it to balance
# branches and its long wires broke the clock transition limit after routing.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists clock_buffer_distance]} { lappend tree_options -distance_between_buffers $clock_buffer_distance }
if {[info exists clock_build_slew]} { lappend tree_options -max_slew $clock_build_slew }
clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $tree_buffers {*}$tree_options

# Buffer long clock wires
# The tree builder leaves some wires between levels long enough to break the
# clock-path transition limit of the constraints at the slow corner. The
# repair's own bound follows the data limit (1,472 um), and grade 160's tree
# kept a 1,856 um trunk behind a buf_16, whose leaves took 0.188 ns of slew
# after routing, so clock wires are bounded to a length of their own.
repair_clock_nets -max_wire_length $clock_wire_max
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mend slow edges inside the tree
# The builder sizes its buffers for the slew at the register pins, and grade
# 160's tree left buffers driving a leaf 700 um away whose input took 0.25 ns
# after routing. Each tree buffer input over the aim gets its driver a size
# up, and a driver that is already the strongest gets a buffer halfway to
# the slow inputs.
set clock_slew_aim [expr {$clock_slew_share * $clock_slew_limit}]
for {set round 1} {$round <= 3} {incr round} {
  set slow_inputs {}
  foreach pin [get_pins -quiet clkbuf_*/A] {
    with_output_to_variable text [list report_slews -scene slow -digits 5 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> - rise - fall]} {
      error "clock: no slew at [get_full_name $pin]"
    }
    if {max($rise, $fall) <= $clock_slew_aim} { continue }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend slow_inputs [get_full_name $driver] $pin
  }
  puts "clock: tree round $round, [dict size $slow_inputs] drivers of tree inputs over $clock_slew_aim ns"
  if {![dict size $slow_inputs]} { break }
  dict for {name pins} $slow_inputs {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < 16} {
      set stronger sg13g2_buf_[expr {$drive * 2}]
      replace_cell [get_cells $name] $stronger
      puts "clock: $name $master -> $stronger"
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set location [list [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}] [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location -buffer_name clkbuf_mend -net_name clknet_mend
    puts "clock: $name ($master) gets a buffer at [format {%.1f %.1f} {*}$location] um for $count inputs"
  }
  estimate_parasitics -placement
}
report_cts -out_file $report_dir/cts.rpt

# Hang each SRAM clock on the tree
# A_CLK must reach the macro no later than its capture flops and at most
# 0.3 ns ahead of them. It joins the net that feeds the capture clock gate, so
# that both share the tree up to there, through a chain of buffers beside the
# gate that stands in for the gate and its subtree. Buffers are added at the
# pin until the arrival lies in the window at both corners, 0.08 ns inside it
# at the slow corner, because routing moved leads by up to 0.05 ns.
# A buffer of the chain adds about 0.095 ns at the slow corner, and the
# capture flops' arrivals can spread by 0.06 ns, so a chain can step over the
# window. Where the last buffer made the pin late, that buffer is taken out
# and a buffer of the shorter chain is tried as buf_4 or buf_8, whose larger
# input load slows the buffer ahead by about 0.02 ns. Failing that, the
# buffer goes back in and a buffer of the longer chain is tried as buf_1,
# which is a few picoseconds faster.
set lead_max 0.30
set lead_margin 0.08
set chain_cell sg13g2_buf_2
set chain_slower {sg13g2_buf_4 sg13g2_buf_8}
set chain_faster {sg13g2_buf_1}
set chain_limit 8
set fanout_limit 8
set fh [open $report_dir/cts_sram_clocks.rpt w]
foreach inst $srams {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]

  # Find the capture flops and their gate
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend captures [$load getInst] }
    }
  }
  set net [[[lindex $captures 0] findITerm CLK] getNet]
  set gate "NULL"
  for {set depth 0} {$depth < 16 && $gate eq "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$gate eq "NULL"} { error "clock: no clock gate found ahead of the capture flops of $name" }

  # Set the window from the capture flops
  set window {}
  foreach scene {slow fast} {
    set times [lmap flop $captures { rise_arrival [get_pins [$flop getName]/CLK] $scene }]
    set margin [expr {$scene eq "slow" ? $lead_margin : 0.0}]
    dict set window $scene [list [expr {[tcl::mathfunc::max {*}$times] - $lead_max + $margin}] \
      [expr {[tcl::mathfunc::min {*}$times] - $margin}] $margin]
  }

  # Join the tree at the gate's clock net
  # Where that net has no room left under the library's fanout limit, as
  # where the capture gates of several banks share one leaf, the chain joins
  # a twin of the net's driver instead: the same cell beside it, on the same
  # input net, so that the chain still shares the tree up to the gate.
  set join_net [[$gate findITerm CLK] getNet]
  if {[llength [$join_net getITerms]] > $fanout_limit} {
    set driver "NULL"
    foreach iterm [$join_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      error "clock: the clock net [$join_net getName] of [$gate getName] is full and has no buffer to copy"
    }
    set twin_name "[$driver getName]_sram"
    set twin [$block findInst $twin_name]
    if {$twin eq "NULL"} {
      set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
      $twin setLocation {*}[$driver getLocation]
      $twin setOrient [$driver getOrient]
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      set twin_net [odb::dbNet_create $block "[$join_net getName]_sram"]
      $twin_net setSigType CLOCK
      [$twin findITerm X] connect $twin_net
      puts "clock: [$join_net getName] is full, so $twin_name copies [$driver getName] for the SRAM clocks"
    }
    set join_net [[$twin findITerm X] getNet]
    if {[llength [$join_net getITerms]] > $fanout_limit} {
      error "clock: the twin net [$join_net getName] is full too, at $name"
    }
  }

  # Grow the chain until the arrival fits
  $clock_pin connect $join_net
  lassign [$gate getLocation] gate_x gate_y
  set location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
  set chain {}
  set substitute ""
  while 1 {
    lassign [sram_clock_state $name $window $lead_max] state leads
    puts "clock: step $name, [llength $chain] buffers: $state, [join $leads {, }]"
    if {$state eq "late" && [llength $chain] > 0} {
      set last [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      remove_buffers [list [get_full_name $last]]
      lassign [sram_clock_substitute $name $window $lead_max $chain $chain_cell $chain_slower] state leads substitute
      if {$state ne "fits"} {
        lappend chain [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $name/A_CLK] -location $location \
          -buffer_name sram_clock_buf -net_name sram_clock]
        lassign [sram_clock_substitute $name $window $lead_max $chain $chain_cell $chain_faster] state leads substitute
      }
    }
    if {$state ne "early"} { break }
    if {[llength $chain] >= $chain_limit} { break }
    set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $name/A_CLK] -location $location \
      -buffer_name sram_clock_buf -net_name sram_clock]
    lappend chain $buffer
  }
  if {$state ne "fits"} { error "clock: $name/A_CLK is $state after [llength $chain] buffers: [join $leads {, }]" }
  set_dont_touch $chain
  set sizes [expr {$substitute eq "" ? "" : " ($substitute)"}]
  set line [format "%-24s behind %-34s %d buffers%s, %s" $name [$gate getName] [llength $chain] $sizes [join $leads {, }]]
  puts "clock: $line"
  puts $fh $line
}
close $fh
estimate_parasitics -placement
report_stage "tree"
report_tree "tree"

# Time against the built tree
# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "constraints"

# Repair setup
repair_timing -setup
report_stage "setup repair"

# Repair hold
# Hold is repaired with scan_en free, so that the chain hops between leaves
# are padded as well. The SRAM inputs need 0.1 ns in hand at the fast corner.
set hold_margin 0.10
set test_controls [get_ports {scan_en}]
unset_case_analysis $test_controls
source flow/mangerite/sram_inputs.tcl
lassign [hold_sram_inputs $block 1] held_nets held_cells
puts "clock: $held_nets nets and $held_cells cells behind the load mux held from hold repair"
repair_timing -hold -hold_margin $hold_margin
hold_sram_inputs $block 0
set_case_analysis 0 $test_controls
report_stage "hold repair"

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "legalized"
report_tree "legalized"
puts "clock: stage took [expr {[clock seconds] - $stage_start}] s"

# Save
write_db $out_dir/4_cts.odb
report_design_area
