Design review
=============

The plan was read against the requirements before any design work, by
readers who had no part in it, who worked concrete cases through it and
reported only faults that they could show. A second reading added the cases
S1 to S3. Each fault below changed the plan as its fix says, and no
requirement was eased. The last column names the test or run that covers the
case. A bench run is named after its plusargs in ``design.json`` (for
example ``test=stalls,seed=1``), and the testbench section of the README
gives its present status. The model cases of ``tests/cases`` are streamed
through table set A, which has identity curves.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The stall followed ``ink_out_ready`` alone. With an empty pipeline after
       reset, a halftoner that waits for valid before it raises ready froze
       intake for ever.
     - The registered stall is set only while the output head holds inks
       that were not taken, so an empty output never stalls.
     - bench runs ``test=stalls,seed=1`` and ``test=stalls,seed=2`` (a sink
       that raises ready only after valid from reset, then random stalls and
       bubbles mid-page)
   * - R2
     - high
     - Software cleared REQ and issued a table write in the next transfer.
       The fabric side still saw the old grant for a few cycles while the
       pixel side had reopened intake, so the write either hung the bus or
       changed a table mid-page.
     - An access is decided in its first data-phase cycle and needs REQ and
       the synchronized grant. The grant drops only with the handshake idle,
       and an ungranted access reaching the pixel side gets an error
       acknowledge.
     - bench run ``test=ahb`` (REQ cleared with a table write or read in the
       next transfer and behind an access in flight, REQ toggled quickly and
       dropped for one cycle while pixels flow)
   * - R3
     - high
     - A synchronizer on ``hresetn`` held the slave in reset two cycles after
       the release, so a write in the first cycle was dropped but answered
       OKAY.
     - ``hresetn`` is used directly, since the system releases it on
       ``hclk``, and its recovery and removal are timed.
     - bench run ``test=ahb`` (CTRL written in the first cycle after
       ``hresetn`` rises, then read back); bench runs
       ``test=reset_h,seed=4,verilator+rand+reset+2`` and
       ``test=reset_both,seed=5,verilator+rand+reset+2`` (INFO read and REQ
       written in the first cycle after every fabric reset); recovery and
       removal in the timing runs
   * - R4
     - high
     - A reset during a table write cleared the held address and data inside
       the capture window, or moved the load-mux select and ``A_WEN``
       between clock edges, and another word was overwritten.
     - Held address, data and mask registers have no reset and are copied
       when the request arrives. The flops that drive the macro enables, the
       load-mux selects and the curve write enables take a synchronous reset.
     - bench runs ``test=reset_px,seed=3,verilator+rand+reset+2``,
       ``test=reset_h,seed=4,verilator+rand+reset+2`` and
       ``test=reset_both,seed=5,verilator+rand+reset+2`` (30 resets at random
       offsets across every cycle of a table write, then every word read
       back)
   * - R5
     - medium
     - Ink 100.5 at limit 1023 was scaled by 1023/1024 to 100.40 and rounded
       to 100, where the unscaled ink rounds to 101.
     - The limit scales by (limit + 1)/1024, so 1023 is unity and 0 gives 0.
     - model self-test; bench run ``test=workload`` (streams every case
       pixel and compares its inks with the model, among them pixels 154 to
       193 of ``tests/cases/pixels.hex``, counted from 0, at limit 1023 with
       an ink at exactly half a code, and pixels 194 to 217 at limit 0)
   * - R6
     - medium
     - The all-ones input never reached the last node of the grids, so paper
       white took ink from a light-ink node.
     - The grids index with x + x[MSB] and the last cell takes a fraction of
       1.0. Curve nodes are 13 bits and the curve output is clamped to 4095.
     - model self-test; bench run ``test=workload`` (streams the all-ones
       pixel, pixels 1 and 9 of ``tests/cases/pixels.hex``, and the
       all-zeros pixel, pixels 0 and 2, through identity curves, and expects
       no ink from the zero-ink white node)
   * - R7
     - medium
     - The request arrived in the cycle of a first-in-line pixel. The stop
       used the line state before that transfer, so one pixel used the old
       tables and the rest of the line the new ones.
     - The stop uses the line state including the current transfer.
     - bench run ``test=reload`` (lines started at 12 offsets after REQ is
       written, so that some start before the request is seen and some after)
   * - R8
     - medium
     - The cell estimate left out tie cells and half the clock buffers and
       used too small a hold time for data and mask, which would have moved
       the node count to 65.
     - The placed count was re-estimated at 30,000 to 32,000 at 33 nodes.
       The first synthesis and placement decide the node count and outline.
     - first synthesis and placement, recorded in runs/
   * - R9
     - low
     - The SRAM read path's slack ignored derate on separate clock branches:
       an ``A_CLK`` 0.4 ns after its capture flops leaves about 0.2 ns.
     - Each macro's ``A_CLK`` arrives no later than its capture flops and at
       most 0.3 ns ahead, checked by the clock script at every corner.
     - clock check after the tree (``make check-clock``), recorded in
       ``runs/signoff-pass.rst``
   * - R10
     - low
     - Capture registers enabled only by a moving pixel returned the previous
       pixel's word on a loader read-back.
     - The capture registers are also enabled by a loader read.
     - bench run ``test=tables`` (every node and both halves of every word
       read back, and a sample of 256 read back after pixels have used the
       tables)
   * - S1
     - high
     - The asynchronous assertion of the pixel reset reached the D inputs of
       the synchronously reset write controls inside their setup window. The
       load-mux select could load 0 while ``A_MEN`` and ``A_WEN`` loaded 1,
       and the macro wrote the loader's data at a pixel address.
     - The write controls, the grant and the access engine take a reset that
       is synchronized on both edges, with no asynchronous clear, and the
       synchronizers have no reset, so nothing that feeds those flops changes
       with the asynchronous assertion except toward idle. Static timing then
       covers every path into them.
     - timing runs (all paths into the write controls are synchronous);
       bench runs ``test=reset_px,seed=3,verilator+rand+reset+2`` and
       ``test=reset_both,seed=5,verilator+rand+reset+2`` (pixel resets inside
       table writes)
   * - S2
     - high
     - A pixel reset during a table load cleared the request synchronizer, so
       ``px_in_ready`` rose before the request reappeared and a whole line
       passed through half-loaded tables.
     - The request synchronizer has no reset, and ``px_in_ready`` stays low
       for at least 4 cycles after the reset is released, so a set REQ stops
       intake before any pixel is taken.
     - bench runs ``test=reset_px,seed=3,verilator+rand+reset+2`` and
       ``test=reset_both,seed=5,verilator+rand+reset+2`` (pixel resets with
       REQ set, and the testbench fails any pixel taken before the grant
       returns)
   * - S3
     - medium
     - The curves' rule for the all-ones input contradicted the rule that an
       identity curve is exact.
     - Curves index with x itself, so input 4095 lies one code below the last
       node. The all-ones rule holds for the 3D and split grids only.
     - model self-test (an inverting curve maps 4095 to 1)

Revision B and hand-off
-----------------------

When revision A had passed sign-off, the plan's sections on the revision B
design-in and on closure and hand-off were read again, with cases worked
through the plan and the landed project. The cases B1 to B5 come from the
design review of the architecture plan, section Revision B and hand-off plan.
Each changed the plan as its fix says, and no requirement was eased. A case
counts as covered only once the record named for it in runs/ shows the run
passing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The sign-off power of 9.31 mW (``runs/signoff-pass.rst``) is an
       average over the whole workload run, which is mostly the table load.
       While pixels stream, every pixel reads all eight macros, and at the
       read energy of the macros' timing views (about 50 pJ for a 256x64
       macro and 38 pJ for a 256x48 one; the datasheets print no read
       energy) the macros alone draw about 49 mW at 140 MHz.
       The power and IR drop figures were therefore taken at about a tenth
       of the streaming current.
     - The workload run prints the start and end of its streaming window as
       FIGURE lines, and the power check of sign-off takes its ``from_ns`` and
       ``to_ns`` from them.
     - power and IR checks of the revision A sign-off run with the streaming
       window, with the macro power compared against the read energy times
       the pixel rate (``runs/power-window.rst``, ``runs/closure-reva.rst``)
   * - B2
     - medium
     - The ECO may take its buffers from spare cells, but the signed-off
       revision A layout has none, and its database is the frozen start of
       the ECO.
     - Spare cells are placed in revision A during its closure, and
       revision A passes sign-off again before the ECO takes its start
       database.
     - revision A sign-off with spare cells (``runs/closure-reva.rst``); the
       ``[frozen]`` start of revision B in ``signoff/mangerite-revb.toml``
   * - B3
     - medium
     - The bands kept free at the inner corner are hard placement blockages,
       and the floorplan check fails any cell inside them, so a buffer that
       the ECO puts there is either moved out or fails the check. The plan
       also let pins run 250 um east of the corner along a north band only
       200 um long.
     - Pins stay within the 200 um band. The ECO lifts a band only for the
       buffers that it places there, and the revision B floorplan check
       admits only those cells, by name.
     - revision B floorplan check (``make check-floorplan-revb``); ECO
       record ``runs/revb-eco.rst``
   * - B4
     - medium
     - The router reports a 2 nm short at every ink-out pin where it touches
       the notch edge. Revision B's pins on the north-facing inner edge are
       drawn the same way, so neither revision can meet a rule of no marker
       at all.
     - The markers are explained once from the DRC and sign-off routing
       results at their places, and counted exactly by place and kind for
       both revisions. A real fault among them is fixed.
     - marker count by place and kind in the route stage
       (``flow/mangerite/markers.tcl``); record ``runs/router-markers.rst``
   * - B5
     - medium
     - A separate configuration for revision B would include no locked
       limits under its name, so the lock check would not hold it to the
       block's limits. A port entry ``px_*`` at 50% would also take in
       ``px_rst_n``, which the constraints bound at 40%.
     - Revision B is the ``revb`` variant of the block's one configuration,
       with its own parts included ahead of the locked limits, and its 50%
       entries name ``px_in_*`` and ``ink_out_*``. The revision B run must
       fail on a fault that applies the 40% constraints.
     - lock check run with ``-D variant=revb``; the ``[[fault]]`` entries
       with the 40% constraints in ``signoff/mangerite-revb.toml``. The
       50% entries bind because the specification's port limits end in an
       entry for every port that names no mode, which a later, tighter entry
       may replace. The sign-off constraint check fails the 40% constraints
       on ``input_delay/func`` and ``output_delay/func``, and the port timing
       table of revision B (``make port-timing-revb``) catches the same
       fault (``runs/revb-eco.rst``)

Release 1.1
-----------

The case P1 comes from the design review of the architecture plan, section
Release 1.1 plan, which worked the plan's power and area recovery through the
released RTL and the routed release 1.0 netlist. It found the gating of the
unused 3D bank sound: the skipped column follows from the R and G fractions
alone, its weight at equal fractions is zero, no unknown value of a bank
that was not read reaches the blend, loads and read-back keep their own
enables, and the enable's extra setup at the macro fits the E4 path's slack.
One fault changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - P1
     - high
     - The plan removed buffers behind tie cells, but the routed netlist has
       none there: 1,008 of its 1,516 tie cells each drive one constant
       macro pin. With the SRAM pins kept at their Liberty maximum, a looser
       data limit removes at most about 1,270 of the 1,589 slew buffers,
       which leaves at least 32,355 cells against 31,500. The plan also
       listed the 0.59 ns data limit among the release 1.0 targets that it
       keeps.
     - A tie cell drives a run of adjacent constant pins of one macro, setup
       repair's rebuffer cells and sizing on met paths are recovered, and
       the placed count is given by kind before and after. The data limit
       is the project's own and is derived again, with its reason.
     - placed cells by kind in ``runs/recovery-1.1.rst``
       (``make cells-by-kind``); the README's targets table; the goal on
       ``placed_cells`` in every whole run. The ties fell to 136 on the
       macros, and the setup repair cells fell with the data limit, from
       3,908 to 2,503. Four further changes to the setup repair recovered
       nothing more.

Release 1.2
-----------

The cases S1 to S5 come from the design review of the architecture plan,
section Release 1.2 plan, which worked the budgets of the 160 MHz grade
through the plan, the locked limits of the grade, the release 1.1 records,
the locked testbench and the macros' Liberty. They are not the second
reading's S1 to S3 above. The cases F1 to F4 are findings of the review of
release 1.1, fixed in both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - S1
     - high
     - The macro clock lead window of 0 to 0.3 ns no longer fits at
       6.25 ns. A 0.3 ns lead leaves the E4 address paths about -0.04 ns,
       and a lead near zero leaves the read path about +0.1 ns and takes the
       worst hold at the macro inputs below zero. A delay cell on a shared
       address or enable net adds at least 0.19 ns.
     - Grade 160 keeps each lead near grade 140's, the clock check reports
       every macro's lead at every corner, the read, address and hold
       budgets are given at both ends of the measured lead, and hold delay
       stays on the loader's side of the load mux.
     - ``make check-clock GRADE=160`` (the lead of each macro at the slow,
       typical and fast corners, and no delay cell between the load mux and
       the 72 address and enable pins, a check seen to fail with buffers
       counted as delay cells, and which failed a trial layout); the SRAM
       budgets at both ends of the lead in ``runs/speed-grade-160.rst``;
       the SRAM rows of ``runs/worst-paths-reva-160.rst``
   * - S2
     - high
     - Only the 3D banks' address paths had a routed figure, and the plan
       still gave the first synthesis's ideal-clock figure of about 3 ns for
       both, which invites moving logic into E4 or E9.
     - The release 1.1 layouts are timed at 6.25 ns before any change, the
       routed figures replace the old one, and no logic moves into E4 or E9.
     - ``make endpoint-classes`` on the release 1.1 runs at grade 160: E4
       -0.035 ns and E9 -0.130 ns, one endpoint each, in
       ``runs/speed-grade-160.rst``; no RTL changed in release 1.2
   * - S3
     - high
     - Grade 140 has 246 placed cells and 3.26 mW of headroom to its
       release 1.1 targets, and splitting the E15 product across registers
       alone breaks the cell target.
     - Every shared change is budgeted against that headroom, and changes
       that widen no register are tried first.
     - grade 140's whole runs with the release 1.1 goals. Grade 160 closed
       by its own synthesis and layout of the unchanged RTL, so no RTL
       change was made. The shared flow changes (SRAM clock chain, cell
       ties, mended tree edges, hold kept off the SRAM inputs) cost grade
       140 23 placed cells and saved 0.54 mW (31,277 cells, 89.20 mW)
   * - S4
     - high
     - Sign-off runs the bench at the first clock's period of the design
       description, so grade 160's figures and power would be at
       140 Mpixel/s, and the variant files fixed grade 140's folders, views,
       frozen start and constraints.
     - Grade 160 has its own design description at 6.25 ns, and the grade is
       a variable of the variant files and of the constraints.
     - the grade 160 runs' ``period_ns`` of 6.25, throughput of 160 Mpixel/s
       and power over the window at 160 Mpixel/s
   * - S5
     - medium
     - The plan counted 17 cycles from the input register and held two
       stages in reserve, which the locked bench would fail.
     - The latency is stated both ways, and no stage is held in reserve.
     - every bench run of both grades (``bench_latency_cycles`` 17)
   * - F1
     - medium
     - The hand-off constraints sourced the sign-off helper from the sign-off
       machine's install path, so a top-level owner could not read them.
     - Each revision and grade has block constraints that read on their own,
       with each clock's mean register arrival written out by corner.
     - ``make check-views-constraints-reva`` and ``-revb`` for each grade
       (the same port slacks as the project's constraints within 1 ps), and
       the ``[[fault]]`` ``views_constraints_wrong_arrival``
   * - F2
     - medium
     - The tie nets on the reset pins of flops without a reset ran up to
       890 um with eight loads.
     - Ties of standard-cell pins are cut by location at placement, at most
       8 pins over 80 um, and kept from the repairs.
     - ``make tie-wires`` for each grade; the tie rows of
       ``runs/speed-grade-160.rst``
   * - F3
     - low
     - The window power record named a configuration in a temporary folder.
     - The window is part of each grade's configuration, and ``make
       power-window`` repeats its run.
     - ``make power-window`` and ``runs/power-window.rst``
   * - F4
     - low
     - The slew-table script and the synthesis script named install folders.
     - Both take them from the Makefile's variables.
     - ``make slew-tables`` and the synthesis stage of every build

Release 1.3
-----------

The cases E1 to E3 come from the design review of the architecture plan,
section Release 1.3 plan, which worked the metal change ``eco1`` through the
plan, the released RTL, the locked testbench, the sign-off configurations and
the release 1.2 records. The cases G1 and G2 are findings of the review of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A testbench patch that only adds still compares INFO with 0x011 in
       every run and reads the locked cases, whose expected inks hold 127
       level-1 inks in set A and 8 in set B, so every run fails on correct
       ``eco1`` hardware, and a run on the base netlist fails at the INFO
       read alone.
     - The bench patch expects 0x111 in the three INFO compares and reads
       the cases that the patched model writes into the copy. A run on the
       base netlist is judged by its ink compare errors, which must equal the
       patched model's count of level-1 inks.
     - the ``eco1`` bench runs on the patched RTL and on the four ``eco1``
       netlists (sign-off bench and gatesim of the four ``eco1`` runs);
       ``make check-eco1-base-bench`` on the base routed netlist of each
       grade
   * - E2
     - medium
     - The configurations set ``design`` to a fixed file, and an included
       variant file that sets it again is refused, so every ``eco1`` run
       stops at reading its configuration.
     - ``design`` is the variable ``design_file`` of both grades'
       configurations, with the grade's own description as its default, and
       the ``eco1`` runs set it with ``-D``.
     - the four ``eco1`` runs, and the base runs unchanged
   * - E3
     - medium
     - The planted faults that patch ``rtl/lut3d_unit.sv`` would never reach
       the bench if the ``eco1`` description named a copy of the whole RTL,
       so the release runs would fail.
     - Only the patched files are copied, and the ``eco1`` descriptions name
       every other file at its own path.
     - the faults ``lut3d_skip_used_bank`` and ``lut3d_skip_tie_rule`` in the
       four ``eco1`` release runs
   * - G1
     - low
     - Two records held tables that do not parse (text in a column margin),
       and grade 160's class table had cells outside their columns.
     - The tables are mended, and every document is parsed once with
       docutils.
     - ``make test-docs`` in CI (``scripts/check_docs.py``)
   * - G2
     - low
     - The Makefile named the equivalence tool in build folder paths.
     - The folders are named by their step (``equivalence/final``).
     - ``make check-equivalence`` of each revision and grade

Review of release 1.3
---------------------

The cases H1 to H3 are findings of the review of release 1.3 on its four
``eco1`` layouts. No database changed: the four base and the four ``eco1``
layouts rebuild with the digests of release 1.3. The record Metal change
eco1, section Review findings H1 to H3, gives the reports and the figures
before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The ``eco1`` stage's detailed route redrew the pin access of the
       clock leaf net ``clknet_leaf_2__00522_`` in both grade 140
       databases, and sign-off's worst clock pin slew of grade 140,
       revision A rose from 0.138 to 0.152 ns at the slow corner, with no
       net named for the rise.
     - Traced to ``clkbuf_leaf_7__00450_/A`` on ``clknet_0__00450_``, whose
       wires are unchanged. The new net ``eco1_ink1_i8`` runs beside its
       Metal4 trunk for 90.7 um and adds 11.8 fF of coupling. The rise comes
       from coupling to a new net, within the 0.17 ns limit, so it is kept,
       and the redrawn net gained 2 ps. Revision B's ``eco1`` stage redrew
       the same net, and revision B's own ECO redrew three clock leaf nets
       in grade 140 and one in grade 160, whose databases are not rebuilt.
     - ``make eco1-clock-coupling`` in both grades, on the whole runs of
       release 1.3 and their slew classes (``make slew-classes-reva-eco1``
       and the others)
   * - H2
     - medium
     - The ``eco1`` stage wrote its own extraction as the final parasitics
       that the own clock check and port timing read, while a base layout's
       come from the clock check's open extractor, so the insertion and skew
       of an unchanged tree differed from the base's by up to 50 ps.
     - The stage writes its extraction beside its database, and the clock
       check extracts the final parasitics of each ``eco1`` layout as for
       the base. The ``eco1`` insertion, skew and SRAM leads now lie within
       1 ps of the base's in all four databases.
     - ``make own-checks-eco1`` in both grades (52 checks passed)
   * - H3
     - low
     - No picture showed where the metal changed.
     - ``make eco1-picture`` draws a close view of the ``eco1`` gates,
       labelled by spare group, ink and gate, and of the new nets by layer,
       from each grade's revision A ``eco1`` GDS and DEF
       (``doc/eco1-140.png`` and ``doc/eco1-160.png``).
     - ``make eco1-picture`` in both grades

Release 1.4
-----------

The cases R1 to R3 come from the design review of the architecture plan,
section Release 1.4 plan, which worked the floorplan sketch, the port
budgets, the sign-off configuration and the budgets of the rectangular
derivative through the plan, the derivative's locked limits, the released
floorplan and constraints scripts, the release records and the macros'
abstracts. They are not the architecture plan's R1 to R10 above. The review
found the die arithmetic, the macro column heights, the pin-edge lengths for
the pin counts, the SRAM address path lengths, power and IR drop sound, and
it corrected two figures without a failing case: the farthest ``px_clk``
sink lies about 1.9 mm of route from the pin, and grade 140 keeps about 220
placed cells of headroom to its cell goal. Each case changed the plan, and
R2 the locked limits, as its fix says, and no requirement was eased. The
last column names the runs that cover each case, on the layout that
``mangerite-rect`` signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - In a slot of 1.25:1 (a core of about 1,500 x 1,193 um) the 3D column
       (785 um wide) and the split column (596 um) left a neck of about
       119 um, the only north-south path between the two halves, since over
       a macro only Metal5 carries signals and it runs east-west. With the
       bilinear blend north of the neck about 365 nets had to cross it, the
       192 split capture bits among them, against about 334 tracks on each
       vertical layer after the router's adjustment. The L's 350 um east
       strip and 100 um gap still showed an overflow of 71 at global route.
       The sketch also put the 3D address logic in the south-west, away from
       the mouths of the 3D channels.
     - The slot is 1.6:1 (1,720 x 1,075 um, the same area), which leaves
       316.64 um between the macros. The split blend and the ink limit stay
       south beside the split channels, the 3D address logic sits at the
       mouths of the 3D channels, and the nets that cross the neck are
       counted against its tracks by layer at the first global route.
     - ``make rect-neck`` and ``make rect-judge`` on each floorplan tried,
       in the run record of the rectangular derivative. The south-west could
       not hold the split side with the curves and the loader (91% of its
       rows by release 1.3's unit areas), so placement put the bilinear
       blend north of the neck. On the chosen floorplan 1,223 nets cross the
       neck and the vertical layers used 578 of 738 adjusted tracks at its
       narrowest cut; with 100 um channels global routing left 11 tracks
       over after placement and 18 after the clock tree
       (``doc/congestion-rect.png``).
   * - R2
     - medium
     - The first limits of the derivative held every other port to 50% in
       ``func`` in an entry that names its mode, so ``px_rst_n`` and the 16
       scan chain ports were held to 3.57 ns (5.0 ns on the ``hclk`` chain),
       while the constraints give them 40% whatever the pixel share.
       Revision B's constraints would then fail the sign-off checks of input
       and output delay.
     - The locked limits name ``px_in_*`` and ``ink_out_*`` at 50% and hold
       ``px_rst_n`` and the scan ports at 40% in ``func``, as for revision
       B, so revision B's functional constraints serve the derivative as
       they are.
     - the ``sdc`` and ``constrained`` checks of ``mangerite-rect``, which
       passed; ``make port-timing-rect`` with the reset and scan ports at
       40% (worst +1.326 ns at ``ink_out_ready``)
   * - R3
     - medium
     - The requirements' starting utilization of 53% cannot hold in a slot of
       1,850,000 um2, since the 1,077,318 um2 of cells and macros need a core
       of 2,032,676 um2 at 53%. The floorplan check held every outline to
       53% within 3 percentage points, so it would fail the derivative, and
       judging the rectangle on its own terms without saying so would hide
       the change.
     - The plan states that 53% sized the frozen L and that the derivative's
       60% is set by the host's slot, a target of the derivative alone. The
       floorplan check holds each outline to its own utilization within the
       same tolerance.
     - the floorplan check on both outlines (54.88% on the L against 53,
       62.32% on the rectangle against 60), and ``make
       check-floorplan-rect-fault``, which fails an overfilled rectangle at
       67.41%

Review of release 1.4
---------------------

The cases J1 to J5 and J6 are findings of the review of release 1.4, read
as a chip integrator reads it: the README first and then the views. The
sixth finding had no number in the review and is listed here as J6. None of
them changed a database: the nine layouts rebuild with the digests of
releases 1.2 to 1.4. The integration record gives the reports and the
figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - low
     - The README was 623 lines with six pictures, the whole release
       history and the weakness list, where the hand-off asks for a short
       README that opens with the design, one small picture and a targets
       table.
     - The README gives the design, one picture, a targets table with a
       column for each shipped product and its run, the status in a few
       lines, the commit of its figures, and how to build, sign off and make
       the views. The release history with every release's digests and
       clean-clone results moved to ``doc/releases.rst``, the known
       weaknesses, unabridged, to ``doc/handoff.rst`` (section Open items),
       and the testbench's runs to ``doc/plan.rst`` (section Testbench).
     - ``make test-docs``, which parses every document and its tables
   * - J2
     - medium
     - The hand-off timing models were of functional mode only, so a top
       that times scan shift at 50 MHz had no model of the block in that
       mode. The models had also never been compared with the block's own
       timing, only with their committed copies.
     - Each of the five shipped view folders holds a shift model at each
       corner, written in a session of its own from the shift constraints
       and the parasitics of that corner's functional model, and held by
       ``[[rebuilt]]``. ``make check-views-models-<folder>`` times every
       model, functional and shift, under its mode's block constraints and
       compares each port with the flat port timing.
     - ``make check-views-models-<folder>`` (an own check of each shipped
       database), ``make check-views-models-fault-<folder>`` and the fault
       ``views_models_wrong_mode`` of ``mangerite-rect``, the rebuilt check
       of the five runs
   * - J3
     - medium
     - No abstract had been read by a router, and the L's ink-out pins on
       the notch's inner edges are where an abstract is most likely to be
       unusable. The derivative's pin order was untried too.
     - ``make route-trial`` places each shipped abstract in a host with
       free margin, gives every signal pin a net to a host pin on the side
       from which the host plan reaches it and routes on Metal1 to Metal5.
       Every pin of all five outlines is reached, the router reports no
       marker and no wire enters the obstruction.
     - ``make route-trial`` (an own check of each shipped database) and
       ``make route-trial-fault``, which fails on a pin buried in the
       obstruction
   * - J4
     - low
     - Grade 160 had no setup goal of its own (+0.120 ns measured), so a
       later loss of a tenth of a nanosecond would show only when the slack
       reached zero.
     - Grade 160's configuration sets a setup goal of +0.10 ns at the slow
       corner, with its reason.
     - the goals check of the four grade 160 runs
   * - J5
     - low
     - Base revision B's own port timing read its ECO stage's parasitics,
       not a final extraction like revision A's and ``eco1``'s.
     - ``make port-timing-revb`` extracts the final DEF with the clock
       check's extractor and rules and times the ports on it. Every group
       moved by 30 ps or less and still meets revision B's budgets.
     - ``make port-timing-revb`` in both grades, before and after, in the
       integration record
   * - J6
     - medium
     - The integrator's power budget had no figure for scan shift, and the
       static IR drop had been judged at one activity only.
     - ``make power-sheet`` gives each shipped database's power over the
       streaming window and in scan shift (random fill and 0101) at the three
       corners by group, leakage, and the static IR drop of each rail from
       the same activities. ``make check-ir-shift-<folder>`` holds the drop
       in shift at the worse activity to 3%.
     - ``make check-ir-shift-<folder>`` (an own check of each shipped
       database), ``make power-sheet-fault`` and ``make
       check-ir-shift-fault``

Release 1.6 findings
--------------------

The cases K1 to K4 are findings of the review of release 1.5, read as a
chip team's power and reliability review reads the hand-off before tapeout.
None of them changed a database: the nine layouts rebuild with the digests
of releases 1.2 to 1.5. The records ``runs/power-figures.rst`` and
``runs/grid-em.rst`` give the reports and the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - medium
     - The power sheet's register power was 27% below sign-off's for the
       same activity and parasitics (16.30 against 22.28 mW in grade 140's
       revision A), and one scan flop had 6.45 uW of internal power in the
       layout tool against 8.88 uW in sign-off's timer, with no finding of
       which one is right. The shift budget might have been low by a
       similar share.
     - The flop's internal power was worked by hand from its Liberty
       tables. The library's reading, in which a table without a state
       condition covers only the states that no conditioned table covers,
       gives the layout tool's 6.45 uW, and adding that table on top gives
       sign-off's 8.88 uW. The same readings explain all 3,101 registers.
       The sheet keeps the layout tool's power, and sign-off's figure is
       pending with a ``tool:`` reason.
     - ``make flop-power-hand``, ``runs/power-figures.rst`` (section
       Register power)
   * - K2
     - medium
     - The sheet's static drop fed along the straps was 0.9 to 1.8 times
       sign-off's, rail by rail, for a reason not found, and the judged
       drop comes from the same solve.
     - With sign-off's own cell powers set in the layout tool, the feed,
       the resistances and the database changed nothing. Sign-off's solver
       joins each cell's rail under its whole supply pin, and with point
       pins it gives the layout tool's figure. One rail was worked through
       by hand and agrees with the sheet. The feed along the straps now
       holds the block's own supply pins, which gives the same figures, and
       ``check-ir-shift-<folder>`` also holds the functional drop to 3%.
       Sign-off's drop is pending with a ``tool:`` reason.
     - ``runs/power-figures.rst`` (section Static IR drop), ``make
       check-ir-shift-<folder>``
   * - K3
     - high
     - The supply grid had no electromigration figure, although the kit
       gives an average current limit for every layer and via, and sign-off
       has no such check.
     - ``make check-em-<folder>`` solves each rail's network again at the
       fast corner for the functional window and shift with 0101, with
       both feeds, and judges every grid segment and every via cut against
       the process specification's limits. The worst share is 22.1%, on a
       Metal1 rail, so no grid change was needed.
     - ``make check-em-<folder>`` (an own check of each shipped database),
       ``make check-em-fault``, ``runs/grid-em.rst``
   * - K4
     - low
     - The power record said that ``make signoff`` does not run the IR
       checks, while its clean-clone section showed that it does. The
       hand-off's table of what was not checked had no row for
       electromigration of signal and clock nets, dynamic IR drop or
       stuck-at coverage.
     - The record's line was corrected, and the hand-off has the three
       rows, each with its reason. The README has the row
       ``electromigration, grid``.
     - ``make test-docs``, ``doc/handoff.rst`` (section What was not
       checked)
