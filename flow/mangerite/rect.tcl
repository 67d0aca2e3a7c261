# Rectangular derivative settings

# Outline
# A plain 1.6:1 rectangle in the second host's slot of 1,720 x 1,075 um, on
# the site and row grid: 3,579 sites of 0.48 um by 284 rows of 3.78 um, and a
# core of 3,537 sites by 278 rows inside the L's margins. The core then holds
# the cells and macros of the first synthesis at about 60%, the derivative's
# own utilization.
set die_width 1717.92
set die_height 1073.52
set notch_width 0.0
set notch_height 0.0
set utilisation_target 60.0

# Macro columns
# The 3D column stands against the west and north core edges and the split
# column against the east and south edges, each as two facing pairs. The
# neck between them is the only north-south path for signals, because over a
# macro only Metal5 carries them, east-west.
set split_pair_gap 60.0

# Output registers at the ink-out pins
# The box stands against the east core edge, across the ink-out pin range,
# and ends below at the split column's halo.
set output_registers {^u_flow[./](ink_out|second)_}
set output_box_width 120.0
set output_box_margin 40.0

# Spare cells
# The macros take nearly half of the core, so a finer grid than the L's is
# needed for 42 groups or more within 150 um of every point.
set spare_pitch 140.0
set spare_reach 140.0

# Channels
# At the L's 80 um, global routing left 71 tracks over on the gcell edges at
# channel A's mouth into the neck, at the gap between the 3D pairs and in
# the west margin beside 3D bank 0, where the channel's nets turned. At 100 um
# it left 13, and the neck still spans 297 um by 449 um.
set macro_channel 100.0

# Clock tree
# The trunk reaches both macro columns across the neck. As built, the tree
# kept about 0.12 ns of skew, but the clock stage's repair of long wires and
# slow edges afterwards buffered or sized some branches only, and left 0.27
# to 0.55 ns, depending on small changes of placement. Built with buffers at
# most 300 um apart and to the mend step's own slew aim, the tree needs no
# wire repair and one round of sizing, and keeps about 0.2 ns. Insertion
# rises to about 2.3 ns, within the 2.7 ns limit.
set clock_buffer_distance 300.0
set clock_build_slew [expr {$clock_slew_share * $clock_slew_limit}]
