Power over the streaming window
===============================

While pixels stream at full rate, each pixel reads all eight SRAM macros. The
power and IR drop of the revision A sign-off were averaged over the whole
workload run of the testbench, of which streaming took 2,000 of 47,380
px_clk cycles (4.2%). The rest of the run is reset and the table load over
AHB. Those figures therefore say little about the block at full rate.

The workload run now streams the 2,000 model cases of ``tests/cases`` five
times over, 10,000 pixels at one per cycle, and prints its steady window as
FIGURE lines. The window opens 32 cycles after the first ink transfer, when
the pipeline is full, and closes at the last pixel taken, before it drains::

    [395421 ns] workload: 10000 pixels in 10000 cycles
    [395421 ns] workload: steady window of 9950 cycles
    FIGURE stream_start_ns 324138.150
    FIGURE stream_end_ns 395181.150

Every output is still compared with the model's inks, and the run fails if
the window is empty. The nine bench runs together took 10.8 s of simulation
in Verilator, against 9.3 s before.

Window run
----------

The window figures come from a run on the routed revision A layout of
commit f923984, taken before the window became part of the sign-off
configuration. The configuration that it used was a copy outside the
repository, with these lines for the power check::

    [power]
    mode = "func"
    from_ns = "stream_start_ns"
    to_ns = "stream_end_ns"

Those lines now stand in ``signoff/mangerite-common.toml``, which both
grades' configurations include, so every whole run reports the power over
the window. To repeat the power and IR checks alone on a grade's revision A
layout, run::

    make power-window            # grade 140, into build/signoff/power-window
    make power-window GRADE=160  # grade 160, into build/signoff/power-window-160

The run is no sign-off, since it leaves the other checks out. At commit
f923984 its power check reported::

    PASS  power        4 of 4 items passed, 132 s
            note: activity is counted from 324138 to 395181 ns of the run's 395421
    PASS  ir           2 of 2 items passed, 192 s
    figures: power_mw=97.199

On the release 1.2 layouts of commit 392bb78, ``make power-window`` gave
89.200 mW for grade 140 and 102.411 mW for grade 160, the same figures as
the whole runs ``mangerite-reva`` and ``mangerite-160-reva``. Grade 160's
bench runs at 6.25 ns, so its window spans the same 9,950 cycles in 62,188 ns.

The whole-run column below is the sign-off run of commit f923984
(`signoff-pass <signoff-pass.rst>`_). Both are at the typical corner
(1.20 V, 25 C) in the functional mode.

=========================== ===================== =====================
Figure                      Whole run (sign-off)  Streaming window
=========================== ===================== =====================
time averaged (ns)          338,301               71,043
power (mW)                  9.31                  97.20
internal (mW)               7.46                  77.52
switching (mW)              1.84                  19.67
leakage (mW)                0.007                 0.007
clock (mW)                  2.09                  7.82
sequential (mW)             2.65                  24.61
combinational (mW)          0.98                  15.62
macros (mW)                 3.58                  49.15
IR drop, worst rail         0.034% (0.411 mV)     0.094% (1.127 mV)
=========================== ===================== =====================

The drop on each rail is static, with ideal supplies at the 43 block pin
shapes of each net on TopMetal2:

====== ============================ ======================================
Rail   Whole run, worst (average)   Streaming window, worst (average)
====== ============================ ======================================
VDD    0.381 mV (0.038 mV) at       1.12 mV (0.353 mV) at
       ``clkbuf_leaf_3_px_clk``     ``clkbuf_0__00457_`` (407.0, 1224.3)
VSS    0.411 mV (0.037 mV) at       1.13 mV (0.352 mV) at
       ``clkbuf_leaf_1_px_clk``     ``clkbuf_leaf_1_px_clk`` (811.0, 888.7)
====== ============================ ======================================

The window total is ten times the whole-run average, and the worst drop
rises 2.7 times, to 0.094% against the 3% limit.

Macro power against the read energy
-----------------------------------

The typical Liberty of each macro gives the energy of an A_CLK rising edge
for each state of A_MEN, A_WEN and A_REN. A read (``A_MEN & !A_WEN & A_REN``)
takes 49.634 pJ in the 256x64 macro and 37.820 pJ in the 256x48 one. At one
read per px_clk cycle (140.06 MHz) that gives:

=============================== ========= =========== ====================
Macro                           Instances Read energy Power per instance
                                          (pJ)        (Liberty x rate /
                                                      window run)
=============================== ========= =========== ====================
RM_IHPSG13_1P_256x64_c2_bm_bist 4         49.634      6.952 / 6.973 mW
RM_IHPSG13_1P_256x48_c2_bm_bist 4         37.820      5.297 / 5.316 mW
all eight                       8                     49.00 / 49.15 mW
=============================== ========= =========== ====================

The window run's internal power of each macro is within 0.1% of the Liberty
read energy times the rate. The rest of its total is the switching of its
read-data nets (under 19 uW) and under 0.2 uW of leakage. The kit's datasheets (the ``doc``
folder of the SRAM library) print no read energy. Their "Total Typical
Power" at the typical corner, 72.56 pJ (256x64) and 55.14 pJ (256x48), is
the Liberty's state with A_MEN, A_WEN and A_REN all high, so the 49.6 pJ and
37.8 pJ read figures come from the Liberty alone.

Cause of the low whole-run figure
---------------------------------

The power tool weights each A_CLK state of the Liberty by the probability of
its ``when`` condition, formed from the duties of A_MEN, A_WEN and A_REN in
the activity file as if they were independent. Over the whole run A_MEN was
high for only 5.1% (256x64) and 4.9% (256x48) of the time, so the read state
got a probability of 0.047 and 0.046, that is 0.33 and 0.24 mW of read power
for each macro in place of 6.95 and 5.30 mW. Outside a table load the RTL
holds A_REN high and A_WEN low, and while pixels stream it holds A_MEN high
on every cycle, so in the window the activity file gives the three pins
duties of 1, 0 and 1 with no toggle, and the read state counts in full.

Summed in this way over the Liberty states and each run's activity file, a
scratch calculation gives the internal power of each macro as the power
report lists it, to four digits (0.5226 and 0.3715 mW over the whole run,
6.955 and 5.300 mW in the window). The read power therefore shows in full
once the window is set, and no change to the power check is needed.

Not checked
-----------

* Glitch power, because the activity comes from a run without cell delays.
* The IR drop with the top level's own feed points.
* Only the workload's own seed and clock phase, and only table set A.
* During a table load the RTL drives A_REN as the inverse of A_WEN, but the
  independence assumption gives the state with both high a probability of
  0.0017 over the whole run. That is 0.017 mW for each 256x64 macro there,
  and nothing in the window.
* The report of the window run lists a SHA-256 for
  ``build/mangerite/final/mangerite.def`` (``356d21f5...``) that differs from
  the sign-off run's, because that file was rewritten by another build while
  the run went on, after the run had read it. The DEF that the run wrote
  from its input has the same SHA-256 (``6588604c...``) as the one the
  sign-off run wrote, so the figures above are of the signed-off layout. The
  new sign-off will take these figures again.
