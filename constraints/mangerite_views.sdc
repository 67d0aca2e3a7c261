# Mangerite view constraints

if {![info exists ::views_block_sdc]} {
    error "set ::views_block_sdc to the constraints of the model's mode before reading this file"
}

# Read the mode's constraints without the boundary drive
# The timing model counts an input's driving cell into every arc from that
# input, and the top adds its own driver again. The set_driving_cell lines are
# therefore passed over while the mode's file is read (the revision's
# functional file or the shift file), and the command is put back afterwards.
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} { incr ::views_skipped_drivers }
set ::views_skipped_drivers 0
try {
    source $::views_block_sdc
} finally {
    rename set_driving_cell {}
    rename ::views_set_driving_cell set_driving_cell
}
puts "views: $::views_skipped_drivers set_driving_cell lines of $::views_block_sdc passed over"
