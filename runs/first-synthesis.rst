First synthesis
===============

The whole RTL was synthesized at 33 curve nodes against the functional
constraints, with the slow-corner Liberty and the technology LEF for wire
estimates. Synthesis maps with 0.40 ns of setup uncertainty and a 1.10 late
derate on px_clk, which leaves room for the scan mux and for layout, and the
reports put the specification's figures back.

================================ ==========
Figure                           Value
================================ ==========
all cells                        28,245
logic cells, no buffers or ties  27,465
flops                            3,676
clock gates                      126
standard-cell area               421,437 um2
macro area                       656,122 um2
run time                         45 s at 4 threads
================================ ==========

The worst paths with ideal clocks and before any repair all lay in the split
unit's row blend (E12 to E13, -0.389 ns) and in the curve product (E1 to E2,
-0.338 ns). The SRAM read paths into the capture flops had +1.20 ns and the
SRAM address paths +2.97 ns, close to the plan's budgets. One net, the loader's
bit mask, fans out to 260 macro pins and was left to placement.

The netlist was proved equivalent to the RTL (exit 0, 15 s). The
same check was seen to fail on a copy with one gate changed, where it named
the gate and ended without an answer after 8 minutes, which the flow treats
as a failure.

Synthesis also removed 60 flops whose bits no rounding read. The RTL was then
narrowed so that those registers no longer exist.
