# Close views of the notch's inner corner
# One window for both revisions, so that the pictures compare: it holds the
# ink-out pins of both, and east of revision B's last pin the room for its
# label. The script fails when it finds no ink-out pin in the window.
NOTCH_WINDOW := 1010 450 1310 750
notch_picture = $(KLAYOUT_PYTHON) scripts/notch_picture.py --gds $(1) --def $(1:.gds=.def) --top $(DESIGN) \
	--window $(NOTCH_WINDOW) --title "Mangerite-CME $(2)" --out $(3)

.PHONY: notch-pictures
notch-pictures: doc/notch-reva$(GRADE_SUFFIX).png doc/notch-revb$(GRADE_SUFFIX).png

doc/notch-reva$(GRADE_SUFFIX).png: $(FINAL)/$(DESIGN).gds scripts/notch_picture.py
	$(call notch_picture,$<,revision A,$@)

doc/notch-revb$(GRADE_SUFFIX).png: $(REVB_FINAL)/$(DESIGN).gds scripts/notch_picture.py
	$(call notch_picture,$<,revision B,$@)

# Routed layout pictures of both revisions of the grade
.PHONY: layout-pictures
layout-pictures:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=doc/layout$(GRADE_SUFFIX).png
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(REVB_FINAL)/$(DESIGN).def PICTURE_PNG=doc/layout-revb$(GRADE_SUFFIX).png

# Close view of the eco1 gates and their new nets
# One window for both grades, so that the pictures compare. It holds every
# gate of the six inks, and the notch east of the inner edge takes the
# legend. The mux of hrdata[8] stands near the loader, outside the window,
# and the legend gives its place.
ECO1_WINDOW := 660 280 1520 1350
ECO1_LEGEND := 1175 1290
.PHONY: eco1-picture
eco1-picture: doc/eco1-$(GRADE).png

doc/eco1-$(GRADE).png: $(ECO1)/final/$(DESIGN).gds scripts/eco1_picture.py
	$(KLAYOUT_PYTHON) scripts/eco1_picture.py --gds $< --def $(ECO1)/final/$(DESIGN).def \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --top $(DESIGN) --window $(ECO1_WINDOW) --legend $(ECO1_LEGEND) \
		--title "Mangerite-CME grade $(GRADE), revision A" --out $@
