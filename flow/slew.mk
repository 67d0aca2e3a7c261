# Transition limit study
# The cell-table study reads the routed netlist's cells. The margin study
# compares the slow-corner slews of the global routes with those of the
# sign-off extraction of the whole run named by SLEW_RUN.
SLEW_DIR := $(BUILD)/slew_limits$(GRADE_SUFFIX)
SLEW_RUN ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
.PHONY: slew-tables slew-margin
slew-tables: $(FINAL)/$(DESIGN).v scripts/slew_tables.py
	@mkdir -p $(SLEW_DIR)
	python3 scripts/slew_tables.py --netlist $< --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib --out $(SLEW_DIR)

slew-margin: $(OUT)/5_route.odb scripts/slew_margin.py $(FLOW_DIR)/slew_dump.tcl
	@mkdir -p $(SLEW_DIR)
	@test -f $(SLEW_RUN)/layout/final.odb || { echo "slew-margin: no sign-off layout in $(SLEW_RUN)"; exit 1; }
	SLEW_DB=$(OUT)/5_1_global_route.odb SLEW_OUT=$(SLEW_DIR)/global_route_slews.tsv \
		$(PNR_RUN) $(FLOW_DIR)/slew_dump.tcl > $(SLEW_DIR)/global_route_slews.log 2>&1 \
		|| { tail -20 $(SLEW_DIR)/global_route_slews.log; exit 1; }
	SLEW_DB=$(SLEW_RUN)/layout/final.odb SLEW_SPEF=$(SLEW_RUN)/parasitics/slow_1p08V_125C.spef \
		SLEW_LENGTHS=$(SLEW_DIR)/routed_lengths.csv SLEW_OUT=$(SLEW_DIR)/signoff_slews.tsv \
		openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/slew_dump.tcl > $(SLEW_DIR)/signoff_slews.log 2>&1 \
		|| { tail -20 $(SLEW_DIR)/signoff_slews.log; exit 1; }
	python3 scripts/slew_margin.py $(SLEW_DIR)/global_route_slews.tsv $(SLEW_DIR)/signoff_slews.tsv \
		$(SLEW_DIR)/routed_lengths.csv --out $(SLEW_DIR)/slew_margin.txt

# Release record figures
# Placed cells by kind from a routed DEF, and power by group from a whole
# sign-off run (KIND_DEF and POWER_RUN name others).
KIND_DEF ?= $(FINAL)/$(DESIGN).def
POWER_RUN ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
.PHONY: cells-by-kind power-by-group
cells-by-kind:
	python3 scripts/cells_by_kind.py $(KIND_DEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef

power-by-group:
	python3 scripts/power_by_group.py $(POWER_RUN)

# Worst slews by pin class at every corner, on the sign-off extraction of SLEW_RUN
# Each class is judged against its limit. SLEW_LIMIT_SCALE scales the
# limits, so that a tighter one shows the check failing.
SLEW_LIMIT_SCALE ?= 1.0
SLEW_CLASS_DIR = $(SLEW_DIR)/$(notdir $(SLEW_RUN))
.PHONY: slew-classes slew-classes-revb
slew-classes: scripts/slew_classes.py $(FLOW_DIR)/slew_dump.tcl
	@mkdir -p $(SLEW_CLASS_DIR)
	@test -f $(SLEW_RUN)/layout/final.odb || { echo "slew-classes: no sign-off layout in $(SLEW_RUN)"; exit 1; }
	for corner in slow typ fast; do \
		spef=$$(ls $(SLEW_RUN)/parasitics/$${corner}_*.spef) || exit 1; \
		SLEW_CORNER=$$corner SLEW_DB=$(SLEW_RUN)/layout/final.odb SLEW_SPEF=$$spef SLEW_OUT=$(SLEW_CLASS_DIR)/slews_$$corner.tsv \
			openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/slew_dump.tcl > $(SLEW_CLASS_DIR)/slews_$$corner.log 2>&1 \
			|| { tail -20 $(SLEW_CLASS_DIR)/slews_$$corner.log; exit 1; }; \
	done
	python3 scripts/slew_classes.py slow=$(SLEW_CLASS_DIR)/slews_slow.tsv typ=$(SLEW_CLASS_DIR)/slews_typ.tsv \
		fast=$(SLEW_CLASS_DIR)/slews_fast.tsv --limit-scale $(SLEW_LIMIT_SCALE) --out $(SLEW_CLASS_DIR)/slew_classes.txt

slew-classes-revb:
	$(MAKE) --no-print-directory slew-classes SLEW_RUN=$(SIGNOFF_OUT)/$(RUN_NAME)-revb

# Tie nets by kind, with their routed wire (TIE_DB names another database)
TIE_DB ?= $(OUT)/5_route.odb
.PHONY: tie-wires
tie-wires:
	TIE_DB=$(TIE_DB) $(PNR_RUN) $(FLOW_DIR)/tie_wires.tcl 2>&1 | grep "^tie_wires:"

# Power and IR drop over the streaming window
# The configuration's [power] section averages over the steady window that
# the workload run prints, so this repeats the window figures of a whole run
# on the grade's revision A layout, with no other check.
POWER_WINDOW_OUT := $(SIGNOFF_OUT)/power-window$(GRADE_SUFFIX)
.PHONY: power-window
power-window:
	@test -f $(FINAL)/$(DESIGN).def || { echo "power-window: no layout $(FINAL)/$(DESIGN).def"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -j $(THREADS) --out $(POWER_WINDOW_OUT)
	python3 scripts/power_by_group.py $(POWER_WINDOW_OUT)
