# Metal change eco1
# The frozen design's RTL, bench, cases and scripts stay as they are. The
# patches in eco/eco1/ apply to a copy of only the files that they change, in
# build/eco1, which both grades share. The patched case generator writes the
# copy's cases, and each grade's design description names the copy's files
# and every unchanged file at its own path. The ECO stage then changes the
# wiring of each routed base database, using spare gates alone.

ECO1_PATCH_DIR := eco/eco1
ECO1_PATCHES := $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO1_TOUCHED := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO1_PATCHES)))
ECO1_SOURCE := $(BUILD)/eco1
ECO1_STAMPS := $(BUILD)/stamps-eco1
ECO1_DESIGN := $(ECO1_SOURCE)/design$(GRADE_SUFFIX).json
ECO1_BENCH_RUNS := +test=level1
ECO1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")

# Layout folders of the grade
ECO1 := $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-eco1
ECO1_REVB := $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-revb-eco1
ECO1_RUN := $(RUN_NAME)-reva-eco1
ECO1_REVB_RUN := $(RUN_NAME)-revb-eco1
ECO1_SIGNOFF_ARGS = -D design_file=$(ECO1_DESIGN)

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)

# Copy the touched files, patch them and generate the copy's cases
# The stamp lies outside the grades' stamp folders, since both grades read
# the one copy.
ECO1_SOURCE_INPUTS := $(ECO1_PATCHES) $(ECO1_TOUCHED) design.json design-160.json scripts/eco_design.py
$(ECO1_SOURCE)/design.json $(ECO1_SOURCE)/design-160.json &: $(call stamp_in,$(ECO1_STAMPS),source,$(ECO1_SOURCE_INPUTS))
	rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)
	@for file in $(ECO1_TOUCHED); do mkdir -p $(ECO1_SOURCE)/$$(dirname $$file); cp $$file $(ECO1_SOURCE)/$$file; done
	@echo "eco1-source: copied $(ECO1_TOUCHED)"
	for patch in $(ECO1_PATCHES); do patch -p1 --batch --forward -d $(ECO1_SOURCE) -i $(abspath $$patch) || exit 1; done
	@if [ -f $(ECO1_SOURCE)/model/gen_cases.py ]; then \
		echo "eco1-source: cases from the patched model"; \
		python3 $(ECO1_SOURCE)/model/gen_cases.py --out $(ECO1_SOURCE)/tests/cases; \
	fi
	python3 scripts/eco_design.py --base design.json --source $(ECO1_SOURCE) $(addprefix --run ,$(ECO1_BENCH_RUNS)) \
		--output $(ECO1_SOURCE)/design.json
	python3 scripts/eco_design.py --base design-160.json --source $(ECO1_SOURCE) $(addprefix --run ,$(ECO1_BENCH_RUNS)) \
		--output $(ECO1_SOURCE)/design-160.json

# Synthesis of the patched RTL, the reference of the equivalence checks
# It builds in the grade's eco1 folder with stamps of its own, so the base
# synthesis and its stamp stay as they are.
eco1-synth: eco1-source
	$(MAKE) --no-print-directory synth OUT=$(ECO1) STAMPS=$(ECO1)/stamps RTL="$(ECO1_RTL)"

# Function checks of the patched copy
.PHONY: test-eco1-function
test-eco1-function: eco1-source
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=reva-eco1 $(ECO1_SIGNOFF_ARGS) --only lock,design,bench -j $(THREADS) \
		--out $(SIGNOFF_OUT)/ci-function$(GRADE_SUFFIX)-eco1

# ECO stage
# Revision A's change starts from the grade's routed database and revision
# B's from revision B's, each into a folder of its own, so the base layouts
# stay as they are.
ECO1_STAGE_INPUTS := $(LAYOUT_CONSTRAINTS) tools/tools.mk $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco1.tcl $(FLOW_DIR)/markers.tcl
ECO1_FROM_reva := $(OUT)
ECO1_FROM_revb := $(REVB)
ECO1_START_SPEF_reva := $(OUT)/5_route.spef
ECO1_START_SPEF_revb := $(REVB)/final/$(DESIGN).spef
ECO1_SDC_reva := $(LAYOUT_SDC)
ECO1_SDC_revb := $(REVB_FUNC_SDC)
ECO1_PINS_reva := $(FLOW_DIR)/$(DESIGN)_reva.pins
ECO1_PINS_revb := $(REVB_PINS)
ECO1_DIR_reva := $(ECO1)
ECO1_DIR_revb := $(ECO1_REVB)
eco1_env = OUT_DIR=$(1) SDC=$(ECO1_SDC_$(2)) PIN_FILE=$(ECO1_PINS_$(2)) \
	ECO_START=$(ECO1_FROM_$(2))/5_route.odb ECO_START_SPEF=$(ECO1_START_SPEF_$(2))

.PHONY: eco1 eco1-reva eco1-revb eco1-gds
eco1: eco1-reva eco1-revb
eco1-reva: $(ECO1)/5_route.odb
eco1-revb: $(ECO1_REVB)/5_route.odb
eco1-gds: $(ECO1)/final/$(DESIGN).gds $(ECO1_REVB)/final/$(DESIGN).gds

# Rules of one revision
# $(1) is the revision.
define eco1_rules
$$(ECO1_DIR_$(1))/5_route.odb: $$(call stamp,eco1-$(1),$$(ECO1_FROM_$(1))/5_route.odb $$(ECO1_START_SPEF_$(1)) \
		$$(ECO1_PINS_$(1)) $$(ECO1_SDC_$(1)) $$(ECO1_STAGE_INPUTS))
	@mkdir -p $$(ECO1_DIR_$(1))/logs
	@echo "eco1: $(1) from $$(ECO1_FROM_$(1))/5_route.odb at $$(THREADS) threads"
	$$(call eco1_env,$$(ECO1_DIR_$(1)),$(1)) $$(PNR_RUN) $$(FLOW_DIR)/eco1.tcl > $$(ECO1_DIR_$(1))/logs/6_eco1.log 2>&1 \
		|| { grep -E "^(eco1|markers):|Error" $$(ECO1_DIR_$(1))/logs/6_eco1.log; exit 1; }
	@grep -E "^(eco1|markers):" $$(ECO1_DIR_$(1))/logs/6_eco1.log

$$(ECO1_DIR_$(1))/final/$$(DESIGN).def $$(ECO1_DIR_$(1))/final/$$(DESIGN).v $$(ECO1_DIR_$(1))/5_route.spef: \
	$$(ECO1_DIR_$(1))/5_route.odb ;
$$(STAMPS)/eco1-$(1).md5: $$(ECO1_FROM_$(1))/5_route.odb

# Merged layout and its picture
$$(ECO1_DIR_$(1))/final/$$(DESIGN).gds: $$(ECO1_DIR_$(1))/final/$$(DESIGN).def scripts/merge_gds.py
	$$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $$< --lef $$(LAYOUT_LEFS) --gds $$(KIT_GDS) \
		--map $$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $$(DESIGN) --out $$@ 2>&1 | grep -v "^Warning: No mapping for purpose"
	DEF=$$< PNG=$$(ECO1_DIR_$(1))/reports/final.png $$(PICTURE_RUN) $$(OUT)/reports/picture.tcl \
		> $$(ECO1_DIR_$(1))/logs/6_picture.log 2>&1 || { tail -10 $$(ECO1_DIR_$(1))/logs/6_picture.log; exit 1; }
endef
$(foreach revision,reva revb,$(eval $(call eco1_rules,$(revision))))

# Equivalence of each routed eco1 netlist with the patched RTL
# The proof takes its hints from the synthesis of the patched RTL. The fault
# target proves revision A's eco1 netlist against the base RTL instead, which
# must fail.
eco1_equivalence = $(MAKE) --no-print-directory equivalence NETLIST=$(1) EQ_DIR=$(2) \
	OUT=$(ECO1) STAMPS=$(ECO1)/stamps RTL="$(3)"
.PHONY: check-equivalence-reva-eco1 check-equivalence-revb-eco1 check-equivalence-eco1-fault
check-equivalence-reva-eco1: eco1-source
	$(call eco1_equivalence,$(ECO1)/final/$(DESIGN).v,$(ECO1)/equivalence/final,$(ECO1_RTL))

check-equivalence-revb-eco1: eco1-source
	$(call eco1_equivalence,$(ECO1_REVB)/final/$(DESIGN).v,$(ECO1_REVB)/equivalence/final,$(ECO1_RTL))

check-equivalence-eco1-fault: eco1-source
	@if $(MAKE) --no-print-directory equivalence NETLIST=$(ECO1)/final/$(DESIGN).v \
			EQ_DIR=$(ECO1)/equivalence/base_rtl > $(ECO1)/logs/equivalence_base_rtl.log 2>&1; then \
		tail -5 $(ECO1)/logs/equivalence_base_rtl.log; \
		echo "check-equivalence-eco1-fault: the eco1 netlist was proved equal to the base RTL"; exit 1; fi
	@grep -E "Found difference|points that differ" $(ECO1)/logs/equivalence_base_rtl.log | cut -c1-200
	@echo "check-equivalence-eco1-fault: the eco1 netlist differs from the base RTL, as it must"

# Repeat the stage at the same thread count and compare the DEF
.PHONY: eco1-repeat-reva eco1-repeat-revb
define eco1_repeat_rule
eco1-repeat-$(1): $$(ECO1_DIR_$(1))/final/$$(DESIGN).def
	@mkdir -p $$(ECO1_DIR_$(1))/repeat/logs
	@echo "eco1-repeat-$(1): second run into $$(ECO1_DIR_$(1))/repeat at $$(THREADS) threads"
	$$(call eco1_env,$$(ECO1_DIR_$(1))/repeat,$(1)) $$(PNR_RUN) $$(FLOW_DIR)/eco1.tcl > $$(ECO1_DIR_$(1))/repeat/logs/6_eco1.log 2>&1 \
		|| { grep -E "^(eco1|markers):|Error" $$(ECO1_DIR_$(1))/repeat/logs/6_eco1.log; exit 1; }
	@grep -h "Using .* thread" $$(ECO1_DIR_$(1))/logs/6_eco1.log $$(ECO1_DIR_$(1))/repeat/logs/6_eco1.log | sort -u | \
		awk 'END { if (NR != 1) { print "eco1-repeat-$(1): FAIL, the runs used different thread counts"; exit 1 } }'
	@if cmp -s $$< $$(ECO1_DIR_$(1))/repeat/final/$$(DESIGN).def; then \
		echo "eco1-repeat-$(1): the DEF repeats, sha256 $$$$(sha256sum < $$< | cut -c1-16)"; \
	else echo "eco1-repeat-$(1): FAIL, $$< and $$(ECO1_DIR_$(1))/repeat/final/$$(DESIGN).def differ"; exit 1; fi
endef
$(foreach revision,reva revb,$(eval $(call eco1_repeat_rule,$(revision))))

# Own checks of the eco1 layouts
# Each runs the base check on the eco1 files through a second make, which is
# told that the eco1 stage's outputs are up to date, so that no layout stage
# starts again. The scan chains are the base's, since no flop moved.
ECO1_BUILT = $(foreach file,5_route.odb 5_route.spef final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).gds,-o $(1)/$(file))
eco1_check = $(MAKE) --no-print-directory $(2) OUT=$(1) STAMPS=$(1)/stamps $(call ECO1_BUILT,$(1))
ECO1_BASE_reva := $(OUT)
ECO1_BASE_revb := $(REVB)
ECO1_PORT_REVISION_reva := A
ECO1_PORT_REVISION_revb := B
ECO1_BAND_CELLS_reva :=
ECO1_BAND_CELLS_revb = $$(cat $(REVB)/reports/eco_band_cells.txt)

.PHONY: own-checks-eco1 own-checks-reva-eco1 own-checks-revb-eco1
own-checks-eco1: own-checks-reva-eco1 own-checks-revb-eco1
	@$(call own_check,check-xprop-eco1)
	@$(call own_check,check-eco1-base-bench)

define eco1_check_rules
.PHONY: check-clock-$(1)-eco1 check-tm2-$(1)-eco1 port-timing-$(1)-eco1 check-scan-$(1)-eco1 check-floorplan-$(1)-eco1
.PHONY: check-place-$(1)-eco1 slew-classes-$(1)-eco1 tie-wires-$(1)-eco1
check-clock-$(1)-eco1:
	$$(call eco1_check,$$(ECO1_DIR_$(1)),check-clock)

check-tm2-$(1)-eco1:
	$$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $$(ECO1_DIR_$(1))/final/$$(DESIGN).gds --top $$(DESIGN)

# The port timing reads the final parasitics that the clock check extracts,
# as for the base, so it runs after it.
port-timing-$(1)-eco1:
	@mkdir -p $$(ECO1_DIR_$(1))/logs
	@test -f $$(ECO1_DIR_$(1))/final/$$(DESIGN).spef || { echo "port-timing-$(1)-eco1: no final parasitics, run check-clock-$(1)-eco1 first"; exit 1; }
	OUT_DIR=$$(ECO1_DIR_$(1)) SDC=$$(LAYOUT_SDC) REVB_SDC=$$(REVB_FUNC_SDC) PORT_REVISION=$$(ECO1_PORT_REVISION_$(1)) \
		TIMING_DB=$$(ECO1_DIR_$(1))/5_route.odb TIMING_SPEF=$$(ECO1_DIR_$(1))/final/$$(DESIGN).spef \
		$$(PNR_RUN) $$(FLOW_DIR)/port_timing.tcl > $$(ECO1_DIR_$(1))/logs/port_timing.log 2>&1 \
		|| { grep "^port_timing:" $$(ECO1_DIR_$(1))/logs/port_timing.log; tail -5 $$(ECO1_DIR_$(1))/logs/port_timing.log; exit 1; }
	@grep "^port_timing:" $$(ECO1_DIR_$(1))/logs/port_timing.log

check-scan-$(1)-eco1:
	$$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$$(ECO1_DIR_$(1))/final/$$(DESIGN).v \
		SCAN_CHAINS=$$(OUT)/scan_chains.txt SIM_DIR=$$(ECO1_DIR_$(1))/sim $$(call ECO1_BUILT,$$(ECO1_DIR_$(1)))

check-floorplan-$(1)-eco1:
	python3 scripts/check_floorplan.py --def $$(ECO1_DIR_$(1))/final/$$(DESIGN).def --settings $$(FLOW_DIR)/setup.tcl \
		--pins $$(ECO1_PINS_$(1)) --chains $$(OUT)/scan_chains.txt --lef $$(LAYOUT_LEFS) --routed \
		--band-cells $$(ECO1_BAND_CELLS_$(1))

check-place-$(1)-eco1:
	@mkdir -p $$(ECO1_DIR_$(1))/logs
	$$(LAYOUT_ENV) SDC=$$(ECO1_SDC_$(1)) CHECK_DB=$$(ECO1_DIR_$(1))/5_route.odb $$(PNR_RUN) $$(FLOW_DIR)/checks.tcl \
		> $$(ECO1_DIR_$(1))/logs/checks.log 2>&1 \
		|| { grep "^checks:" $$(ECO1_DIR_$(1))/logs/checks.log; tail -5 $$(ECO1_DIR_$(1))/logs/checks.log; exit 1; }
	@grep "^checks:" $$(ECO1_DIR_$(1))/logs/checks.log

slew-classes-$(1)-eco1:
	$$(MAKE) --no-print-directory slew-classes SLEW_RUN=$$(SIGNOFF_OUT)/$$(RUN_NAME)-$(1)-eco1

tie-wires-$(1)-eco1:
	$$(MAKE) --no-print-directory tie-wires TIE_DB=$$(ECO1_DIR_$(1))/5_route.odb

own-checks-$(1)-eco1:
	@$$(call own_check,eco1-repeat-$(1))
	@$$(call own_check,check-floorplan-$(1)-eco1)
	@$$(call own_check,check-place-$(1)-eco1)
	@$$(call own_check,check-clock-$(1)-eco1)
	@$$(call own_check,check-tm2-$(1)-eco1)
	@$$(call own_check,port-timing-$(1)-eco1)
	@$$(call own_check,check-scan-$(1)-eco1)
	@$$(call own_check,check-lef-notch-$(1)-eco1)
	@$$(call own_check,check-views-constraints-$(1)-eco1)
	@$$(call own_check,check-views-models-$(1)-eco1)
	@$$(call own_check,route-trial-$(1)$$(GRADE_SUFFIX)-eco1)
	@$$(call own_check,check-ir-shift-$(1)-eco1)
	@$$(call own_check,check-em-$(1)-eco1)
	@$$(call own_check,slew-classes-$(1)-eco1)
	@$$(call own_check,tie-wires-$(1)-eco1)
	@$$(call own_check,check-equivalence-$(1)-eco1)
endef
$(foreach revision,reva revb,$(eval $(call eco1_check_rules,$(revision))))

# Clock nets that the change reached
# Every clock net's wires, sign-off capacitance and worst pin slew at the slow
# corner are compared with the base's, from the whole runs of both and the
# slew dumps of their slew classes, and the coupling that other nets add is
# listed by net.
ECO1_BASE_RUN_reva := $(RUN_NAME)-reva
ECO1_BASE_RUN_revb := $(RUN_NAME)-revb
ECO1_SLOW_SPEF := parasitics/slow_1p08V_125C.spef
.PHONY: eco1-clock-coupling eco1-clock-coupling-reva eco1-clock-coupling-revb
eco1-clock-coupling: eco1-clock-coupling-reva eco1-clock-coupling-revb

define eco1_coupling_rule
eco1-clock-coupling-$(1):
	python3 scripts/clock_coupling.py --base-def $$(ECO1_BASE_$(1))/final/$$(DESIGN).def \
		--def $$(ECO1_DIR_$(1))/final/$$(DESIGN).def \
		--base-spef $$(SIGNOFF_OUT)/$$(ECO1_BASE_RUN_$(1))/$$(ECO1_SLOW_SPEF) \
		--spef $$(SIGNOFF_OUT)/$$(RUN_NAME)-$(1)-eco1/$$(ECO1_SLOW_SPEF) \
		--base-slews $$(SLEW_DIR)/$$(ECO1_BASE_RUN_$(1))/slews_slow.tsv \
		--slews $$(SLEW_DIR)/$$(RUN_NAME)-$(1)-eco1/slews_slow.tsv \
		--out $$(ECO1_DIR_$(1))/reports/eco1_clock_coupling.rpt
endef
$(foreach revision,reva revb,$(eval $(call eco1_coupling_rule,$(revision))))

# Checks of the patched copy on its own
.PHONY: check-xprop-eco1
check-xprop-eco1: eco1-source
	$(MAKE) --no-print-directory check-xprop RTL="$(ECO1_RTL)" SIM_DIR=$(ECO1)/sim

# Sign-off of the eco1 layouts
.PHONY: signoff-eco1 signoff-reva-eco1 signoff-revb-eco1
signoff-eco1: signoff-reva-eco1 signoff-revb-eco1

signoff-reva-eco1: eco1-synth $(ECO1)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory views-reva-eco1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=reva-eco1 $(ECO1_SIGNOFF_ARGS) $(SIGNOFF_ARGS) -j $(THREADS) \
		--out $(SIGNOFF_OUT)/$(ECO1_RUN)

signoff-revb-eco1: eco1-synth $(ECO1_REVB)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory views-revb-eco1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb-eco1 $(ECO1_SIGNOFF_ARGS) $(SIGNOFF_ARGS) -j $(THREADS) \
		--out $(SIGNOFF_OUT)/$(ECO1_REVB_RUN)
