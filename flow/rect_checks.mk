# Own checks of the rectangular derivative
# Each check reads the derivative's built files as they stand and starts no
# layout stage. The settings file goes over the L's wherever a check reads
# the settings, so the rectangle is judged by its own outline, pins, regions
# and utilization target. The function is eco1's, so the RTL, the bench and
# the equivalence reference are the patched copy's at grade 140.

RECT_DESIGN := $(ECO1_SOURCE)/design.json
RECT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RECT_DESIGN)'))['files']))")
RECT_ECO1 := $(BUILD)/$(DESIGN)-eco1
RECT_FINAL := $(RECT)/final
RECT_SPEF := $(RECT_FINAL)/$(DESIGN).spef
RECT_SETTINGS_FILES := $(FLOW_DIR)/setup.tcl $(RECT_SETTINGS)
RECT_ENV := OUT_DIR=$(RECT) NETLIST=$(RECT_NETLIST) SDC=$(RECT_SDC) REVB_SDC=$(REVB_FUNC_SDC) \
	PIN_FILE=$(RECT_PINS) LAYOUT_SETTINGS=$(RECT_SETTINGS)
RECT_SLEW_RUN ?= $(SIGNOFF_OUT)/$(DESIGN)-rect

.PHONY: own-checks-rect check-floorplan-rect check-floorplan-rect-fault check-place-rect check-clock-rect
.PHONY: check-tm2-rect port-timing-rect check-scan-rect check-xprop-rect tie-wires-rect check-equivalence-rect
.PHONY: check-lef-rect check-lef-rect-fault slew-classes-rect

own-checks-rect:
	@$(call own_check,check-place-rect)
	@$(call own_check,check-floorplan-rect)
	@$(call own_check,check-clock-rect)
	@$(call own_check,check-tm2-rect)
	@$(call own_check,port-timing-rect)
	@$(call own_check,check-scan-rect)
	@$(call own_check,check-xprop-rect)
	@$(call own_check,check-lef-rect)
	@$(call own_check,check-views-constraints-rect)
	@$(call own_check,check-views-models-rect)
	@$(call own_check,route-trial-rect)
	@$(call own_check,check-ir-shift-rect)
	@$(call own_check,check-em-rect)
	@$(call own_check,slew-classes-rect)
	@$(call own_check,tie-wires-rect)
	@$(call own_check,check-equivalence-rect)

# Floorplan and scan of the first placement
# RECT_PLACED_DEF checks another copy of the placed layout.
RECT_PLACED_DEF ?= $(RECT)/3_place.def
check-floorplan-rect:
	python3 scripts/check_floorplan.py --def $(RECT_PLACED_DEF) --settings $(RECT_SETTINGS_FILES) \
		--pins $(RECT_PINS) --chains $(RECT)/scan_chains.txt --lef $(LAYOUT_LEFS)

# The check must fail on a copy of the placement that overfills the rectangle
# The idle cells raise the utilization about 5 points over the placed figure,
# past the derivative's own target, and the failure must name that target
# rather than the L's 53%.
check-floorplan-rect-fault:
	@mkdir -p $(RECT)/faults
	cp $(RECT)/3_place.def $(RECT)/faults/crowded_place.def
	python3 tests/faults/add_idle_cells.py $(RECT)/faults/crowded_place.def
	@if $(MAKE) --no-print-directory check-floorplan-rect RECT_PLACED_DEF=$(RECT)/faults/crowded_place.def \
			> $(RECT)/faults/crowded_place.log 2>&1; then \
		cat $(RECT)/faults/crowded_place.log; echo "check-floorplan-rect-fault: the check passed an overfilled rectangle"; exit 1; fi
	@grep -A1 "^FAIL" $(RECT)/faults/crowded_place.log
	@grep -q "is outside 60.0 +- 3.0%" $(RECT)/faults/crowded_place.log \
		|| { echo "check-floorplan-rect-fault: the utilization is not reported against 60 +- 3%"; exit 1; }
	@echo "check-floorplan-rect-fault: the check failed on the overfilled rectangle, as it must"

# Placement, constraints, macros, supplies and spare reach
check-place-rect:
	@mkdir -p $(RECT)/logs
	$(RECT_ENV) CHECK_DB=$(RECT)/3_place.odb $(PNR_RUN) $(FLOW_DIR)/checks.tcl > $(RECT)/logs/3_checks.log 2>&1 \
		|| { grep "^checks:" $(RECT)/logs/3_checks.log; tail -5 $(RECT)/logs/3_checks.log; exit 1; }
	@grep "^checks:" $(RECT)/logs/3_checks.log

# Clock trees of the routed layout
# The functional mode is timed with the derivative's own constraints. The
# check writes the extracted parasitics that the port timing reads.
RECT_CLOCK_SDC_func := $(RECT_SDC)
RECT_CLOCK_SDC_shift := constraints/$(DESIGN)_shift.sdc
check-clock-rect:
	@mkdir -p $(RECT)/logs
	@rm -f $(addprefix $(RECT)/reports/clock_check_,$(addsuffix .txt,$(CLOCK_MODES)))
	@status=0; for mode in $(CLOCK_MODES); do \
		sdc=$(RECT_CLOCK_SDC_func); if [ $$mode = shift ]; then sdc=$(RECT_CLOCK_SDC_shift); fi; \
		echo "check-clock-rect: $$mode with $$sdc"; \
		MODE=$$mode MODE_SDC=$$sdc OUT_DIR=$(RECT) openroad -no_init -exit $(FLOW_DIR)/clock_check.tcl \
			> $(RECT)/logs/clock_check_$$mode.log 2>&1 || status=1; \
		grep -E "^clock_check:|passed, .* failed|Error" $(RECT)/logs/clock_check_$$mode.log; \
		grep -qE "^[0-9]+ passed, [0-9]+ failed" $(RECT)/logs/clock_check_$$mode.log || status=1; \
	done; \
	cat $(addprefix $(RECT)/reports/clock_check_,$(addsuffix .txt,$(CLOCK_MODES))) \
		| awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "clock check: %d passed, %d failed\n", p, f}'; \
	exit $$status

# TopMetal2 spacing of the merged layout
check-tm2-rect:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(RECT_FINAL)/$(DESIGN).gds --top $(DESIGN)

# Port timing at revision B's budgets
# Revision A's budget is reported alongside, and px_rst_n and the scan ports
# are timed at their own shares. The clock check writes the parasitics that
# this reads, so it runs first.
port-timing-rect:
	@mkdir -p $(RECT)/logs
	$(RECT_ENV) SDC=$(LAYOUT_SDC) PORT_REVISION=B PORT_CONTROLS=1 \
		TIMING_DB=$(RECT)/5_route.odb TIMING_SPEF=$(RECT_SPEF) \
		$(PNR_RUN) $(FLOW_DIR)/port_timing.tcl > $(RECT)/logs/port_timing.log 2>&1 \
		|| { grep "^port_timing:" $(RECT)/logs/port_timing.log; tail -5 $(RECT)/logs/port_timing.log; exit 1; }
	@grep "^port_timing:" $(RECT)/logs/port_timing.log

# Scan flush through the eight chains of the routed netlist
# RECT_SCAN_NETLIST flushes another netlist, such as a bad copy.
RECT_SCAN_NETLIST ?= $(RECT_FINAL)/$(DESIGN).v
check-scan-rect:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(RECT_SCAN_NETLIST) SCAN_CHAINS=$(RECT)/scan_chains.txt \
		SIM_DIR=$(RECT)/sim

# Control outputs known after reset, on the patched RTL
check-xprop-rect: eco1-source
	$(MAKE) --no-print-directory check-xprop GRADE=140 RTL="$(RECT_RTL)" SIM_DIR=$(RECT)/sim

# Tie nets by kind
tie-wires-rect:
	$(MAKE) --no-print-directory tie-wires TIE_DB=$(RECT)/5_route.odb

# Equivalence of the routed netlist with the patched RTL
# The reference and hints come from grade 140's synthesis of the patched copy.
check-equivalence-rect: eco1-source
	$(MAKE) --no-print-directory equivalence GRADE=140 NETLIST=$(RECT_FINAL)/$(DESIGN).v EQ_DIR=$(RECT)/equivalence/final \
		OUT=$(RECT_ECO1) STAMPS=$(RECT_ECO1)/stamps RTL="$(RECT_RTL)"

# Abstract of the rectangle, with every signal pin on its edge (NOTCH_LEF checks another)
check-lef-rect: check-lef-notch-rect

# The check must fail on a copy of the abstract with an ink-out pin moved 5 um into the block
check-lef-rect-fault:
	@mkdir -p $(VIEWS_DIR)/rect/faults
	cp views/rect/$(DESIGN).lef $(VIEWS_DIR)/rect/faults/pin_off_edge.lef
	python3 tests/faults/move_lef_pin.py $(VIEWS_DIR)/rect/faults/pin_off_edge.lef --pin ink_out_valid --dx -5
	@if $(MAKE) --no-print-directory check-lef-rect NOTCH_LEF=$(VIEWS_DIR)/rect/faults/pin_off_edge.lef \
			> $(VIEWS_DIR)/rect/faults/pin_off_edge.log 2>&1; then \
		cat $(VIEWS_DIR)/rect/faults/pin_off_edge.log; echo "check-lef-rect-fault: the check passed a pin off its edge"; exit 1; fi
	@grep "FAIL" $(VIEWS_DIR)/rect/faults/pin_off_edge.log
	@grep -q "PIN ink_out_valid .* is not on the east edge" $(VIEWS_DIR)/rect/faults/pin_off_edge.log \
		|| { echo "check-lef-rect-fault: the moved pin is not listed"; exit 1; }
	@echo "check-lef-rect-fault: the check failed on the pin off its edge, as it must"

# Worst slews by pin class, on the sign-off extraction of the derivative's whole run
slew-classes-rect:
	$(MAKE) --no-print-directory slew-classes SLEW_RUN=$(RECT_SLEW_RUN)
