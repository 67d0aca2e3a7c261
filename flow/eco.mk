# Revision B ECO
# The ECO in flow/mangerite/eco.tcl starts from revision A's routed database
# and writes revision B into a folder of its own, so revision A's files stay
# as they are. REVB_FROM may name another folder that holds 5_route.odb,
# 5_route.spef and scan_chains.txt of revision A, such as a copy.

REVB := $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-revb
REVB_FROM ?= $(OUT)
REVB_FINAL := $(REVB)/final
REVB_PINS := $(FLOW_DIR)/$(DESIGN)_revb.pins
REVB_FUNC_SDC := constraints/$(DESIGN)_revb_func.sdc
revb_env = OUT_DIR=$(1) SDC=$(REVB_FUNC_SDC) REVB_SDC=$(REVB_FUNC_SDC) PIN_FILE=$(REVB_PINS) \
	ECO_START=$(REVB_FROM)/5_route.odb ECO_START_SPEF=$(REVB_FROM)/5_route.spef
ECO_INPUTS := $(REVB_FROM)/5_route.odb $(REVB_FROM)/5_route.spef $(REVB_PINS) $(LAYOUT_CONSTRAINTS) tools/tools.mk \
	$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/markers.tcl

.PHONY: eco revb-gds eco-repeat check-floorplan-revb port-timing-revb check-tm2-revb check-scan-revb
eco: $(REVB)/5_route.odb
revb-gds: $(REVB_FINAL)/$(DESIGN).gds

# Move the ink-out pins and route their nets again
$(REVB)/5_route.odb: $(call stamp,eco,$(ECO_INPUTS))
	@mkdir -p $(REVB)/logs
	@echo "eco: revision B from $(REVB_FROM)/5_route.odb at $(THREADS) threads"
	$(call revb_env,$(REVB)) $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(REVB)/logs/6_eco.log 2>&1 \
		|| { grep -E "^(eco|markers):|Error" $(REVB)/logs/6_eco.log; exit 1; }
	@grep -E "^(eco|markers):" $(REVB)/logs/6_eco.log

$(REVB_FINAL)/$(DESIGN).def $(REVB_FINAL)/$(DESIGN).v $(REVB_FINAL)/$(DESIGN).spef: $(REVB)/5_route.odb ;
$(STAMPS)/eco.md5: $(REVB_FROM)/5_route.odb

# Merged layout and its picture, as for revision A
$(REVB_FINAL)/$(DESIGN).gds: $(REVB_FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --lef $(LAYOUT_LEFS) --gds $(KIT_GDS) \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $(DESIGN) --out $@ 2>&1 | grep -v "^Warning: No mapping for purpose"
	DEF=$< PNG=$(REVB)/reports/final.png $(PICTURE_RUN) $(REVB)/reports/picture.tcl \
		> $(REVB)/logs/6_picture.log 2>&1 || { tail -10 $(REVB)/logs/6_picture.log; exit 1; }

# Repeat the ECO at the same thread count and compare the DEF
eco-repeat: $(REVB_FINAL)/$(DESIGN).def
	@mkdir -p $(REVB)/repeat/logs
	@echo "eco-repeat: second run into $(REVB)/repeat at $(THREADS) threads"
	$(call revb_env,$(REVB)/repeat) $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(REVB)/repeat/logs/6_eco.log 2>&1 \
		|| { grep -E "^(eco|markers):|Error" $(REVB)/repeat/logs/6_eco.log; exit 1; }
	@grep -h "Using .* thread" $(REVB)/logs/6_eco.log $(REVB)/repeat/logs/6_eco.log | sort -u | \
		awk 'END { if (NR != 1) { print "eco-repeat: FAIL, the runs used different thread counts"; exit 1 } }'
	@if cmp -s $< $(REVB)/repeat/final/$(DESIGN).def; then \
		echo "eco-repeat: the DEF repeats, sha256 $$(sha256sum < $< | cut -c1-16)"; \
	else echo "eco-repeat: FAIL, $< and $(REVB)/repeat/final/$(DESIGN).def differ"; exit 1; fi

# Floorplan check of revision B
# The cells that the ECO placed in a band are admitted there by name, and any
# other cell in a band fails. The utilisation target holds at the first
# placement, so the routed layout's figure is only reported.
check-floorplan-revb: $(REVB_FINAL)/$(DESIGN).def $(REVB_FROM)/scan_chains.txt
	@test -f $(REVB)/reports/eco_band_cells.txt || { echo "check-floorplan-revb: no $(REVB)/reports/eco_band_cells.txt"; exit 1; }
	python3 scripts/check_floorplan.py --def $< --settings $(FLOW_DIR)/setup.tcl \
		--pins $(REVB_PINS) --chains $(REVB_FROM)/scan_chains.txt --lef $(LAYOUT_LEFS) --routed \
		--band-cells $$(cat $(REVB)/reports/eco_band_cells.txt)

# Final parasitics of revision B
# The final layout is extracted as revision A's is by its clock check. The
# ECO stage's own extraction stays in final/, since eco1 on revision B starts
# from it.
REVB_EXTRACTED := $(REVB)/extracted/$(DESIGN).spef
$(REVB_EXTRACTED): $(REVB_FINAL)/$(DESIGN).def $(FLOW_DIR)/extract.tcl
	@mkdir -p $(@D) $(REVB)/logs
	DEF=$< SPEF=$@ openroad -no_init -exit $(FLOW_DIR)/extract.tcl > $(REVB)/logs/extract.log 2>&1 \
		|| { tail -10 $(REVB)/logs/extract.log; exit 1; }
	@grep "^extract:" $(REVB)/logs/extract.log

# Port timing of revision B against the budgets of both revisions
# Revision B's own budget is the one that must be met.
port-timing-revb: $(REVB)/5_route.odb $(REVB_EXTRACTED) $(LAYOUT_CONSTRAINTS) \
		$(FLOW_DIR)/setup.tcl $(FLOW_DIR)/port_timing.tcl
	@mkdir -p $(REVB)/logs
	OUT_DIR=$(REVB) SDC=$(LAYOUT_SDC) REVB_SDC=$(REVB_FUNC_SDC) PORT_REVISION=B \
		TIMING_DB=$(REVB)/5_route.odb TIMING_SPEF=$(REVB_EXTRACTED) \
		$(PNR_RUN) $(FLOW_DIR)/port_timing.tcl > $(REVB)/logs/port_timing.log 2>&1 \
		|| { grep "^port_timing:" $(REVB)/logs/port_timing.log; tail -5 $(REVB)/logs/port_timing.log; exit 1; }
	@grep "^port_timing:" $(REVB)/logs/port_timing.log

# TopMetal2 spacing and scan flush of revision B
check-tm2-revb: $(REVB_FINAL)/$(DESIGN).gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $< --top $(DESIGN)

check-scan-revb: $(REVB_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$< SCAN_CHAINS=$(REVB_FROM)/scan_chains.txt
