# Mangerite scan shift mode

# Shift clocks
set shift_period 20.0
create_clock -name px_clk -period $shift_period [get_ports px_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks {px_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {px_clk hclk}]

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
# Hold scan_en high, as the tester keeps every chain shifting in this mode.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, as the tester drives the pixel reset directly past the synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set px_outside [at_mean_arrival px_clk]
set h_outside [at_mean_arrival hclk]
set port_delay [expr {0.50 * $shift_period}]

# Pixel side ports and chains 0 to 6
# The tester drives px_rst_n on the shift clock here, so it is timed as a plain input.
set px_inputs [get_ports {px_rst_n px_in_valid px_in_data[*] px_in_mark[*] ink_out_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set px_outputs [get_ports {px_in_ready ink_out_valid ink_out_data[*] ink_out_mark[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$px_outside -max $port_delay $px_inputs
set_input_delay {*}$px_outside -min 0.0 $px_inputs
set_output_delay {*}$px_outside -max $port_delay $px_outputs
set_output_delay {*}$px_outside -min 0.0 $px_outputs

# Fabric side ports and chain 7
set h_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set h_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_input_delay {*}$h_outside -max $port_delay $h_inputs
set_input_delay {*}$h_outside -min 0.0 $h_inputs
set_output_delay {*}$h_outside -max $port_delay $h_outputs
set_output_delay {*}$h_outside -min 0.0 $h_outputs

# Clock domain crossings
# No chain mixes the two clocks, which the tester drives from channels of its own.
# Functional paths between the domains stay in the netlist and are bounded by one shift period.
# Bound px_clk to hclk.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks px_clk] -to [get_clocks hclk]
# Leave hold out of px_clk to hclk, since no shift path crosses.
set_false_path -hold -from [get_clocks px_clk] -to [get_clocks hclk]
# Bound hclk to px_clk.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks px_clk]
# Leave hold out of hclk to px_clk, since no shift path crosses.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks px_clk]
