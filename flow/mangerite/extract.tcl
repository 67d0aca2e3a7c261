# Mangerite final extraction

set design mangerite
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Read the final layout
if {![file exists $def_file]} { error "extract: no file $def_file" }
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

# Extract the wires at nominal RC
# These are the extractor and rules of the clock check, which writes the
# final parasitics of revision A and of each eco1 layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: $def_file to $spef_file"
