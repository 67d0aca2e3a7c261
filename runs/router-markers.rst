Router markers at the ink-out pins
==================================

The route stage runs the router's check (``drt::check_drc``) once more after
fill. On the revision A layout of commit f923984 it reports 52 markers, one
at each ink-out pin on the notch's east-facing inner edge, and nothing else.
This record explains them from the shapes and from the DRC and sign-off
routing results at their places, as the architecture asks in its section
Closure and hand-off, and describes how the route stage now counts them.

Every result below was read from copies of the layout files and of the
sign-off run folder, taken before the layout was rebuilt. The copies of
``build/mangerite/final/mangerite.def`` and ``mangerite.gds`` have the SHA-256
sums (``27aa0958...`` and ``e12c84e4...``) that the sign-off run's
``report.json`` lists as its inputs, so the route report, the DRC and the
sign-off run all describe one layout.

Markers
-------

The first lines of ``build/mangerite/reports/route_check.rpt``::

    violation type: Short
            srcs: net:ink_out_data[0] obstruction:
            bbox = (1097.7590, 574.8800) - (1097.7610, 575.0800) on Layer Metal3
    violation type: Short
            srcs: net:ink_out_data[1] obstruction:
            bbox = (1097.7590, 577.8200) - (1097.7610, 578.0200) on Layer Metal3

All 52 have this form. Each is a short between the pin's own net and an
obstruction, on Metal3, 2 nm wide across the edge at x = 1,097.76 um and as
tall as the pin.

Shapes
------

Coordinates are in database units (1 nm).

=================== ================================== ============ ======================================
Shape               Source                             Layer        Box
=================== ================================== ============ ======================================
pin                 ``ink_out_data[0]`` in the DEF     Metal3       (1096760, 574880) to (1097760, 575080)
notch obstruction   routed database ``5_route.odb``    every layer  (1097760, 548940) to (2196000, 1372560)
marker              route stage report                 Metal3       (1097759, 574880) to (1097761, 575080)
=================== ================================== ============ ======================================

The floorplan script draws no obstruction in the notch. The database makes
one for each of its 18 layers, and a hard placement blockage, from the L's
die polygon when the floorplan is initialized, and marks them as reserved by
the system. The DEF does not carry them, but reading the DEF makes them again
from its ``DIEAREA`` polygon, so sign-off's database
(``build/signoff/mangerite/layout/final.odb``) holds the same 18 boxes.

The pin is placed 1 um deep inside the die against the edge, so it meets the
obstruction along x = 1,097,760 over its 200 nm width and overlaps it
nowhere. The check takes two shapes of different nets that abut as a short,
and it draws the marker as the shared edge widened by one database unit on
either side, which gives the 2 nm. This was shown by moving the east edge of
``ink_out_data[0]`` on a copy of the routed database and checking again:

======================================= ===================================================
East edge of the pin (dbu)              Marker at ``ink_out_data[0]``
======================================= ===================================================
1,097,761 (1 nm into the notch)         Short, 1,097,760 to 1,097,761 (the real overlap)
1,097,760 (as built)                    Short, 1,097,759 to 1,097,761
1,097,755                               Metal Spacing to the obstruction, 5 nm
1,097,550                               Metal Spacing, from the router's Metal3 patch at
                                        x 1,097,690 to the edge
======================================= ===================================================

Checked as the router itself checks, with pairs of fixed shapes left out, the
same database gives no marker at all.

DRC and sign-off routing at the 52 places
-----------------------------------------

These are the results of the sign-off run of the same layout
(``build/signoff/mangerite/``, SIGNOFF PASS), read at the pins.

=========================================== ===================================================
Result                                      Found
=========================================== ===================================================
``drc/front.lyrdb``, ``back.lyrdb``,        0 items in each file, so none at the 52 places
``wells.lyrdb`` (main rules)                (the back-end run holds M3.a and M3.b)
GDS in the notch (``drc/checked.gds`` and   no shape on any layer, except the ``prBoundary``
``final/mangerite.gds``)                    rectangle (189/4) of the whole bounding box
``routing/violations.txt``                  empty, item ``rules`` 0 violations
``routing/tile29.rpt``, ``tile37.rpt``,     268, 144 and 115 raw markers, all Metal Spacing
``tile46.rpt``                              or Min Width on tile lines, none Short, none with an
                                            obstruction, none within x 1,080 to 1,300 um and
                                            y 530 to 750 um
routing items ``shorts``, ``opens``,        0 shorts, 0 of 31,348 signal nets open, no pin
``inside``                                  outside the die
lvs items ``shorts``, ``ports``             0 shorts, 0 port faults, 206 ports compared
=========================================== ===================================================

Note what these results do not cover. Sign-off's router check leaves out
pairs of fixed shapes, as the router does, so it never weighs a pin against
the notch. Run on sign-off's database over x 1,087 to 1,300 um and y 538 to
740 um, it gave no marker, where the route stage's check gives the 52 over the
same box. The DRC deck sees only drawn shapes, and nothing is drawn in the
notch, so the spacing to whatever the top level places there is left to the
top. The kit's extra rules and the density rules were not run.

Conclusion
----------

The markers come from the router's model of the L's inner edges alone. Each
is a contact of zero area between a pin and an obstruction that exists only
in the database, and the GDS has no shape on the far side of the edge. No
short or spacing fault was found at any of the 52 places, so the floorplan
and the pin placement stay as they are. Pulling the pins back from the edge
would only turn each short into a spacing marker against the obstruction, as
the table above shows, and the pins would then stop short of the edge where
the top level's wires meet them.

Counting in the route stage
---------------------------

The block "Count the router markers" of the route stage now sources
``flow/mangerite/markers.tcl`` and calls ``count_pin_markers`` with the
stage's report, the revision's pin-order file and the outline. For every pin
that the pin file puts on ``inner_east`` or ``inner_north``, it accepts
exactly one marker of this kind:

- kind ``Short``, with the sources ``net:PORT obstruction:`` and nothing else
- on the pin's layer
- across the edge from one database unit inside to one outside it
- along the edge within the pin's span (its centre plus and minus half the
  layer's width)

A missing marker, a second one for the same pin, a marker of any other kind
or place, a line of the report or the pin file that cannot be read, and a
missing report all stop the stage. The count is printed by edge and kind.
Revision A's run on the copy printed::

    markers: 52 router markers in .../reports/route_check.rpt
    markers: inner_east  Short against the notch obstruction:  52 markers for  52 pins
    markers: inner_north Short against the notch obstruction:   0 markers for   0 pins
    markers: elsewhere   any other kind: 0
    route: router markers by edge and kind: inner_east Short 52, inner_north Short 0

The former block accepted any short against an obstruction within 10 nm of
either inner edge, and passed a report with a pin's marker missing.

Revision B puts the same pins on the north-facing inner edge, on Metal2 or
Metal4, and the same count applies with its pin-order file. To see the
markers of that edge, the 52 pins were moved on a copy of the routed
database to the north-facing edge, from 10.08 um east of the corner at
3.36 um, on Metal4 and Metal2 in turn (a probe placement, not the revision B
order), and the band along the edge was checked. It gave 52 shorts of the
same kind, 2 nm across y = 548.94 um, and no other marker.

Tests
-----

``tclsh tests/markers/run.tcl`` runs the count on revision A's report (a
copy of the route stage's report above) with ``mangerite_reva.pins``, and on
the north-edge probe (``tests/markers/north_probe.tcl`` writes its report and
pins). Both pass, with 52 markers each. Seventeen spoiled inputs must fail,
and each does: a second marker for one pin, an extra spacing marker
elsewhere, a missing marker on either edge, an empty report, a spacing marker
or a short with another net in place of the short, a marker naming the
neighbouring pin's net, on another layer, reaching 1 nm into the notch or
outside the pin's span, each report against the other edge's pins, an unread
line at the top of the report, a marker cut short at the end, a missing
report, and an unread line in the pin file. The run ends with
``19 passed, 0 failed``.

The block itself was run in a layout session on the copy of the routed
database. It passed with 52 markers, and stopped with a Metal Spacing marker
when ``ink_out_data[0]`` was pulled back 5 nm from the edge.

Not checked
-----------

- The whole route stage was not run again with the new block.
- No revision B report has been counted yet. Its pin-order file is read by
  the count (52 pins on ``inner_north``), and the probe shows the markers of
  that edge, but the count on the ECO's own check remains to be seen.
- The count takes a pin's net to carry the port's name, as every pin net in
  the DEF does. A renamed net would fail the count, not pass it.
- The GDS's ``prBoundary`` (189/4) is the die's bounding rectangle and covers
  the notch, unlike the L of the hand-off abstract.
