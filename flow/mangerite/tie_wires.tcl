# Mangerite tie nets

read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the tie nets by their loads
# A net counts as a macro tie when every load is a macro pin, and as a reset
# tie when every load is the reset pin of a flop. The spare groups' own ties
# are counted apart.
set lengths {}
foreach net [$block getNets] {
  set driver ""
  set macro_loads 0
  set cell_loads 0
  set reset_loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$master getName]
    } elseif {[$master isBlock]} {
      incr macro_loads
    } else {
      incr cell_loads
      if {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr reset_loads
      }
    }
  }
  if {![regexp {^sg13g2_tie} $driver]} { continue }
  if {[string match spare_* [$net getName]]} {
    set kind spare
  } elseif {$macro_loads && !$cell_loads} {
    set kind macro
  } elseif {$reset_loads && $reset_loads == $cell_loads && !$macro_loads} {
    set kind reset
  } elseif {$cell_loads && !$macro_loads} {
    set kind cells
  } else {
    set kind mixed
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "tie_wires: [$net getName] has no routed wire" }
  dict lappend lengths $kind [list [expr {[$wire getLength] / double($dbu)}] [$net getName] [expr {$macro_loads + $cell_loads}]]
}

# Report each kind
foreach kind {macro reset cells spare mixed} {
  if {![dict exists $lengths $kind]} {
    puts [format "tie_wires: %-6s    0 nets" $kind]
    continue
  }
  set nets [lsort -real -decreasing -index 0 [dict get $lengths $kind]]
  set total 0.0
  foreach item $nets { set total [expr {$total + [lindex $item 0]}] }
  lassign [lindex $nets 0] longest name loads
  puts [format "tie_wires: %-6s %4d nets, %8.1f um in all, longest %6.1f um (%s, %d loads)" \
    $kind [llength $nets] $total $longest $name $loads]
}
