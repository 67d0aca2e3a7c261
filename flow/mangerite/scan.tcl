# Mangerite scan insertion

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_flop_masters [concat [dict values $scan_twins] sg13g2_sdfbbp_1]
set clock_gate_masters {sg13g2_slgcp_1}

proc scan_net_of {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin
# The scan data input of each new flop is tied to its own Q until the chains
# are stitched, so that the placer sees no false pull between flops.
proc scan_swap {block} {
  set db [ord::get_db]
  set scan_en [scan_port_net $block scan_en]
  set swapped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $::scan_flop_masters} {
      [$inst findITerm SCE] connect $scan_en
      if {[[$inst findITerm SCD] getNet] eq "NULL"} { [$inst findITerm SCD] connect [scan_net_of $block $inst Q] }
      continue
    }
    if {![dict exists $::scan_twins $master_name]} {
      if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} { lappend unknown "[$inst getName] ($master_name)" }
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $inst }
    if {![dict exists $connections Q]} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm Q] connect $net
      dict set connections Q $net
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
  }
  if {[llength $unknown]} { error "scan: no scan twin for [join $unknown {, }]" }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Follow a clock net back to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name in $::clock_gate_masters} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Name what drives a flop's D input, through buffers and inverters
proc scan_data_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master_name]} { return [list constant ""] }
    if {[regexp {^sg13g2_s?df} $master_name]} { return [list flop $inst] }
    if {![regexp {^sg13g2_(buf|inv)_} $master_name]} { return [list logic $inst] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none ""] }
  }
  return [list logic ""]
}

# Remove the dead tie and buffers that drove a scan output
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf_)} $master_name]} { return }
    set net [expr {[regexp {^sg13g2_buf_} $master_name] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

# Tell whether a port reaches an asynchronous set or reset pin
proc scan_port_resets {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B}} { return 1 }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          set out [$inst findITerm [expr {[regexp {inv} [[$inst getMaster] getName]] ? "Y" : "X"}]]
          if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Stitch the chains by location
# Flops are ordered along a serpentine of east-west stripes and cut into
# chains of equal length, px_clk and hclk apart, so no chain mixes clocks. A
# chain must not end on the first stage of a synchronizer (a flop fed by the
# other clock, by a constant or by the asynchronous reset port), so such a
# flop is never put last.
proc scan_stitch {block chain_file stripe_height px_chains hclk_chains} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::scan_flop_masters} { lappend flops $inst }
  }
  set domain_flops [dict create px_clk {} hclk {}]
  foreach inst $flops {
    set root [scan_clock_root [scan_net_of $block $inst CLK]]
    if {![dict exists $domain_flops $root]} { error "scan: [$inst getName] is clocked from '$root', not px_clk or hclk" }
    dict lappend domain_flops $root $inst
    set domain([$inst getName]) $root
  }

  # Mark synchronizer first stages
  set barred {}
  foreach inst $flops {
    lassign [scan_data_source [scan_net_of $block $inst D]] kind source
    set first_stage 0
    if {$kind eq "constant"} { set first_stage 1 }
    if {$kind eq "flop" && $domain([$source getName]) ne $domain([$inst getName])} { set first_stage 1 }
    if {$kind eq "port" && [scan_port_resets $source]} { set first_stage 1 }
    set no_end([$inst getName]) $first_stage
    if {$first_stage} { lappend barred [$inst getName] }
  }
  puts "scan: [llength $barred] flops may not end a chain: [join $barred {, }]"

  # Order and cut each domain
  set stripe [expr {round($stripe_height * $dbu)}]
  set chains {}
  foreach {clock count} [list px_clk $px_chains hclk $hclk_chains] {
    set keyed {}
    foreach inst [dict get $domain_flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $stripe}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]
    set total [llength $ordered]
    if {$total < $count} { error "scan: $total $clock flops for $count chains" }
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
      set chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # Move an allowed flop to the end
      set last [expr {[llength $chain] - 1}]
      for {set j $last} {$j >= 0 && $no_end([[lindex $chain $j] getName])} {incr j -1} {}
      if {$j < 0} { error "scan: every flop of a $clock chain is a synchronizer first stage" }
      if {$j != $last} {
        set allowed [lindex $chain $j]
        set chain [linsert [lreplace $chain $j $j] end $allowed]
      }
      lappend chains [list $clock $chain]
    }
  }

  # Connect the chains to the scan ports
  set fh [open $chain_file w]
  puts $fh "# Scan chains of [$block getName], scan input first"
  set index 0
  foreach item $chains {
    lassign $item clock chain
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      set iterm [$inst findITerm SCD]
      $iterm disconnect
      $iterm connect $previous
      set previous [scan_net_of $block $inst Q]
    }

    # Take the scan output off its tie and onto the last Q
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} { scan_prune $old }

    puts $fh "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain { puts $fh "  [$inst getName]" }
    puts "scan: chain $index on $clock, [llength $chain] flops, ends on [[lindex $chain end] getName]"
    incr index
  }
  close $fh
  return $chains
}
