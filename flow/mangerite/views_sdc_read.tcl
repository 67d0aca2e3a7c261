# Mangerite block constraints in the open timer

set design mangerite
set corner slow_1p08V_125C
set netlist $::env(VIEWS_NETLIST)
set sdc_file $::env(CHECK_SDC)

# Read the view's netlist at the slow corner
source [file join [file dirname [info script]] views_corner.tcl]
read_verilog $netlist
link_design $design

# Read the block constraints with nothing else set
read_sdc $sdc_file
foreach clock [all_clocks] {
  puts [format "views_sdc_read: %s defines %s at %.4f ns" $sdc_file [get_name $clock] [get_property $clock period]]
}
