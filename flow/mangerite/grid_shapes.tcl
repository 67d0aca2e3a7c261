# Mangerite supply grid shapes

# Write every special wire, via and macro supply pin of the rails
# Coordinates are in database units. Each via definition lists its cuts and
# metal pads once, relative to the via's origin, so that the grid currents can
# be matched to a via's layers and cuts.
proc write_grid_shapes {path rails} {
  set block [ord::get_db_block]
  set table [open $path w]
  puts $table "units\t[$block getDbUnitsPerMicron]"
  set defined {}
  set via_count 0
  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { error "grid_shapes: no net $rail" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $table [join [list wire $rail [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]] \t]
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set name [$via getName]
        if {[lsearch -exact $defined $name] < 0} {
          lappend defined $name
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            set kind [expr {[$layer getType] eq "CUT" ? "cut" : "pad"}]
            puts $table [join [list viabox $name $kind [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
          }
        }
        lassign [$box getViaXY] x y
        puts $table [join [list via $rail $name $x $y] \t]
        incr via_count
      }
    }
  }

  # Supply pins of the macros
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $rails} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $table [join [list pin [$net getName] [$inst getName] [[$iterm getMTerm] getName] [$layer getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
      }
    }
  }
  close $table
  puts "grid_shapes: $via_count vias of [join $rails { and }] written to $path"
}
