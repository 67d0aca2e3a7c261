Runs
====

One row for each run that decided something. Setup figures are at the slow
corner (1.08 V, 125 C) with 5% derate and the specification's uncertainty;
hold is at the fast corner. Placement figures use placement parasitics,
routed figures extracted ones. A dash marks a figure that the run did not
produce. ``signoff.csv`` holds the main figures of the last recorded sign-off
run and is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - px_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
   * - `first-synthesis <first-synthesis.rst>`_ (33 nodes)
     - synthesis
     - -0.389 (ideal clocks, before repair)
     - -10.7
     - \-
     - \-
     - \-
     - 421,437
     - 28,245
   * - `first-placement <first-placement.rst>`_ (33 nodes)
     - detailed placement
     - +0.576
     - 0
     - \-
     - 2,480 (trial route)
     - \-
     - 508,212
     - 32,148
   * - `node-count <node-count.rst>`_ (17 nodes, same outline)
     - detailed placement
     - +0.134
     - 0
     - \-
     - \-
     - \-
     - 450,079
     - 29,979
   * - `outline-17 <node-count.rst>`_ (17 nodes, outline resized)
     - detailed placement
     - +0.625
     - 0
     - \-
     - \-
     - \-
     - 446,823
     - 29,776
   * - `first-signoff <first-signoff.rst>`_ (17 nodes)
     - routed, whole sign-off
     - +0.285 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 71 (global route, adjusted)
     - 0
     - 463,427
     - 30,792
   * - `signoff-pass <signoff-pass.rst>`_ (17 nodes, f923984)
     - routed, SIGNOFF PASS
     - +0.285 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 71 (global route, adjusted)
     - 0
     - 463,427
     - 30,792
   * - `closure-reva <closure-reva.rst>`_ (spares, transition limits, dc65656)
     - routed, SIGNOFF PASS
     - +0.681 (sign-off)
     - 0
     - +0.046 (sign-off)
     - 346 (global route, adjusted)
     - 0
     - 491,345
     - 33,626
   * - `revb-eco <revb-eco.rst>`_ (ECO of closure-reva, 1f5311c)
     - ECO routed, SIGNOFF OPEN on the 40% fault
     - +0.678 (sign-off)
     - 0
     - +0.046 (sign-off)
     - \-
     - 0
     - 491,345
     - 33,626
   * - `release 1.0 <revb-eco.rst#final-run>`_ (clean clone of ec6798c,
       revised port limits, supply wiring held)
     - both revisions, SIGNOFF PASS in the whole and the release runs
     - +0.681 (A), +0.678 (B)
     - 0
     - +0.046 (A and B)
     - \-
     - 0
     - 491,345
     - 33,626
   * - `recovery-1.1 <recovery-1.1.rst>`_ (3D bank skip, shared macro
       ties, transition limits by pin class, c4efadf)
     - both revisions, SIGNOFF PASS in the whole runs
     - +0.484 (A and B)
     - 0
     - +0.051 (A), +0.050 (B)
     - \-
     - 0
     - 468,625
     - 31,254
   * - `speed-grade-160 <speed-grade-160.rst>`_ (release 1.1 layouts at
       6.25 ns, before any change)
     - timing only, on release 1.1's sign-off parasitics
     - -0.380 (A and B)
     - -13.77 (A), -13.83 (B)
     - +0.051 (A and B)
     - \-
     - \-
     - 468,625
     - 31,254
   * - `speed-grade-160 <speed-grade-160.rst>`_ (grade 160, both
       revisions, 392bb78)
     - both revisions, SIGNOFF PASS in the whole runs
     - +0.120 (A and B)
     - 0
     - +0.088 (A and B)
     - \-
     - 0
     - 475,520
     - 32,245
   * - `speed-grade-160 <speed-grade-160.rst>`_ (grade 140 on the release
       1.2 flow, 392bb78)
     - both revisions, SIGNOFF PASS in the whole runs
     - +0.568 (A), +0.567 (B)
     - 0
     - +0.082 (A), +0.083 (B)
     - \-
     - 0
     - 468,150
     - 31,277
   * - `eco1 <eco1.rst>`_ (metal change on the four release 1.2
       databases, 2c1c36f)
     - all four, SIGNOFF PASS in the whole runs
     - +0.563 (140 A), +0.558 (140 B), +0.120 (160 A and B)
     - 0
     - +0.083 (140), +0.088 (160)
     - \-
     - 0
     - 468,150 (140), 475,520 (160)
     - 31,277 (140), 32,245 (160)
   * - `rect <rect.rst>`_ (rectangular derivative, floorplan 1, the sketch)
     - routed, sign-off FAIL on the record only
     - +0.586
     - 0
     - +0.046
     - 71 (global route after the tree)
     - 0
     - 469,650
     - 31,108
   * - `rect <rect.rst>`_ (floorplan 3, 100 um channels, tree at 300 um)
     - routed, SIGNOFF PASS in the whole run
     - +0.448
     - 0
     - +0.059
     - 18 (global route after the tree)
     - 0
     - 469,950
     - 31,188
   * - `integration <integration.rst>`_ (release 1.5: shift models, power
       sheet, route trial, revision B's port timing, no database rebuilt)
     - the five shipped databases, SIGNOFF PASS in the whole runs of the
       clean clone
     - as released (+0.563, +0.558, +0.120, +0.120, +0.448)
     - 0
     - as released
     - 0 (route trial of the abstracts)
     - 0 (route trial markers)
     - as released
     - as released
   * - `grid-em <grid-em.rst>`_ (release 1.6: electromigration of the supply
       grid, no database rebuilt)
     - the five shipped databases, every grid segment and via at most 22.1%
       of its limit
     - as released
     - 0
     - as released
     - \-
     - \-
     - as released
     - as released
   * - `power-figures <power-figures.rst>`_ (release 1.6: register power by
       hand, IR drop against sign-off's, feed along the straps at the pins)
     - the five shipped databases, power sheet unchanged in every figure
     - as released
     - 0
     - as released
     - \-
     - \-
     - as released
     - as released

Other records: `router-markers <router-markers.rst>`_ (the router's markers at
the ink-out pins), `power-window <power-window.rst>`_ (power over the
streaming window), `worst-paths-reva <worst-paths-reva.rst>`_ and
`worst-paths-reva-160 <worst-paths-reva-160.rst>`_ (the ten worst paths of
each mode of either grade, generated), `worst-paths-rect <worst-paths-rect.rst>`_
(those of the rectangular derivative) and `drc-extra <drc-extra.rst>`_ (the
kit's extra rule decks on every released base layout; those of the ``eco1``
layouts are in `eco1 <eco1.rst>`_).
