# Rectangular derivative
# A new layout of the eco1 function in a plain 1.6:1 rectangle, at grade 140
# only. It takes grade 140's synthesis of the patched copy, revision B's
# constraints (pixel ports at 50%), its own pin order, floorplan script and
# settings, and runs every other stage of the flow in build/mangerite-rect
# with stamps of its own, so the released layouts stay as they are.

RECT := $(BUILD)/$(DESIGN)-rect
RECT_NETLIST := $(BUILD)/$(DESIGN)-eco1/synth/$(DESIGN).v
RECT_PINS := $(FLOW_DIR)/$(DESIGN)_rect.pins
RECT_SETTINGS := $(FLOW_DIR)/rect.tcl
RECT_SDC := constraints/$(DESIGN)_revb_func.sdc
rect_make = $(MAKE) --no-print-directory GRADE=140 OUT=$(RECT) STAMPS=$(RECT)/stamps \
	NETLIST_SYNTH=$(RECT_NETLIST) LAYOUT_SDC=$(RECT_SDC) LAYOUT_PINS=$(RECT_PINS) \
	FLOORPLAN_SCRIPT=$(FLOW_DIR)/floorplan_rect.tcl LAYOUT_SETTINGS=$(RECT_SETTINGS)

# Pin order
# The pin file is generated and committed. West pins start below the 3D
# column, east pins above the split column, and px_clk lies below the neck.
RECT_PIN_ARGS := --west-start 150.36 --east-start 745.08 --south-start 40.32 --clock 949.92
.PHONY: rect-pins
rect-pins:
	python3 scripts/rect_pins.py $(RECT_PIN_ARGS) --out $(RECT_PINS)

# Layout stages
.PHONY: rect-synth rect-floorplan rect-place rect-cts rect-route rect-gds
rect-synth:
	$(MAKE) --no-print-directory eco1-synth GRADE=140

rect-floorplan rect-place rect-cts rect-route rect-gds: rect-%: rect-synth
	$(rect_make) $*

# Sign-off of the derivative
RECT_CONFIG := signoff/$(DESIGN)-rect.toml
RECT_RUN := $(DESIGN)-rect
.PHONY: signoff-rect release-rect drc-extra-rect test-rect test-rect-function test-rect-early
signoff-rect: eco1-source rect-gds
	$(MAKE) --no-print-directory views-rect
	$(SIGNOFF) run $(RECT_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(RECT_RUN)

release-rect: eco1-source
	$(SIGNOFF) run $(RECT_CONFIG) --release -j $(THREADS) --out $(SIGNOFF_OUT)/release-rect

drc-extra-rect: eco1-source
	$(SIGNOFF) run $(RECT_CONFIG) -D decks=extra --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/drc-extra-rect

# Continuous integration of the derivative
# The patched copy's bench against the derivative's configuration, and the
# early sign-off of its placed layout.
test-rect: test-rect-function test-rect-early

test-rect-function: eco1-source
	$(SIGNOFF) run $(RECT_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci-rect-function

test-rect-early: eco1-source rect-place
	$(SIGNOFF) run $(RECT_CONFIG) --early $(RECT)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-rect-early

# Worst paths of the derivative's sign-off run, by class
.PHONY: rect-worst-paths
rect-worst-paths:
	$(MAKE) --no-print-directory worst-paths SIGNOFF_RUN=$(SIGNOFF_OUT)/$(RECT_RUN) RECORD=runs/worst-paths-rect.rst \
		PATHS_DEF=$(RECT)/final/$(DESIGN).def PATHS_SDC_func=$(RECT_SDC) PATHS_COMMAND="make rect-worst-paths"

# Pictures of the derivative
# The layout picture is drawn from the routed DEF, and the congestion map from
# the global route of the clock tree database, the first global route of the
# chosen floorplan.
.PHONY: rect-pictures
rect-pictures:
	$(rect_make) picture PICTURE_PNG=doc/layout-rect.png
	$(MAKE) --no-print-directory rect-judge JUDGE_DB=$(RECT)/4_cts.odb
	cp $(RECT)/reports/judge_4_cts.png doc/congestion-rect.png
	@echo "rect-pictures: doc/layout-rect.png and doc/congestion-rect.png"
