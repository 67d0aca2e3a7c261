Closure of revision A
=====================

Revision A was closed again for production on the frozen RTL and outline,
and the whole sign-off passed on the layout that commit dc65656 rebuilds (its flow is unchanged since ff6f7e2)
(``signoff run signoff/mangerite.toml --record``, output in
``build/signoff/mangerite-reva``)::

    PASS  electrical   19 of 19 items passed, 171 s
    PASS  power        4 of 4 items passed, 464 s
            note: activity is counted from 324138 to 395181 ns of the run's 395421
    PASS  ir           2 of 2 items passed, 505 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mangerite-reva: 30 passed; not applicable: frozen, levels, faults, record

The own checks (floorplan, clock, TopMetal2 spacing, port timing, scan flush,
four-state reset check) passed on the same layout, and so did the placement
check with the spare groups' reach.

Changes
-------

Power is now judged over the steady streaming window of the workload run
(runs/power-window.rst), where every SRAM is read on each cycle. The macros
draw 49.2 mW there, which matches the library's read energy times 140 Mpixel/s.

Every mode's constraints set a clock-path limit of 0.17 ns and a data limit of
0.59 ns, derived in the plan's section on transition limits. The old layout
had data slews up to 1.77 ns at the slow corner on the scan enable tree and a
few long nets. Closing the layout to the limits took these changes, each found
from the failing pins of a sign-off run:

- Placement repairs against the data limit, which added about 1,900 buffers
  and 2,000 cells in all.
- The repairs at global route free ``scan_en`` for the slew repair as well as
  for hold, and keep 30% of the limit in hand, because the sign-off extraction
  read up to a third more slew than the global routes on a few nets.
- The capture flops stay fixed beside their SRAM pins after placement. A setup
  repair in the tree stage had moved one 470 um away, which broke the SRAM
  output's 64 fF capacitance limit.
- The clock tree leaves out ``sg13g2_buf_1``, which the builder used for
  balancing and which left a leaf input at 0.25 ns after routing, and long clock
  wires are buffered after the tree.
- A stage after detailed routing lists, in the open timer, the drivers of the
  nets whose extracted slew lies within 15% of a limit, sizes them up and routes
  their nets again. The layout tool's own delay calculation read up to a third
  less slew than sign-off on long nets, so the list is not taken from it. On
  this layout one round sized up 13 drivers and routed 26 nets again, and the
  second check listed one driver (a delay cell with no stronger variant) at
  0.52 ns, inside the limit.

Spare cells were added in 42 groups of eight (plan, section Spare cells), and
the GDS boundary now follows the L outline instead of its bounding box.

Results
-------

"Before" is the sign-off run of commit f923984, "after" the run above. Slews
are from the clock check (``make check-clock``), which reads every clock-tree
pin and the least slew slack of all pins in the open timer at nominal RC; for
"before" it was run on the old DEF with the new limits.

============================================ ======================= =======================
Figure                                       Before                  After
============================================ ======================= =======================
power, total (mW)                            9.31 (whole run)        99.23 (streaming window)
internal / switching (mW)                    7.46 / 1.84             77.92 / 21.30
leakage (mW)                                 0.007                   0.008
clock (mW)                                   2.09                    7.44
macros (mW)                                  3.58                    49.15
IR drop, VDD                                 0.381 mV                1.07 mV (0.09%)
IR drop, VSS                                 0.411 mV (0.034%)       2.58 mV (0.215%)
clock-tree slew, slow / typ / fast (ns)      0.163 / 0.119 / 0.101   0.144 / 0.113 / 0.096
register clock-pin slew, typical (ps)        54.2                    88.8
worst data slew, slow / typ / fast (ns)      1.765 / 1.145 / 0.737   0.519 / 0.448 / 0.420
placed cells                                 30,792                  33,626
of which spare gates and flops / ties        none                    336 / 126
cells at synthesis                           26,296                  26,376
standard-cell area (um2)                     463,427                 491,345
setup slack, slow (ns)                       +0.285                  +0.681
hold slack, fast (ns)                        +0.089                  +0.046
clock insertion / skew, px_clk slow (ns)     1.697 / 0.183           1.774 / 0.255
die area (um2), goal at most 3,020,000       3,014,142               3,014,142
============================================ ======================= =======================

The limits are 0.17 ns on clock paths and 0.59 ns on data pins at every
corner, and 150 ps on register clock pins at the typical corner for sign-off.
The worst data row is the pin with the least slack against its limit (after:
``load_slew1742/A`` at the slow corner, 0.071 ns to spare).

Synthesis reads the constraints, so the new limits changed its netlist by 80
cells. Hold slack fell to +0.046 ns. The worst hold paths are the loader's
writes into the SRAM data inputs at the fast corner (runs/worst-paths-reva.rst),
against the macro's hold time of about 0.36 ns. A hold margin of about 0.1 ns
on those inputs, or a delay cell on each, is the next thing to try there. The
worst setup paths are in the split blend (+0.68 to +0.82 ns), all starting at
one bit whose fanout goes through a weak ``xor2_1`` and three buffers.

Not checked
-----------

- The kit's extra DRC rules were not part of this run, as the configuration
  states for a block over 10,000 cells; they run once on the released GDS with
  ``-D decks=extra``.
- IR drop is fed at every TopMetal2 strap, as sign-off does, so it leaves out
  the top level's own feed.
- Glitch power is not counted, since the activity comes from a run without
  cell delays.
