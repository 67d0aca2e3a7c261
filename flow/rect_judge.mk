# Floorplan measurements

# Read the derivative's databases with its own constraints and settings
# Each target writes into the reports folder beside its database, under the
# database's name, so that two stages of one floorplan can be measured side
# by side. Nothing is written back into a database.
JUDGE_ENV = SDC=$(RECT_SDC) REVB_SDC=$(RECT_SDC) PIN_FILE=$(RECT_PINS) LAYOUT_SETTINGS=$(RECT_SETTINGS)
judge_folder = $(patsubst %/,%,$(dir $(1)))
judge_name = $(call judge_folder,$(1))/reports/$(2)_$(basename $(notdir $(1)))

.PHONY: unit-areas rect-neck rect-judge

# Attribute the standard-cell area to units and stages
UNIT_DB ?= $(BUILD)/$(DESIGN)-eco1/5_route.odb
UNIT_NAME = $(call judge_name,$(UNIT_DB),unit_areas)
unit-areas:
	@test -f $(UNIT_DB) || { echo "unit-areas: no database $(UNIT_DB)"; exit 1; }
	@mkdir -p $(dir $(UNIT_NAME))
	@rm -f $(UNIT_NAME).*
	@echo "unit-areas: $(UNIT_DB) at $(THREADS) threads"
	OUT_DIR=$(call judge_folder,$(UNIT_DB)) DUMP_DB=$(UNIT_DB) DUMP_FILE=$(UNIT_NAME).netlist \
		$(PNR_RUN) flow/mangerite/netlist_dump.tcl > $(UNIT_NAME).log 2>&1 || { tail -20 $(UNIT_NAME).log; exit 1; }
	@grep "^netlist_dump:" $(UNIT_NAME).log
	python3 scripts/unit_areas.py $(UNIT_NAME).netlist --out $(UNIT_NAME).txt

# Count the nets and tracks across the neck
# The neck is taken from the macros of the database and must agree with the
# line that the floorplan stage wrote into its log.
NECK_DB ?= $(RECT)/3_place.odb
NECK_LOG ?= $(call judge_folder,$(NECK_DB))/logs/2_floorplan.log
NECK_NAME = $(call judge_name,$(NECK_DB),neck)
rect-neck:
	@test -f $(NECK_DB) || { echo "rect-neck: no database $(NECK_DB)"; exit 1; }
	@test -f $(NECK_LOG) || { echo "rect-neck: no floorplan log $(NECK_LOG)"; exit 1; }
	@mkdir -p $(dir $(NECK_NAME))
	@rm -f $(NECK_NAME).*
	@echo "rect-neck: $(NECK_DB) at $(THREADS) threads"
	$(JUDGE_ENV) OUT_DIR=$(call judge_folder,$(NECK_DB)) DUMP_DB=$(NECK_DB) DUMP_FILE=$(NECK_NAME).netlist \
		$(PNR_RUN) flow/mangerite/netlist_dump.tcl > $(NECK_NAME).dump.log 2>&1 || { tail -20 $(NECK_NAME).dump.log; exit 1; }
	@grep "^netlist_dump:" $(NECK_NAME).dump.log
	$(JUDGE_ENV) OUT_DIR=$(call judge_folder,$(NECK_DB)) JUDGE_DB=$(NECK_DB) JUDGE_PREFIX=$(NECK_NAME) JUDGE_TIMING=0 \
		$(PNR_RUN) flow/mangerite/rect_judge.tcl > $(NECK_NAME).route.log 2>&1 || { tail -20 $(NECK_NAME).route.log; exit 1; }
	@grep "^judge:" $(NECK_NAME).route.log
	python3 scripts/rect_neck.py --netlist $(NECK_NAME).netlist --route $(NECK_NAME) --log $(NECK_LOG) \
		--out $(NECK_NAME).txt --nets $(NECK_NAME).nets

# Route, time and draw a floorplan
JUDGE_DB ?= $(RECT)/3_place.odb
JUDGE_NAME = $(call judge_name,$(JUDGE_DB),judge)
rect-judge:
	@test -f $(JUDGE_DB) || { echo "rect-judge: no database $(JUDGE_DB)"; exit 1; }
	@mkdir -p $(dir $(JUDGE_NAME))
	@rm -f $(JUDGE_NAME).*
	@echo "rect-judge: $(JUDGE_DB) at $(THREADS) threads"
	$(JUDGE_ENV) OUT_DIR=$(call judge_folder,$(JUDGE_DB)) JUDGE_DB=$(JUDGE_DB) JUDGE_PREFIX=$(JUDGE_NAME) \
		$(PNR_RUN) flow/mangerite/rect_judge.tcl > $(JUDGE_NAME).log 2>&1 || { tail -20 $(JUDGE_NAME).log; exit 1; }
	@grep "^judge:" $(JUDGE_NAME).log
	python3 scripts/rect_judge.py $(JUDGE_NAME) --out $(JUDGE_NAME).txt --tiles $(JUDGE_NAME).tiles
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py $(JUDGE_NAME).tiles --title "$(JUDGE_DB), global route" \
		--out $(JUDGE_NAME).png
