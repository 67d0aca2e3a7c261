# Mangerite functional mode, revision B budgets

# Pixel stream budget as a share of the px_clk period
set pixel_share 0.50

source [file join [file dirname [info script]] mangerite_func_body.tcl]
