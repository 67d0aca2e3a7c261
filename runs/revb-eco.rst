Revision B ECO
==============

Revision B moves the 52 ink-out pins of the routed revision A layout from the
notch's east-facing inner edge to its north-facing inner edge and routes
their nets again. Everything else of revision A is kept: the outline, the
other 152 pins, the logic, the placement, the clock tree and the fill. The
stage is ``flow/mangerite/eco.tcl``, driven by ``flow/eco.mk``, and it writes
revision B into ``build/mangerite-revb/``, so revision A's database, DEF and
GDS stay as they are.

The sign-off figures below come from the ECO of the closed revision A in
the main build (section "Final run"); the development runs on copies of
revision A that shaped the stage follow it.

Pin order
---------

``flow/mangerite/mangerite_revb.pins`` has the lines of revision A's file,
with only the ink-out pins changed:

==================== ============ ======== ==================================
Ports                Edge         Layer    Centre x (um)
==================== ============ ======== ==================================
``ink_out_data[0]``  inner_north  Metal4   1,275.84 (eastmost)
``ink_out_data[47]`` inner_north  Metal4   1,117.92
``ink_out_mark[0]``  inner_north  Metal4   1,114.56
``ink_out_mark[1]``  inner_north  Metal4   1,111.20
``ink_out_valid``    inner_north  Metal4   1,107.84
``ink_out_ready``    inner_north  Metal4   1,104.48 (westmost)
==================== ============ ======== ==================================

The pins are 3.36 um (seven tracks) apart, within the 200 um band east of
the inner corner (1,097.76, 548.94). Revision A's order from south to north
becomes the order from east to west. The file states that this order is an
assumption until the halftoner's floorplan is approved.

What the stage does
-------------------

1. It reads revision A's ``5_route.odb`` and its parasitics
   (``5_route.spef``), and reports the revision B budgets on revision A's
   pins.
2. Within one incremental global route it moves each pin whose shape
   differs from the pin file and destroys the wires of its net, then routes
   in detail with antenna bridges only, so that the router adds no cell. It
   stops if the file moves any pin other than an ink-out pin. The pins are
   drawn as the floorplan draws them, 1 um deep against the edge.
3. It extracts the layout and times it with the revision B constraints. The
   slow corner takes the extracted capacitance times 1.12 and the fast corner
   times 0.88, the RC corners that sign-off uses with the kit's nominal
   rules. A moved port misses if its net keeps less than 2% of a slew, load
   or fanout limit, or if its setup or hold slack is negative. A limit
   violator on any other net that the start did not have stops the stage.
4. Only for a moved port that misses, it hooks in a buffer: first a free
   spare ``sg13g2_buf_4`` or ``sg13g2_buf_2`` whose way round is at most
   250 um longer than the direct way, otherwise a new ``sg13g2_buf_4`` fixed
   in the band under the pin, where the hard blockage is cut around the
   buffer. Each buffer and its reason is logged and written to
   ``reports/eco_buffers.rpt``, and band buffers are listed in
   ``reports/eco_band_cells.txt``. The buffered nets are routed again and
   judged again. A miss that remains stops the stage.
5. It checks that no start instance moved, changed or went, and that only
   band buffers were added (at most 1,500).
6. It lists every shape and via of the special wiring of each supply net
   (VDD and VSS) at the start and again at the end, on every layer, and
   stops on any shape or via that is gone, new or changed. The rails on
   Metal1 and the straps on Metal5 share their layers with the signal wires
   that the ECO routes again, so the sign-off's frozen check, which keeps
   only whole layers, cannot hold them. ``reports/eco_supply.rpt`` gives the
   counts by net and layer.
7. It runs the router's check and counts the markers with
   ``flow/mangerite/markers.tcl``. Exactly one short against the notch is
   allowed for each pin on an inner edge, and nothing else.

Running it
----------

================================ =============================================
Target                           Result
================================ =============================================
``make eco``                     ``build/mangerite-revb/5_route.odb`` and
                                 ``final/`` DEF, netlist and SPEF
``make revb-gds``                merged GDS and ``reports/final.png``, as for
                                 revision A
``make eco-repeat``              runs the ECO again into ``repeat/`` at the
                                 same thread count and compares the DEF
``make check-floorplan-revb``    floorplan check with the revision B pins,
                                 admitting only the band buffers that the ECO
                                 names
``make port-timing-revb``        port timing at both budgets, judged at
                                 revision B's, and the revision B constraints
                                 held to 50%
================================ =============================================

You can start from a copy of revision A with ``REVB_FROM=FOLDER`` (a folder
with ``5_route.odb``, ``5_route.spef`` and ``scan_chains.txt``) and keep the
result apart with ``BUILD=FOLDER``. ``ECO_BUFFER_SOURCE=band`` leaves the
spares out, so that the band buffers can be tried.

Final run
---------

A clean clone's ``make signoff THREADS=6`` at commit ec6798c rebuilt
revision A (DEF SHA-256 ``63182ec3...``) and ran the ECO on it. The result
is the same as that of the development copy ``start3`` below, which was the
same layout: one spare buffer, ``spare_24_buf_4_0`` (``sg13g2_buf_4``),
hooked into ``ink_out_data[17]``, whose slew missed by 7.2% after the
metal-only route; no cell added, no band lifted, the DEF repeated
(``4069fe33...``), 52 markers on the north-facing edge and none elsewhere,
and the supply wiring unchanged::

    eco: supply wiring 35806 shapes and vias at the start, 35806 now, 0 gone, 0 new

The whole sign-off of the variant
(``signoff run signoff/mangerite.toml -D variant=revb``, output in
``build/signoff/mangerite-revb`` of that clone)::

    PASS  frozen       13 of 13 items passed, 175 s
    PASS  slack        42 of 42 items passed, 296 s
    PASS  faults       3 of 3 items passed, 284 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mangerite-revb: 33 passed; not applicable: levels

Its ``make release`` then ran both variants with ``--release``, which
plants every fault, the own checks' ones too, and admits no open item
(25 min 54 s for both)::

    PASS  faults       6 of 6 items passed, 28 s
    SIGNOFF PASS mangerite-reva: 32 passed; not applicable: frozen, levels
    PASS  frozen       13 of 13 items passed, 146 s
    PASS  faults       9 of 9 items passed, 321 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mangerite-revb: 33 passed; not applicable: levels

============================================ ====================
Figure                                       Revision B
============================================ ====================
cells added / removed / resized / moved      0 / 0 / 0 / 0
nets routed again                            79
setup slack, slow (ns)                       +0.678
hold slack, fast (ns)                        +0.046
worst ink-out output setup, slow (ns)        +1.917 (``ink_out_data[17]``)
worst pixel port, port timing table (ns)     +1.140 (``ink_out_ready``, 50%)
power over the streaming window (mW)         99.32
IR drop, worst rail                          2.58 mV (0.215%)
wire length (um)                             2,159,393
============================================ ====================

No recorded figure moved (record 20 of 20 on both variants), so
``runs/signoff.csv`` is unchanged. The audited constraints of the run set
3.570 ns (50%) on ``px_in_data[0]`` and ``ink_out_data[0]`` and 2.856 ns
(40%) on ``px_rst_n``, and the ``sdc`` items ``input_delay/func`` and
``output_delay/func`` now hold the pixel ports to at least 3.57 ns (section
"Port budgets"). The frozen items are ports, logic, clock tree, placement,
base layers, pins, pin order, outline and the four supply layers, each with
no change but the 52 excepted pins::

    pass layer/TopVia1: 0 changes
    pass layer/TopMetal1: 0 changes
    pass layer/TopVia2: 0 changes
    pass layer/TopMetal2: 0 changes
    pass listed: 0 frozen.except names that match no change

The own checks of revision B (``make own-checks-revb``: ECO repeat,
floorplan with the band cells, TopMetal2 spacing, port timing, scan flush
of the revision B netlist, the abstract's notch) all passed in the same
clean build.

The run at commit 1f5311c, before the limits were revised, ended in
SIGNOFF OPEN with 31 passed, on the 40% fault that no ``sdc`` item caught
(section "Port budgets").

Supply wiring
-------------

The ECO's frozen table keeps TopVia1, TopMetal1, TopVia2 and TopMetal2
whole. The rails on Metal1 and the straps on Metal5 share those layers with
the signal wires that the ECO routes again, so the ECO stage compares the
special wiring itself (step 6 above). Its counts on the final run
(``reports/eco_supply.rpt``), the same at the start and the end:

====== ======================== ======= =======
Kind   Layer                    VDD     VSS
====== ======================== ======= =======
rails  Metal1                   215     215
straps Metal5                   2,319   2,366
straps TopMetal1                29      29
straps TopMetal2                18      18
vias   Metal1 to Metal5         11,880  12,080
vias   Metal5 to TopMetal1      2,911   3,001
vias   TopMetal1 to TopMetal2   357     368
====== ======================== ======= =======

The fault ``eco_strap_moved`` (``tests/faults/eco_strap_moved.patch``)
moves one Metal5 strap of VDD up by one track before the comparison. Run by
hand on revision A's database at 6 threads, the stage stopped and wrote no
result::

    eco: supply wiring 35806 shapes and vias at the start, 35806 now, 1 gone, 1 new
    eco:   gone VDD ROUTED STRIPE Metal5 14340 1352840 790300 1354840
    eco:   new  VDD ROUTED STRIPE Metal5 14340 1353260 790300 1355260
    Error: eco.tcl, 516 eco: the special wiring of the supply nets differs from the start

and the sign-off's fault check catches it in every run of the variant::

    pass eco_strap_moved: the command exited with 2 and printed 'the special wiring of the supply nets differs from the start'

Development runs
----------------

The stage was developed on copies of revision A in
a scratch folder outside the build, each run as
``make eco revb-gds eco-repeat check-floorplan-revb port-timing-revb
BUILD=... REVB_FROM=... THREADS=4``. Both results went through the whole
sign-off with ``-D variant=revb -D revb_build=... -D revb_start=...
-j 4``.

======================= ===================== ===================== =====================
Start (copy)            ``start``             ``start2``            ``start3``
======================= ===================== ===================== =====================
Revision A              signed off, commit    closure at 19:08,     closure at 20:04,
                        f923984, no spares    42 spare groups       after its slew fix
DEF SHA-256             ``27aa0958...``       ``deccd6cc...``       ``63182ec3...``
Moved ports that missed none (stopped on 9    4                     1
after the metal-only    other nets)
route
Buffers                 none                  4 spares              1 spare
Result DEF SHA-256      none                  ``f43f8ecf...``       ``4069fe33...``
``eco-repeat``          not run               same DEF              same DEF
Sign-off                not run               29 passed; failed     30 passed; failed
                                              electrical, faults,   faults, record
                                              record
======================= ===================== ===================== =====================

The first copy, taken before closure rebuilt revision A, has no spare
cells, and its routed nets were not closed to the transition limits that
closure has since added to the constraints. On it the ECO stopped after the
metal-only route (``devbuild-a``)::

    eco: metal_only: 3015 limit violators at the start, 3024 now, 0 moved ports missing, 9 other new violators
    eco:   other: slew _43964_/Y
    Error: eco.tcl, 212 eco: 9 new limit violators on nets other than the moved ports'

The nine are nets of the split blend just south of the band that were at
0.55 to 0.57 ns of slew and gained coupling from the new wires. A buffer on a
port cannot cure that, so the stage stops, as it should.

The latest result is the one from ``start3``
(folder ``devbuild-s3`` of the scratch folder). From its stage log::

    eco: start   moved ports: worst limit slack 32.8%, setup slack   0.892 ns (slow), hold slack   0.159 ns (fast)
    eco: metal_only moved ports: worst limit slack -7.2%, setup slack   0.753 ns (slow), hold slack   0.197 ns (fast)
    eco:   ink_out_data[17]: limit slack -7.2%, new slew ink_out_data[17], new slew output150/X
    eco: buffer spare_24_buf_4_0 (sg13g2_buf_4, spare) on ink_out_data[17]: limit slack -7.2%, new slew ink_out_data[17], new slew output150/X after the metal-only route
    eco: buffered moved ports: worst limit slack 2.1%, setup slack   0.753 ns (slow), hold slack   0.197 ns (fast)
    eco: 1 buffers (1 spares, 0 in the band), 0 instances added, 0 removed, 0 moved or changed
    markers: inner_north Short against the notch obstruction:  52 markers for  52 pins
    markers: elsewhere   any other kind: 0

=========================================== =========== ========== ==========
Figure (``start3``, ECO log, RC corners)    Start       Metal-only Buffered
=========================================== =========== ========== ==========
Setup WNS, slow (ns)                        0.619       0.615      0.616
Hold WNS, fast (ns)                         0.042       0.042      0.042
Slew, load or fanout violators              0           2          0
Moved ports, worst limit slack              32.8%       -7.2%      2.1%
Moved ports, worst setup slack, slow (ns)   0.892       0.753      0.753
Moved ports, worst hold slack, fast (ns)    0.159       0.197      0.197
=========================================== =========== ========== ==========

The output buffers of the ink-out bus are ``sg13g2_buf_1`` cells at the
output corner, and those of bits 16 to 47 now drive about 300 um of wire
round the inner corner. Each port that missed got a spare buffer:

=========== ==================== ============== ==================== ==========================
Start       Spare                Cell           Port                 Reason (metal-only route)
=========== ==================== ============== ==================== ==========================
``start3``  ``spare_24_buf_4_0`` sg13g2_buf_4   ``ink_out_data[17]`` slew, limit slack -7.2%
``start2``  ``spare_25_buf_2_0`` sg13g2_buf_2   ``ink_out_data[16]`` limit slack 1.7%
``start2``  ``spare_24_buf_4_0`` sg13g2_buf_4   ``ink_out_data[18]`` slew, limit slack -5.8%
``start2``  ``spare_24_buf_2_0`` sg13g2_buf_2   ``ink_out_data[20]`` slew, limit slack -7.2%
``start2``  ``spare_25_buf_4_0`` sg13g2_buf_4   ``ink_out_data[24]`` slew, limit slack -4.5%
=========== ==================== ============== ==================== ==========================

No cell was added in either, so no band was lifted. The ECO took 15 s at
4 threads, and the whole make line 42 s. The floorplan check passed 8 items
and reported the routed utilisation (56.58% on ``start2``) without judging
it, since its target holds at the first placement. On ``start3`` the port
timing table gives a worst revision B slack of 1.140 ns (``ink_out_ready``),
revision A 1.854 ns, and a worst hold slack of 0.144 ns.

The band buffers were tried on ``start2`` with ``ECO_BUFFER_SOURCE=band``
(``devband``): four ``eco_band_ink_out_data_*`` buffers, worst limit slack
2.6%, and the floorplan check admitted exactly those four. On that DEF the
check was seen to fail without the list, with a listed name that is not in a
band, and with ``output149`` moved into the band.

Sign-off of the development results
-----------------------------------

The sign-off run of the ``start3`` result (15 min 2 s)::

    PASS  electrical   19 of 19 items passed, 573 s
    PASS  frozen       9 of 9 items passed, 124 s
    PASS  slack        42 of 42 items passed, 573 s
    FAIL  faults       0 of 1 items passed, 118 s
            fail revb_pixel_share_40: no item of sdc went from pass to fail
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mangerite-revb: run once with --record, and commit it
    SIGNOFF FAIL mangerite-revb (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

Its frozen figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 79, with setup slack 0.678 ns and hold slack
0.046 ns. The frozen table kept ports, logic, clock tree, placement, base
layers, pins, pin order and outline, with the 52 ink-out pins excepted. The
netlist is not kept as such, because a spare buffer hooked into a net
changes it. The rerouted nets are the moved nets, the new net into the
spare, the spare's tie net and neighbours that the router moved.

The sign-off run of the ``start2`` result (15 min 20 s)
failed ``electrical`` on 8 pins of the ``scan_en`` buffer tree
(``load_slew10542/A`` at 0.6387 ns is the worst, on the nets ``net9906`` and
``net2151``). Those nets are the same in the start DEF and the ECO's, so the
misses belong to that copy of revision A, which closure had not finished.
An earlier run in the same folder, of an ECO that still judged at nominal RC
and had hooked one spare into ``ink_out_data[16]``, also failed
``ink_out_data[20]`` (0.6378 ns) and ``ink_out_data[24]`` (0.6073 ns). That
is why the ECO now judges at the RC corners and keeps a margin.

Port budgets
------------

In the ``start3`` run's ``report.json`` the slack items count the ink-out
paths at the revision B budget, for example
``output_setup/func/slow_1p08V_125C`` 1.9166 ns from
``u_flow.ink_out_data[17]`` to ``ink_out_data[17]``, and the audited SDC sets
3.570 ns (50%) on ``px_in_data[0]`` and ``ink_out_data[0]`` and 2.856 ns on
``px_rst_n``. The ``sdc`` items ``input_delay/func`` and
``output_delay/func`` pass.

The 50% entries of ``signoff/mangerite-revb.toml`` did not bind at first.
With scratch copies of the configuration and a 40% or 30% revision B SDC,
the sdc items passed at 40%, and failed at 30% with ``max at least 2.856``,
the locked 40% entry. The same held with the entry given in ns (3.57 ns),
placed ahead of or behind the locked limits, in the main file, with ports
named one by one, with a 90% budget, and with a 30 fF load, which also
passed. The fault ``revb_pixel_share_40`` was therefore not caught, and
stood as a pending row whose reason named the constraint check.

The cause lay in the locked limits, not in the check. Their entry for the
functional ports matched every port and named its mode (``name = ["*"]``,
``modes = ["func"]``). The specification's entries come first and the first
entry that matches binds, and a later named entry may only tighten an entry
for every port that names no mode. The locked 40% entry therefore bound
``px_in_*`` and ``ink_out_*`` in revision B too. The revised limits end in
an entry for every port without ``modes``, after the scan shift entry.
Revision A is judged as before, and the variant's 50% entry now binds.

With the revised limits copied, on the revision B layout of this record
(``--only lock,sdc -v``, 1 min 49 s), both variants pass ``sdc``. With the
40% constraints applied to a copy of the project, ``sdc`` fails on
revision B::

    FAIL  sdc          19 of 21 items passed, 108 s
            fail input_delay/func: ink_out_ready, px_in_data[0], px_in_data[10] and 37 more: [0, 2.856] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.57)
            fail output_delay/func: ink_out_data[0], ink_out_data[10], ink_out_data[11] and 49 more: [0, 2.856] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.57)

and ``--only faults -v`` (9 min 33 s) catches both faults::

    PASS  faults       2 of 2 items passed, 572 s
            pass revb_pixel_share_40_port_timing: the command exited with 2 and printed 'not 0.50'
            pass revb_pixel_share_40: caught by sdc:input_delay/func: ink_out_ready, px_in_data[0], px_in_data[10] and 37 more: [0, 2.856] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.57)

The port timing check (``make port-timing-revb``), which fails revision B
constraints under 50%, stays beside the constraint check.

Not done or not checked
-----------------------

- The ECO's extraction still reads slightly lower slews than sign-off's.
  The 2% margin covered the difference seen here (0.007 ns on
  ``ink_out_data[20]`` in a development run), and no more was measured. The
  buffered port keeps 2.1% of the slew limit.
- The spare detour of 250 um and the 2% margin were set on the three
  development copies only.
- The band buffers were tried on a development copy, but never went through
  a sign-off run.
