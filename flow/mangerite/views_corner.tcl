# Mangerite libraries of one corner

# Read the libraries of the corner
# A session loads one corner only, so that no view takes the clock-to-output
# of another. The SRAM views of the fast corner are characterized at -55 C.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} { error "views: no libraries for corner $corner" }
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros { read_liberty $sram_lib_dir/${macro}_[dict get $sram_corners $corner].lib }
