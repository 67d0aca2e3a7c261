# Worst-path record of a sign-off run

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
RECORD ?= runs/worst-paths-reva.rst
PATHS_DIR_DEFAULT = $(BUILD)/paths/$(notdir $(SIGNOFF_RUN))
PATHS_DIR ?= $(PATHS_DIR_DEFAULT)
PATHS_THREADS ?= 2
PATHS_DEF ?= $(OUT)/final/$(DESIGN).def
OPEN_RUN ?= openroad -no_init -exit

# Constraints of each mode; the derivative times func with its own
PATHS_SDC_func ?= constraints/$(DESIGN)_func.sdc
PATHS_SDC_shift ?= constraints/$(DESIGN)_shift.sdc

PATHS_SLOW := slow_1p08V_125C
PATHS_FAST := fast_1p32V_m40C
PATHS_REPORTS := $(foreach mode,func shift,$(PATHS_DIR)/$(mode)/$(PATHS_SLOW)/setup.rpt $(PATHS_DIR)/$(mode)/$(PATHS_FAST)/hold.rpt)
PATHS_COMMAND ?= make worst-paths SIGNOFF_RUN=$(SIGNOFF_RUN) RECORD=$(RECORD)$(if $(filter-out $(PATHS_DIR_DEFAULT),$(PATHS_DIR)), PATHS_DIR=$(PATHS_DIR))

.PHONY: worst-paths
worst-paths: $(RECORD)

# Time one mode at one corner
# Sign-off's own setup.rpt and hold.rpt list five paths to a path group, which
# can leave out some of the ten worst endpoints, so each mode is timed again on
# the run's own parasitics with ten paths to a group. The layout is not a
# prerequisite, so that this target never starts the layout stages, and the
# session fails on a layout newer than the run's parasitics.
$(PATHS_DIR)/%.rpt: flow/mangerite/worst_paths.tcl $$(PATHS_SDC_$$(word 1,$$(subst /, ,$$*))) \
		constraints/$(DESIGN)_func_body.tcl $(SIGNOFF_RUN)/parasitics/$$(word 2,$$(subst /, ,$$*)).spef
	@test -f $(PATHS_DEF) || { echo "worst-paths: no layout $(PATHS_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "worst-paths: $(word 1,$(subst /, ,$*)) $(word 3,$(subst /, ,$*)) at $(word 2,$(subst /, ,$*)), $(PATHS_THREADS) threads"
	SIGNOFF_RUN=$(SIGNOFF_RUN) DEF=$(PATHS_DEF) SDC=$(PATHS_SDC_$(word 1,$(subst /, ,$*))) \
		PATHS_MODE=$(word 1,$(subst /, ,$*)) PATHS_CORNER=$(word 2,$(subst /, ,$*)) \
		PATHS_REPORT=$@ THREADS=$(PATHS_THREADS) $(OPEN_RUN) -threads $(PATHS_THREADS) flow/mangerite/worst_paths.tcl \
		> $(basename $@).log 2>&1 || { grep -E "^worst_paths:|Error" $(basename $@).log; exit 1; }
	@grep "^worst_paths:" $(basename $@).log

# Classify the paths and write the excerpt
$(RECORD): $(PATHS_REPORTS) scripts/worst_paths.py
	python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --reports $(PATHS_DIR) \
		--command "$(PATHS_COMMAND)" --output $@

# Failing endpoints by path class and pipeline stage
# Each revision's routed layout is timed on the parasitics of a whole
# sign-off run at the grade that GRADE names, in both modes, setup at the
# slow corner and hold at the fast one. ENDPOINTS_RUN_reva and _revb name
# other runs, such as an earlier release's.
ENDPOINTS_RUN_reva ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
ENDPOINTS_RUN_revb ?= $(SIGNOFF_OUT)/$(RUN_NAME)-revb
ENDPOINTS_DIR ?= $(BUILD)/endpoints$(GRADE_SUFFIX)
ENDPOINTS_SLACK_MAX ?= 0.0
ENDPOINTS_SDC_reva := constraints/$(DESIGN)_func.sdc
ENDPOINTS_SDC_revb := constraints/$(DESIGN)_revb_func.sdc
ENDPOINTS_CHECKS := func:$(PATHS_SLOW):setup func:$(PATHS_FAST):hold shift:$(PATHS_SLOW):setup shift:$(PATHS_FAST):hold

.PHONY: endpoint-classes
endpoint-classes: flow/mangerite/endpoints.tcl scripts/endpoint_classes.py
	@mkdir -p $(ENDPOINTS_DIR)
	@for revision in reva revb; do \
		run=$$( [ $$revision = reva ] && echo $(ENDPOINTS_RUN_reva) || echo $(ENDPOINTS_RUN_revb) ); \
		func_sdc=$$( [ $$revision = reva ] && echo $(ENDPOINTS_SDC_reva) || echo $(ENDPOINTS_SDC_revb) ); \
		test -f $$run/layout/final.def || { echo "endpoint-classes: no layout in $$run"; exit 1; }; \
		for check in $(ENDPOINTS_CHECKS); do \
			mode=$${check%%:*}; rest=$${check#*:}; corner=$${rest%%:*}; kind=$${rest#*:}; \
			sdc=$$( [ $$mode = func ] && echo $$func_sdc || echo constraints/$(DESIGN)_shift.sdc ); \
			report=$(ENDPOINTS_DIR)/$${revision}_$${mode}_$$kind.tsv; \
			echo "endpoint-classes: $$revision $$mode $$kind at $$corner, grade $(GRADE), from $$run"; \
			SIGNOFF_RUN=$$run DEF=$$run/layout/final.def SDC=$$sdc ENDPOINTS_MODE=$$mode ENDPOINTS_CORNER=$$corner \
				ENDPOINTS_REPORT=$$report ENDPOINTS_SLACK_MAX=$(ENDPOINTS_SLACK_MAX) THREADS=$(PATHS_THREADS) $(OPEN_RUN) -threads $(PATHS_THREADS) \
				flow/mangerite/endpoints.tcl > $${report%.tsv}.log 2>&1 || { grep -E "^endpoints:|Error" $${report%.tsv}.log; exit 1; }; \
			grep "endpoints under" $${report%.tsv}.log; \
		done; \
	done
	python3 scripts/endpoint_classes.py $(foreach revision,reva revb,$(foreach check,$(ENDPOINTS_CHECKS),\
		"$(if $(filter reva,$(revision)),A,B) $(word 1,$(subst :, ,$(check))) $(word 3,$(subst :, ,$(check)))=$(ENDPOINTS_DIR)/$(revision)_$(word 1,$(subst :, ,$(check)))_$(word 3,$(subst :, ,$(check))).tsv")) \
		--out $(ENDPOINTS_DIR)/endpoint_classes.txt
	@cat $(ENDPOINTS_DIR)/endpoint_classes.txt
