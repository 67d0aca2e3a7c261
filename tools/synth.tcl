# Mangerite synthesis

# Take the settings and the RTL files from the command line
set rtl_files {}
foreach word $argv {
    if {[regexp {^([A-Z_]+)=(.*)$} $word -> key value]} {
        set setting($key) $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {OUT CURVE_NODES THREADS GRADE KIT_REF SDC_DIR} {
    if {![info exists setting($key)]} {
        error "synth.tcl needs $key=VALUE on its command line"
    }
}
if {![llength $rtl_files]} {
    error "synth.tcl needs the RTL files on its command line"
}
set out $setting(OUT)
file mkdir $out
puts "synth: grade $setting(GRADE), CURVE_NODES=$setting(CURVE_NODES), $setting(THREADS) threads, writing $out"

# Pin the thread count
set_thread_count $setting(THREADS)

# Read the slow corner libraries
# The standard cells come first, since the first library sets the units.
set kit $setting(KIT_REF)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that mapping must not pick
# The RTL instantiates every clock gate it needs, so both gate cells are barred to keep mapping from inferring more.
# Scan flops are swapped in after the floorplan and delay cells are left to hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_dont_use -quiet {sg13g2_IOPad*}

# Read the RTL
read_rtl -top mangerite -parameter CURVE_NODES=$setting(CURVE_NODES) $rtl_files

# Keep every register under its RTL name and polarity
# Registers that are constant or equal from reset are kept too, so that register-by-register checks against the RTL pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the functional constraints at the speed grade's period
# The grade's period and setup uncertainty come from the grades file, which the constraints read too.
set GRADE $setting(GRADE)
set ::env(GRADE) $setting(GRADE)
source constraints/mangerite_grades.tcl
read_sdc -read_dir $setting(SDC_DIR) constraints/mangerite_func.sdc

# Add synthesis margin on px_clk
# Map against 0.40 ns of setup uncertainty and a late derate of 1.10, to leave about 0.18 ns for the scan
# mux that replaces each flop after the floorplan and 5% for what placement and repair lose. The layout
# reads the functional constraints as written.
set_clock_uncertainty -setup 0.40 [get_clocks px_clk]
set_timing_derate -late 1.10 -cell_delay

# Map
synthesize -effort high -stages $out/stages

# Restore the functional constraints for the reports
set_clock_uncertainty -setup $px_setup_uncertainty [get_clocks px_clk]
set_timing_derate -late 1.05 -cell_delay

# Write the netlist and the hints for equivalence
write_netlist $out/mangerite.v
write_hints $out/hints
write_register_record $out/registers.tsv

# Report
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_checks -to [get_clocks px_clk] -path_count 5 -format end > $out/timing_px_clk.rpt
report_checks -to [get_clocks hclk] -path_count 5 -format end > $out/timing_hclk.rpt
report_check_types > $out/electrical.rpt
report_self_check > $out/self_check.rpt
puts "synth: worst setup slack [worst_slack] ns at ideal clocks, before repair"
