Revision A sign-off
===================

The whole sign-off ran on the routed revision A layout of commit f923984
(``signoff run signoff/mangerite.toml -j 6 --record``, 13 minutes of checks
in parallel) after the crossings, the unread ``htrans[0]`` and the testbench
were mended. The layout was rebuilt during the run at 4 threads where it had
been built at 8, and gave a DEF with the same SHA-256 as the run's input, so
the flow repeats at either thread count.

::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.28483 hold_slack_ns=0.089399 power_mw=9.3071
             throughput_mpixel_s=140.06 bench_latency_cycles=17
    SIGNOFF PASS mangerite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its main figures to ``runs/signoff.csv``, which the record
check compares with later runs. The project's own checks then passed on the
same layout (``make own-checks``):

=============== ============================================================
Check           Result
=============== ============================================================
floorplan       9 passed, utilization 54.4% at placement
clock           72 passed: px_clk insertion 1.72 ns, skew 0.19 ns (slow);
                every SRAM clock 0.17 to 0.21 ns ahead of its capture flops
TopMetal2       1 passed, no TopMetal2 line wider than 5 um
port timing     worst slack +2.061 ns at revision A, +1.347 ns at revision B
                (ink_out_ready), hold +0.129 ns
scan flush      8 passed, chains of 423, 423, 423, 423, 422, 422, 422, 97
four-state      5 passed, every control output known after reset
=============== ============================================================

Excerpt of ``build/mangerite/reports/port_timing.rpt``::

    port               dir  budget_A  slack_A budget_B  slack_B   hold_A   hold_B
    px_in_valid        in      2.856    2.095    3.570    1.381    0.302    0.302
    px_in_data[35]     in      2.856    3.328    3.570    2.614    0.189    0.189

A clean checkout of commit c94d7e4 was then rebuilt with
``make signoff THREADS=6``: synthesis, the layout flow, the GDS merge, the
whole sign-off and the own checks. It gave a DEF and a GDS with the same
SHA-256 as above, ``SIGNOFF PASS`` (29 passed, with the record check passing
18 of 18 against ``runs/signoff.csv``) and every own check passing.

Not checked: DRC with the kit's extra rules, and the IR drop with the top
level's own feed points.
