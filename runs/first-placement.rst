First placement
===============

The 33-node netlist was placed on the L outline derived from its own
synthesis (2,249 x 1,406 um), with the scan flops swapped in after the
floorplan and the chains stitched after global placement.

The first runs met neither target: without setup repair after repair_design
the worst px_clk slack was -0.29 to -0.44 ns. Adding repair_timing -setup
after the design repair closed it. Timing-driven global placement, tried in
its place, gave less slack (+0.30 ns), 240 more cells and 5% more wire than
wire-length placement followed by repair, so the flow keeps wire-length
placement.

============================== ==========
Figure                         Value
============================== ==========
px_clk WNS / TNS               +0.576 / 0 ns
hclk WNS                       +2.369 ns
revision B pixel inputs        +1.027 ns
revision B pixel outputs       +2.329 ns
SRAM read paths                about +1.05 ns
cells                          32,148 (1,466 ties, 2,446 buffers)
============================== ==========

The worst px_clk paths ran from the split unit's parity registers into the
hue blend (E10 to E11) and from the limit delay into the ink scale (E14 to
E15). A trial global route, outside the flow, overflowed by 2,480 at a flat
0.2 layer adjustment. The overflow gathered in the 10 um west margin beside
the 3D banks and at the east mouths of channels A and B, where 256 capture
outputs of each pair leave for the east strip. That is the first thing that
routing must address.
