DRC with the kit's extra rules
==============================

The sign-off runs leave the kit's extra rule decks out, as the configuration
states for a block of over 10,000 cells. They ran once on each revision's
released GDS, by the command that ``make drc-extra`` runs (``signoff run signoff/mangerite.toml
-D decks=extra --only drc``, and ``-D variant=revb`` for revision B, with
``signoff/mangerite-160.toml`` for grade 160, ``make drc-extra GRADE=160``):

================= ================================ ================================ ==========================
Revision          GDS (SHA-256)                    Output                           Result
================= ================================ ================================ ==========================
A, 1.0            ``e1c2801b...`` (commit dc65656) build/signoff/reva-drc-extra     PASS, 3 of 3 items, 779 s
B, 1.0            ``e36483b3...`` (commit 1f5311c) build/signoff/revb-drc-extra     PASS, 3 of 3 items, 1107 s
A, 1.1            ``3a50cb9d...`` (commit c4efadf) build/signoff/drc-extra-reva     PASS, 3 of 3 items, 887 s
B, 1.1            ``de1c543d...`` (commit c4efadf) build/signoff/drc-extra-revb     PASS, 3 of 3 items, 886 s
A, 1.2, grade 140 ``d8a63ed4...`` (commit 392bb78) build/signoff/drc-extra-reva     PASS, 3 of 3 items, 1161 s
B, 1.2, grade 140 ``5f56e3de...`` (commit 392bb78) build/signoff/drc-extra-revb     PASS, 3 of 3 items, 1190 s
A, 1.2, grade 160 ``1d8e62e6...`` (commit 392bb78) build/signoff/drc-extra-160-reva PASS, 3 of 3 items, 1141 s
B, 1.2, grade 160 ``3faf6c45...`` (commit 392bb78) build/signoff/drc-extra-160-revb PASS, 3 of 3 items, 1206 s
rect, 1.4         ``95bfb0b5...`` (commit 73ffbc7) build/signoff/drc-extra-rect     PASS, 3 of 3 items, 1844 s
================= ================================ ================================ ==========================

From the revision A run::

    PASS  drc          3 of 3 items passed, 779 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The clean build of release 1.0 (commit ec6798c) wrote both GDS files again
with the same SHA-256 sums, so these runs hold for it and were not repeated.
Release 1.1 changed both layouts, so both revisions ran again on the GDS of
the whole runs in ``runs/recovery-1.1.rst``. Release 1.2 changed grade 140's
layouts and added grade 160's, so all four ran on the GDS of the whole runs
in ``runs/speed-grade-160.rst``, two at a time at three threads each.
Release 1.4 added the rectangular derivative, whose GDS of the whole run in
``runs/rect.rst`` ran once (``make drc-extra-rect``), at two threads beside
other runs.

Every marker database of all nine runs (front end, back end, wells and the
six extra decks) holds no item, so no rule broke and none is listed. The kit's
macros are black boxes there, and density was not checked.
