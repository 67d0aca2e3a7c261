First whole sign-off
====================

The 17-node design was taken through the clock tree, routing and the GDS
merge, and the whole sign-off ran once on the result (62 minutes at 8
cores).

Clock tree and routing
----------------------

The first trial route overflowed where the SRAM nets leave the macro
channels, because the placer had filled the channels with logic. Soft
blockages over the six channels and gaps took the trial route from 6,085
tracks over to 394. Global-route adjustments of 0.5 on Metal2, 0.4 on Metal3
and 0.15 above then left 71, against 361 with 0.65, 0.5 and 0.15, because the
vertical routes can use only the east strip, the west margin and the gap
between the split pairs, where Metal2 is the scarce layer. Ports got buffers
before the design repair after the first quick sign-off failed
``electrical:port_buffers`` on 98 ports.

======================= ======= ==================== =========== ======== ===============
Stage                   Time    Setup WNS / TNS (ns) Hold WNS    Cells    Std-cell area
======================= ======= ==================== =========== ======== ===============
placement               7 s     -0.010 / -0.010      \-          29,907   450,113 um2
clock tree and repair   21 s    +0.544 / 0           +0.101      30,637   462,093 um2
global route, repaired  7 s     +0.717 / 0           +0.102      30,790   463,416 um2
routed                  20 s    +0.623 / 0           +0.084      30,792   463,427 um2
======================= ======= ==================== =========== ======== ===============

These figures are the flow's own, with estimated or extracted wires. The
router left 52 markers, all on ink-out pins that touch the notch edge, which
the sign-off router check does not report. Each SRAM's ``A_CLK`` leads its
capture flops by 0.17 to 0.21 ns at the slow corner and 0.07 to 0.09 ns at
the fast one.

Sign-off
--------

Every layout, timing and deck check passed: placement, macros, grid, routing
(0 violations), antenna, power (9.31 mW), IR drop (0.034%), DRC (main rules),
LVS, corners, parasitics, slack (setup +0.285 ns, hold +0.089 ns), clocks
(port skew 0.109 ns, clock-pin slew 54 ps at the typical corner),
electrical, sdc, constrained, exceptions and goals (140.06 Mpixel/s, 17
cycles). These failed::

    FAIL  bench        run/test=ahb | BENCH FAIL ahb: 6 errors
    FAIL  bench        run/test=reset_h,seed=4 | no verdict after 10 minutes
    FAIL  gatesim      synth/test=reset_both,seed=5 | no verdict after 20 minutes
    FAIL  structure    unread_input | htrans[0]
    FAIL  crossings    unlisted/func | 88 crossings with no [[crossing]] entry
    ERROR record       runs/signoff.csv has no row for mangerite

The bench failures lay in the testbench of that hour: the AHB run reused an
operation list without clearing it, and the reset runs looped in zero time.
Coverage and mutants could not run because the AHB run failed. The crossings
were then listed by scheme and ``htrans[0]`` was allowed with its reason, and
both checks passed on the routed netlist. The testbench was corrected, and
every run then passed on the RTL and on both netlists (gatesim, 18 of 18).

The IR figure is fed at every TopMetal2 strap, which is optimistic for a
block whose straps the top level feeds from its own grid. DRC ran without
the extra rules, as the configuration states for a block of over 10,000
cells.
