# Functional mode constraints

if {![info exists pixel_share]} {
    error "set pixel_share before sourcing the functional constraints"
}

# Pixel clock at the speed grade's period
source [file join [file dirname [info script]] mangerite_grades.tcl]
create_clock -name px_clk -period $px_period [get_ports px_clk]
set_clock_uncertainty -setup $px_setup_uncertainty [get_clocks px_clk]
set_clock_uncertainty -hold 0.05 [get_clocks px_clk]

# Fabric clock
set h_period 10.0
create_clock -name hclk -period $h_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
# Clock pins are held to the third slew point of the cell tables. Data pins
# are held to 1.0 ns, inside the 0.64 to 1.26 ns step of the cell tables,
# where linear interpolation of delay and transition errs by at most 15 ps at
# every corner. SRAM inputs keep their Liberty limits (0.5952, 0.476 and
# 0.38 ns at the slow, typical and fast corners), which are tighter.
set_max_transition 0.17 -clock_path [all_clocks]
set_max_transition 1.0 [current_design]

# Test controls
# Hold scan shift off, as functional operation keeps scan_en low.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizer bypass off, as functional operation keeps scan_mode low.
set_case_analysis 0 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set px_outside [at_mean_arrival px_clk]
set h_outside [at_mean_arrival hclk]

# Pixel stream
set pixel_inputs [get_ports {px_in_valid px_in_data[*] px_in_mark[*] ink_out_ready}]
set pixel_outputs [get_ports {px_in_ready ink_out_valid ink_out_data[*] ink_out_mark[*]}]
set pixel_delay [expr {$pixel_share * $px_period}]
set_input_delay {*}$px_outside -max $pixel_delay $pixel_inputs
set_input_delay {*}$px_outside -min 0.0 $pixel_inputs
set_output_delay {*}$px_outside -max $pixel_delay $pixel_outputs
set_output_delay {*}$px_outside -min 0.0 $pixel_outputs

# AHB-Lite slave
# The bus releases hresetn on hclk, so it takes the bus budget and its recovery and removal are timed.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set ahb_delay [expr {0.50 * $h_period}]
set_input_delay {*}$h_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$h_outside -min 0.0 $ahb_inputs
set_output_delay {*}$h_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$h_outside -min 0.0 $ahb_outputs

# Scan chain ports
# Chains 0 to 6 run on px_clk and chain 7 on hclk, so each end takes the budget of its own clock.
set px_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set px_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set px_scan_delay [expr {0.40 * $px_period}]
set_input_delay {*}$px_outside -max $px_scan_delay $px_scan_inputs
set_input_delay {*}$px_outside -min 0.0 $px_scan_inputs
set_output_delay {*}$px_outside -max $px_scan_delay $px_scan_outputs
set_output_delay {*}$px_outside -min 0.0 $px_scan_outputs

set h_scan_delay [expr {0.40 * $h_period}]
set_input_delay {*}$h_outside -max $h_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$h_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$h_outside -max $h_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$h_outside -min 0.0 [get_ports {scan_out[7]}]

# Pixel reset
set reset_delay [expr {0.40 * $px_period}]
set_input_delay {*}$px_outside -max $reset_delay [get_ports px_rst_n]
set_input_delay {*}$px_outside -min 0.0 [get_ports px_rst_n]
# Bound px_rst_n to one pixel period in place of the cycle check, since it is asserted asynchronously and released through the reset synchronizer.
set_max_delay $px_period -ignore_clock_latency -from [get_ports px_rst_n]
# Leave hold out of px_rst_n, since its release is synchronized on px_clk.
set_false_path -hold -from [get_ports px_rst_n]

# Clock domain crossings
# Every crossing ends in a two-flop synchronizer or in held words that a synchronized handshake qualifies.
# The bound, from the speed grade, stays below the shorter period, so the bits of a held word settle within one cycle of either clock.
# Bound px_clk to hclk (status, acknowledge, read data).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks px_clk] -to [get_clocks hclk]
# Leave hold out of px_clk to hclk, since the receiving synchronizer absorbs it.
set_false_path -hold -from [get_clocks px_clk] -to [get_clocks hclk]
# Bound hclk to px_clk (request, held address, write data and mask).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks px_clk]
# Leave hold out of hclk to px_clk, since the receiving synchronizer absorbs it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks px_clk]
