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
