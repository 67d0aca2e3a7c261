# Worst-path record of a sign-off run

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
RECORD ?= runs/worst-paths-reva.rst
PATHS_DIR_DEFAULT = $(BUILD)/paths/$(notdir $(SIGNOFF_RUN))
PATHS_DIR ?= $(PATHS_DIR_DEFAULT)
PATHS_THREADS ?= 2
PATHS_DEF ?= $(OUT)/final/$(DESIGN).def
OPEN_RUN ?= openroad -no_init -exit

PATHS_SLOW := slow_1p08V_125C
PATHS_FAST := fast_1p32V_m40C
PATHS_REPORTS := $(foreach mode,func shift,$(PATHS_DIR)/$(mode)/$(PATHS_SLOW)/setup.rpt $(PATHS_DIR)/$(mode)/$(PATHS_FAST)/hold.rpt)
PATHS_COMMAND = make worst-paths SIGNOFF_RUN=$(SIGNOFF_RUN) RECORD=$(RECORD)$(if $(filter-out $(PATHS_DIR_DEFAULT),$(PATHS_DIR)), PATHS_DIR=$(PATHS_DIR))

.PHONY: worst-paths
worst-paths: $(RECORD)

# Time one mode at one corner
# Sign-off's own setup.rpt and hold.rpt list five paths to a path group, which
# can leave out some of the ten worst endpoints, so each mode is timed again on
# the run's own parasitics with ten paths to a group. The layout is not a
# prerequisite, so that this target never starts the layout stages, and the
# session fails on a layout newer than the run's parasitics.
$(PATHS_DIR)/%.rpt: flow/mangerite/worst_paths.tcl constraints/$(DESIGN)_$$(word 1,$$(subst /, ,$$*)).sdc \
		constraints/$(DESIGN)_func_body.tcl $(SIGNOFF_RUN)/parasitics/$$(word 2,$$(subst /, ,$$*)).spef
	@test -f $(PATHS_DEF) || { echo "worst-paths: no layout $(PATHS_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "worst-paths: $(word 1,$(subst /, ,$*)) $(word 3,$(subst /, ,$*)) at $(word 2,$(subst /, ,$*)), $(PATHS_THREADS) threads"
	SIGNOFF_RUN=$(SIGNOFF_RUN) DEF=$(PATHS_DEF) PATHS_MODE=$(word 1,$(subst /, ,$*)) PATHS_CORNER=$(word 2,$(subst /, ,$*)) \
		PATHS_REPORT=$@ THREADS=$(PATHS_THREADS) $(OPEN_RUN) -threads $(PATHS_THREADS) flow/mangerite/worst_paths.tcl \
		> $(basename $@).log 2>&1 || { grep -E "^worst_paths:|Error" $(basename $@).log; exit 1; }
	@grep "^worst_paths:" $(basename $@).log

# Classify the paths and write the excerpt
$(RECORD): $(PATHS_REPORTS) scripts/worst_paths.py
	python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --reports $(PATHS_DIR) \
		--command "$(PATHS_COMMAND)" --output $@
