# Mangerite functional mode, revision A

# Pixel stream budget as a share of the px_clk period
set pixel_share 0.40

source [file join [file dirname [info script]] mangerite_func_body.tcl]
