# Mangerite shared SRAM inputs

# Find the nets and cells between the load mux and the SRAM address and enable pins
# Each net is walked back from the pin through buffers, inverters and delay
# cells to the mux or gate that drives it. Returns the nets and the cells.
proc sram_shared_inputs {block} {
  set nets {}
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![regexp {^A_(ADDR\[\d+\]|MEN)$} [[$iterm getMTerm] getName]]} { continue }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        dict set nets [$net getName] 1
        set driver "NULL"
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$driver getMaster] getName]]} { break }
        dict set cells [$driver getName] 1
        set net "NULL"
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { set net [$input getNet] }
        }
      }
    }
  }
  list [dict keys $nets] [dict keys $cells]
}

# Keep hold repair off the shared SRAM inputs
# A delay cell there would slow the pixel address path as well, so the nets
# and cells behind the load mux are held while hold is repaired, and the
# repair pads the loader's side of the mux instead.
proc hold_sram_inputs {block hold} {
  lassign [sram_shared_inputs $block] nets cells
  if {$hold} {
    set_dont_touch [get_nets $nets]
    if {[llength $cells]} { set_dont_touch [get_cells $cells] }
  } else {
    unset_dont_touch [get_nets $nets]
    if {[llength $cells]} { unset_dont_touch [get_cells $cells] }
  }
  return [list [llength $nets] [llength $cells]]
}
