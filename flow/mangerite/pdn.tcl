# Mangerite power grid

# Connect supply pins
# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# Pitches are multiples of the row pair (7.56 um). Metal5 straps run between
# two rails, never above one, since a strap of the other net over a rail
# would block every via of that rail. TopMetal2 straps stay below 5 um wide
# and 33 um apart, so the kit's wide-line spacing on that layer is met by
# construction.
set rail_width 0.44
set metal5_width 1.8
set metal5_pitch 75.6
set top1_width 4.0
set top1_pitch 75.6
set top2_width 4.8
set top2_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# Build the core grid
define_pdn_grid -name core -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {4.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset [expr {$top1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset [expr {$top2_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the macro grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! as upright Metal4 stripes, VDD! on
# the third of the height nearest the pins. Metal5 straps at a 20 um pitch put
# at least two straps of each net across every stripe in either orientation.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
