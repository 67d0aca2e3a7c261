# Base layout figures for eco1

# Time and query both revisions of the grade
# Each revision's routed layout is timed in mode func on the parasitics of
# its own sign-off run, setup at the slow corner and hold at the fast one,
# one session a corner. The layout that the run extracted is read, and it
# must match the routed DEF of the build folder. That DEF is not a
# prerequisite, so that this target never starts the layout stages.
ECO1_MEASURE_DIR ?= $(BUILD)/eco1-measure$(GRADE_SUFFIX)
ECO1_MEASURE_THREADS ?= 2
ECO1_MEASURE_TOOL ?= openroad -no_init -exit
ECO1_MEASURE_RUN_reva ?= $(SIGNOFF_OUT)/$(RUN_NAME)-reva
ECO1_MEASURE_RUN_revb ?= $(SIGNOFF_OUT)/$(RUN_NAME)-revb
ECO1_MEASURE_DEF_reva ?= $(OUT)/final/$(DESIGN).def
ECO1_MEASURE_DEF_revb ?= $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-revb/final/$(DESIGN).def
ECO1_MEASURE_SDC_reva := constraints/$(DESIGN)_func.sdc
ECO1_MEASURE_SDC_revb := constraints/$(DESIGN)_revb_func.sdc
ECO1_MEASURE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ECO1_MEASURE_REPORTS := $(foreach revision,reva revb,$(foreach corner,$(ECO1_MEASURE_CORNERS),\
	$(ECO1_MEASURE_DIR)/$(revision)_$(corner).tsv))

# Compare the routed DEF with the run's layout
# The two differ only in the order and wrapping of the GROUPS members, so the
# section is compared as a sorted list of words.
eco1_measure_groups = sed -n '/^GROUPS /,/^END GROUPS/p' $(1) | tr -s ' \n' '\n' | sort
eco1_measure_rest = sed '/^GROUPS /,/^END GROUPS/d' $(1)

define eco1_measure_session
$(ECO1_MEASURE_DIR)/$(1)_$(2).tsv: flow/mangerite/eco1_measure.tcl $(ECO1_MEASURE_SDC_$(1)) \
		constraints/$(DESIGN)_func_body.tcl constraints/$(DESIGN)_grades.tcl \
		$(ECO1_MEASURE_RUN_$(1))/layout/final.def $(ECO1_MEASURE_RUN_$(1))/parasitics/$(2).spef
	@test -f $(ECO1_MEASURE_DEF_$(1)) || { echo "eco1-measure: no layout $(ECO1_MEASURE_DEF_$(1))"; exit 1; }
	@cmp -s <($(call eco1_measure_rest,$(ECO1_MEASURE_DEF_$(1)))) \
			<($(call eco1_measure_rest,$(ECO1_MEASURE_RUN_$(1))/layout/final.def)) && \
		cmp -s <($(call eco1_measure_groups,$(ECO1_MEASURE_DEF_$(1)))) \
			<($(call eco1_measure_groups,$(ECO1_MEASURE_RUN_$(1))/layout/final.def)) || \
		{ echo "eco1-measure: $(ECO1_MEASURE_DEF_$(1)) is not the layout of $(ECO1_MEASURE_RUN_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	@echo "eco1-measure: grade $(GRADE) $(1) func at $(2) from $(ECO1_MEASURE_RUN_$(1)), $(ECO1_MEASURE_THREADS) threads"
	GRADE=$(GRADE) SIGNOFF_RUN=$(ECO1_MEASURE_RUN_$(1)) DEF=$(ECO1_MEASURE_RUN_$(1))/layout/final.def \
		SDC=$(ECO1_MEASURE_SDC_$(1)) ECO1_LAYOUT=$(GRADE)-$(1) ECO1_CORNER=$(2) ECO1_REPORT=$$@.part \
		THREADS=$(ECO1_MEASURE_THREADS) $(ECO1_MEASURE_TOOL) -threads $(ECO1_MEASURE_THREADS) \
		flow/mangerite/eco1_measure.tcl > $$(basename $$@).log 2>&1 || \
		{ grep -E "^eco1_measure:|Error" $$(basename $$@).log; rm -f $$@.part; exit 1; }
	@grep "^eco1_measure:" $$(basename $$@).log
	@mv $$@.part $$@
endef
$(foreach revision,reva revb,$(foreach corner,$(ECO1_MEASURE_CORNERS),\
	$(eval $(call eco1_measure_session,$(revision),$(corner)))))

# Join the sessions into tables
.PHONY: eco1-measure
eco1-measure: $(ECO1_MEASURE_REPORTS) scripts/eco1_measure.py
	python3 scripts/eco1_measure.py $(ECO1_MEASURE_REPORTS) --out $(ECO1_MEASURE_DIR)/eco1_measure.rst
