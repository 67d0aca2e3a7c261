# Layout flow

FLOW_DIR := flow/$(DESIGN)
NETLIST_SYNTH := $(OUT)/synth/$(DESIGN).v
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS := $(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)
LAYOUT_SDC := constraints/$(DESIGN)_func.sdc
LAYOUT_CONSTRAINTS := $(wildcard constraints/$(DESIGN)_func*.sdc constraints/$(DESIGN)_func*.tcl constraints/$(DESIGN)_revb*.sdc) \
	constraints/$(DESIGN)_grades.tcl
# A derivative names its own pin order, floorplan script and settings file,
# which the layout scripts read over the L's settings.
LAYOUT_PINS ?= $(FLOW_DIR)/$(DESIGN)_reva.pins
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.tcl
LAYOUT_SETTINGS ?=
LAYOUT_ENV := OUT_DIR=$(OUT) NETLIST=$(NETLIST_SYNTH) SDC=$(LAYOUT_SDC) \
	REVB_SDC=constraints/$(DESIGN)_revb_func.sdc PIN_FILE=$(LAYOUT_PINS) \
	$(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS))
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOORPLAN_INPUTS := $(NETLIST_SYNTH) $(LAYOUT_CONSTRAINTS) tools/tools.mk \
	$(FLOW_DIR)/setup.tcl $(FLOORPLAN_SCRIPT) $(FLOW_DIR)/pins.tcl $(LAYOUT_PINS) \
	$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/ties.tcl $(wildcard tools/hooks/floorplan.tcl) $(LAYOUT_SETTINGS)
PLACE_INPUTS := $(OUT)/2_floorplan.odb $(LAYOUT_CONSTRAINTS) tools/tools.mk $(LAYOUT_SETTINGS) \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/cell_ties.tcl \
	$(wildcard tools/hooks/place.tcl)

CTS_INPUTS := $(OUT)/3_place.odb $(LAYOUT_CONSTRAINTS) tools/tools.mk $(LAYOUT_SETTINGS) \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/sram_inputs.tcl $(wildcard tools/hooks/cts.tcl)
ROUTE_INPUTS := $(OUT)/4_cts.odb $(LAYOUT_CONSTRAINTS) tools/tools.mk $(LAYOUT_SETTINGS) \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/markers.tcl $(LAYOUT_PINS) $(FLOW_DIR)/sram_inputs.tcl \
	$(wildcard tools/hooks/route.tcl)
FINAL := $(OUT)/final

KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

.PHONY: floorplan place cts route gds check-place check-floorplan check-clock check-tm2
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
gds: $(FINAL)/$(DESIGN).gds

# Floorplan, pins, scan flops and power grid
$(OUT)/2_floorplan.odb: $(call stamp,floorplan,$(FLOORPLAN_INPUTS))
	@mkdir -p $(OUT)/logs
	@echo "floorplan: $(DESIGN) at $(THREADS) threads"
	$(LAYOUT_ENV) $(PNR_RUN) $(FLOORPLAN_SCRIPT) > $(OUT)/logs/2_floorplan.log 2>&1 \
		|| { tail -30 $(OUT)/logs/2_floorplan.log; exit 1; }
	@grep -E "^(floorplan|pins|ties|scan):|PSM-0040|^Design area" $(OUT)/logs/2_floorplan.log

# Global placement, scan stitch, repair and legalization
$(OUT)/3_place.odb: $(call stamp,place,$(PLACE_INPUTS))
	@mkdir -p $(OUT)/logs
	@echo "place: $(DESIGN) at $(THREADS) threads"
	$(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(OUT)/logs/3_place.log 2>&1 \
		|| { tail -30 $(OUT)/logs/3_place.log; exit 1; }
	@grep -E "^(place|scan|ties):|^Design area" $(OUT)/logs/3_place.log
	DEF=$(OUT)/3_place.def PNG=$(OUT)/reports/place.png $(PICTURE_RUN) $(OUT)/reports/picture.tcl \
		> $(OUT)/logs/3_picture.log 2>&1 || { tail -10 $(OUT)/logs/3_picture.log; exit 1; }

$(OUT)/3_place.def $(OUT)/3_place.v $(OUT)/scan_chains.txt: $(OUT)/3_place.odb ;

# Clock trees, SRAM clocks, and setup and hold repair
$(OUT)/4_cts.odb: $(call stamp,cts,$(CTS_INPUTS))
	@mkdir -p $(OUT)/logs
	@echo "cts: $(DESIGN) at $(THREADS) threads"
	$(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/clock.tcl > $(OUT)/logs/4_cts.log 2>&1 \
		|| { tail -30 $(OUT)/logs/4_cts.log; exit 1; }
	@grep -E "^clock:|^Design area" $(OUT)/logs/4_cts.log

# Global route, repair, antennas, detailed route and fill
$(OUT)/5_2_route.odb: $(call stamp,route,$(ROUTE_INPUTS))
	@mkdir -p $(OUT)/logs
	@echo "route: $(DESIGN) at $(THREADS) threads"
	$(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/route.tcl > $(OUT)/logs/5_route.log 2>&1 \
		|| { tail -30 $(OUT)/logs/5_route.log; exit 1; }
	@grep -E "^route:|^Design area" $(OUT)/logs/5_route.log

$(OUT)/5_2_route.spef $(OUT)/5_2_route.def $(OUT)/5_2_route.v: $(OUT)/5_2_route.odb ;

# Slew and hold fix on the routed wires
# Each round lists the drivers of the nets whose extracted slew lies within
# 15% of a limit, sizes them up and routes their nets again, until the check
# lists none. The check runs in the open timer, whose delay calculation
# matches sign-off's on long nets. A hold fix then repairs the routed layout
# where its hold slack at the fast corner is under 0.03 ns, and leaves it as
# it is otherwise.
FIX_ROUNDS := 3
OPEN_RUN := openroad -no_init -exit
FIX_INPUTS := $(OUT)/5_2_route.odb $(LAYOUT_CONSTRAINTS) tools/tools.mk $(LAYOUT_SETTINGS) \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/fix.tcl $(FLOW_DIR)/slew_check.tcl $(FLOW_DIR)/markers.tcl $(LAYOUT_PINS) \
	$(FLOW_DIR)/hold_fix.tcl $(FLOW_DIR)/sram_inputs.tcl
$(OUT)/5_route.odb: $(call stamp,fix,$(FIX_INPUTS))
	@mkdir -p $(OUT)/logs $(FINAL)
	@echo "fix: $(DESIGN) at $(THREADS) threads, up to $(FIX_ROUNDS) rounds"
	@rm -f $(OUT)/5_3_fix_* $(OUT)/5_4_hold.* $(OUT)/5_2_route.drivers $(OUT)/logs/5_fix_*.log $(OUT)/logs/5_slew_check_*.log
	input=$(OUT)/5_2_route; for round in $$(seq 1 $$(($(FIX_ROUNDS) + 1))); do \
		SLEW_DEF=$$input.def SLEW_DRIVERS=$$input.drivers $(OPEN_RUN) $(FLOW_DIR)/slew_check.tcl \
			> $(OUT)/logs/5_slew_check_$$round.log 2>&1 || { tail -30 $(OUT)/logs/5_slew_check_$$round.log; exit 1; }; \
		grep "^slew_check:" $(OUT)/logs/5_slew_check_$$round.log; \
		if [ ! -s $$input.drivers ]; then break; fi; \
		if [ $$round -gt $(FIX_ROUNDS) ]; then echo "fix: drivers left after $(FIX_ROUNDS) rounds"; break; fi; \
		output=$(OUT)/5_3_fix_$$round; \
		FIX_IN=$$input FIX_OUT=$$output FIX_DRIVERS=$$input.drivers $(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/fix.tcl \
			> $(OUT)/logs/5_fix_$$round.log 2>&1 || { tail -30 $(OUT)/logs/5_fix_$$round.log; exit 1; }; \
		grep -E "^fix:|^Design area" $(OUT)/logs/5_fix_$$round.log; \
		input=$$output; \
		if grep -qE "^fix: no cell resized" $(OUT)/logs/5_fix_$$round.log; then break; fi; \
	done; \
	HOLD_IN=$$input HOLD_OUT=$(OUT)/5_4_hold $(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/hold_fix.tcl \
		> $(OUT)/logs/5_hold_fix.log 2>&1 || { tail -30 $(OUT)/logs/5_hold_fix.log; exit 1; }; \
	grep -E "^hold_fix:|^Design area" $(OUT)/logs/5_hold_fix.log; \
	if [ -f $(OUT)/5_4_hold.odb ]; then input=$(OUT)/5_4_hold; fi; \
	cp $$input.def $(FINAL)/$(DESIGN).def; cp $$input.v $(FINAL)/$(DESIGN).v; \
	cp $$input.spef $(OUT)/5_route.spef; cp $$input.odb $@

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(OUT)/5_route.spef: $(OUT)/5_route.odb ;

# Merged layout and its picture
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --lef $(LAYOUT_LEFS) --gds $(KIT_GDS) \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $(DESIGN) --out $@ 2>&1 | grep -v "^Warning: No mapping for purpose"
	DEF=$< PNG=$(OUT)/reports/final.png $(PICTURE_RUN) $(OUT)/reports/picture.tcl \
		> $(OUT)/logs/6_picture.log 2>&1 || { tail -10 $(OUT)/logs/6_picture.log; exit 1; }

# Picture of the routed layout for the documents
PICTURE_PNG ?= doc/layout$(GRADE_SUFFIX).png
PICTURE_DEF ?= $(FINAL)/$(DESIGN).def
.PHONY: picture
picture:
	DEF=$(PICTURE_DEF) PNG=$(PICTURE_PNG) RESOLUTION=2.44 $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(OUT)/logs/picture.log 2>&1 \
		|| { tail -10 $(OUT)/logs/picture.log; exit 1; }
	@echo "picture: $(PICTURE_PNG) from $(PICTURE_DEF)"

# Order the stamps behind the stages that make their inputs
$(STAMPS)/floorplan.md5: $(NETLIST_SYNTH)
$(STAMPS)/place.md5: $(OUT)/2_floorplan.odb
$(STAMPS)/cts.md5: $(OUT)/3_place.odb
$(STAMPS)/route.md5: $(OUT)/4_cts.odb
$(STAMPS)/fix.md5: $(OUT)/5_2_route.odb

# Checks of the placed design
check-place: $(OUT)/3_place.odb
	$(LAYOUT_ENV) CHECK_DB=$(OUT)/3_place.odb $(PNR_RUN) $(FLOW_DIR)/checks.tcl > $(OUT)/logs/3_checks.log 2>&1 \
		|| { grep "^checks:" $(OUT)/logs/3_checks.log; tail -5 $(OUT)/logs/3_checks.log; exit 1; }
	@grep "^checks:" $(OUT)/logs/3_checks.log

check-floorplan: $(OUT)/3_place.def $(OUT)/scan_chains.txt
	python3 scripts/check_floorplan.py --def $(OUT)/3_place.def --settings $(FLOW_DIR)/setup.tcl \
		--pins $(FLOW_DIR)/$(DESIGN)_reva.pins --chains $(OUT)/scan_chains.txt --lef $(LAYOUT_LEFS)

# Checks of the routed design
# The clock check runs once for each mode, and both runs are summed, so that
# a failure in the first still shows the second.
CLOCK_MODES := func shift
check-clock: $(FINAL)/$(DESIGN).def
	@rm -f $(addprefix $(OUT)/reports/clock_check_,$(addsuffix .txt,$(CLOCK_MODES)))
	@status=0; for mode in $(CLOCK_MODES); do \
		MODE=$$mode OUT_DIR=$(OUT) openroad -no_init -exit $(FLOW_DIR)/clock_check.tcl > $(OUT)/logs/clock_check_$$mode.log 2>&1 || status=1; \
		grep -E "^clock_check:|passed, .* failed|Error" $(OUT)/logs/clock_check_$$mode.log; \
		grep -qE "^[0-9]+ passed, [0-9]+ failed" $(OUT)/logs/clock_check_$$mode.log || status=1; \
	done; \
	cat $(addprefix $(OUT)/reports/clock_check_,$(addsuffix .txt,$(CLOCK_MODES))) \
		| awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "clock check: %d passed, %d failed\n", p, f}'; \
	exit $$status

check-tm2: $(FINAL)/$(DESIGN).gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $< --top $(DESIGN)

# Port timing against the budgets of both revisions
PORT_TIMING_INPUTS := $(OUT)/5_route.odb $(FINAL)/$(DESIGN).spef $(LAYOUT_CONSTRAINTS) \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/port_timing.tcl
.PHONY: port-timing
port-timing: $(PORT_TIMING_INPUTS)
	@mkdir -p $(OUT)/logs
	$(LAYOUT_ENV) TIMING_DB=$(OUT)/5_route.odb TIMING_SPEF=$(FINAL)/$(DESIGN).spef \
		$(PNR_RUN) $(FLOW_DIR)/port_timing.tcl > $(OUT)/logs/port_timing.log 2>&1 \
		|| { grep "^port_timing:" $(OUT)/logs/port_timing.log; tail -5 $(OUT)/logs/port_timing.log; exit 1; }
	@grep "^port_timing:" $(OUT)/logs/port_timing.log
