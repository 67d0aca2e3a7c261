# Hand-off views
# The views of a revision are made from its routed database and final files as
# they stand, and no layout stage is started from here. VIEWS_SOURCE names
# another folder that holds 5_route.odb and final/, such as a copy.

VIEW_REVISIONS ?= reva revb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_DIR := $(BUILD)/views
VIEWS_SOURCE_reva := $(OUT)
VIEWS_SOURCE_revb := $(REVB)
VIEWS_FUNC_SDC_reva := constraints/$(DESIGN)_func.sdc
VIEWS_FUNC_SDC_revb := constraints/$(DESIGN)_revb_func.sdc
VIEWS_SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
VIEWS_SDC_BODY := constraints/$(DESIGN)_func_body.tcl
VIEWS_GRADES := constraints/$(DESIGN)_grades.tcl
VIEWS_NAME_reva := revision A
VIEWS_NAME_revb := revision B
VIEWS_NAME_func := functional mode
VIEWS_NAME_shift := scan shift mode

# Block constraints
# Each mode's constraints are timed once more in a layout session of each
# corner, which writes the early and late arrival at the reference register
# that the sign-off helper picks for each clock. The block constraints are the
# mode's files with those figures in place of the helper.
VIEWS_MODES := func shift
VIEWS_DEFAULT_CORNER := $(firstword $(VIEW_CORNERS))
STA_RUN := sta -no_init -exit

# The platform has one set of extraction rules, at nominal RC, so the three
# corners' SPEF files are extracted alike.
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_SCRIPTS := flow/views.mk $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_lef.tcl $(FLOW_DIR)/views_corner.tcl \
	$(FLOW_DIR)/views_arrival.tcl $(FLOW_DIR)/views_shift.tcl constraints/$(DESIGN)_views.sdc scripts/check_lef_notch.py \
	$(FLOW_DIR)/setup.tcl
NOTCH_CHECK = python3 scripts/check_lef_notch.py --settings $(FLOW_DIR)/setup.tcl --macro $(DESIGN)
# A derivative names its own abstract check (VIEWS_LEF_CHECK_<revision>) and
# more inputs of its views, such as its settings file (VIEWS_INPUTS_<revision>).

# Shipped databases
# Only these folders get scan shift models and the model check. The grade 160
# eco1 folders share the revision names with grade 140.
VIEWS_SHIPPED := reva-eco1 revb-eco1 rect
MODEL_HOST := $(DESIGN)_host

.PHONY: views check-lef-notch check-views-constraints
views: $(addprefix views-,$(VIEW_REVISIONS))
check-lef-notch: $(addprefix check-lef-notch-,$(VIEW_REVISIONS))
check-views-constraints: $(addprefix check-views-constraints-,$(VIEW_REVISIONS))

# Run one layout session at a time, each at THREADS threads
.NOTPARALLEL: views views-reva views-revb views-reva-eco1 views-revb-eco1 views-rect

# Rules of one revision
# $(1) is the revision, $(2) its build folder of views, $(3) the folder that
# holds its routed database and final files, $(4) the base revision whose
# constraints and pin order it has, and $(5) its committed folder.
define views_rules
$(1)_constraints := $$(VIEWS_FUNC_SDC_$(4)) $$(VIEWS_SDC_BODY) $$(VIEWS_SHIFT_SDC) $$(VIEWS_GRADES)
VIEWS_MODE_SDC_$(1)_func := $$(VIEWS_FUNC_SDC_$(4))
VIEWS_MODE_SDC_$(1)_shift := $$(VIEWS_SHIFT_SDC)
$(1)_mode_sdcs := $$(foreach mode,$$(VIEWS_MODES),$$(mode):$$(VIEWS_MODE_SDC_$(1)_$$(mode)))
$(1)_arrivals := $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEW_CORNERS),$(2)/arrival/$$(mode)_$$(corner).txt))
$(1)_block_sdcs := $$(foreach mode,$$(VIEWS_MODES),$(2)/constraints/$$(DESIGN)_$(4)_$$(mode)_block.sdc)
$(1)_check_sdcs = $$(or $$(BLOCK_SDC_DIR),$(2)/constraints)
$(1)_check_dir = $$(or $$(CHECK_DIR),$(2)/constraints_check)
$(1)_pins := $$(FLOW_DIR)/$$(DESIGN)_$(4).pins
$(1)_sources := $(3)/5_route.odb $(addprefix $(3)/final/$$(DESIGN).,def v gds)
$(1)_lef_check = $$(or $$(VIEWS_LEF_CHECK_$(1)),$$(NOTCH_CHECK))
$(1)_large := $(addprefix $(2)/$$(DESIGN).,gds def v) $$(foreach corner,$$(VIEW_CORNERS),$(2)/$$(DESIGN)_$$(corner).spef)
$(1)_libs := $$(foreach corner,$$(VIEW_CORNERS),$(2)/$$(DESIGN)_$$(corner).lib)
$(1)_shipped := $$(filter $(1),$$(VIEWS_SHIPPED))
$(1)_shift_libs := $$(if $$($(1)_shipped),$$(foreach corner,$$(VIEW_CORNERS),$(2)/$$(DESIGN)_shift_$$(corner).lib))
$(1)_small := $(2)/$$(DESIGN).lef $$($(1)_libs) $$($(1)_shift_libs) $$($(1)_block_sdcs) $(2)/$$(notdir $$($(1)_pins)) \
	$(2)/MANIFEST.sha256

.PHONY: views-$(1) check-lef-notch-$(1) check-lef-notch-fault-$(1)
.PHONY: check-views-constraints-$(1) check-views-constraints-fault-$(1)
views-$(1): $$($(1)_small)
	rm -rf $(5)
	@mkdir -p $(5)/constraints
	cp $(2)/$$(DESIGN).lef $$($(1)_libs) $$($(1)_shift_libs) $(2)/$$(notdir $$($(1)_pins)) $(2)/MANIFEST.sha256 $(5)/
	cp $$($(1)_block_sdcs) $(5)/constraints/
	@echo "views-$(1): small views copied to $(5), large views in $(2)"

# Digest of the inputs, rewritten only when their content changes
$(2)/inputs.md5: FORCE
	@missing="$$(strip $$(foreach file,$$($(1)_sources) $$($(1)_constraints) $$($(1)_pins) $$(VIEWS_INPUTS_$(1)),$$(if $$(wildcard $$(file)),,$$(file))))"; \
	if [ -n "$$$$missing" ]; then echo "views-$(1): missing $$$$missing"; exit 1; fi
	@mkdir -p $$(@D)
	@cat $$($(1)_sources) $$($(1)_constraints) $$($(1)_pins) $$(VIEWS_SCRIPTS) $$(VIEWS_RCX_RULES) $$(VIEWS_INPUTS_$(1)) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views-$(1): inputs from $(3) changed"; fi

# Copies of the final layout and netlist
$(2)/$$(DESIGN).%: $(2)/inputs.md5
	cp $(3)/final/$$(DESIGN).$$* $$@

# SPEF, timing models and clock arrivals of each corner, each in a session of its own
# A shipped folder's shift model reads the SPEF that the corner's functional
# session has just written.
$$($(1)_libs) $$($(1)_shift_libs) $$(foreach corner,$$(VIEW_CORNERS),$(2)/$$(DESIGN)_$$(corner).spef) $$($(1)_arrivals) &: \
		$(2)/inputs.md5
	@mkdir -p $(2)/arrival
	@for corner in $$(VIEW_CORNERS); do \
		echo "views-$(1): timing views at $$$$corner, $$(THREADS) threads"; \
		VIEWS_REV=$(1) VIEWS_CORNER=$$$$corner VIEWS_DB=$(3)/5_route.odb VIEWS_DIR=$(2) \
		VIEWS_RCX_RULES=$$(VIEWS_RCX_RULES) VIEWS_BLOCK_SDC=$$(VIEWS_FUNC_SDC_$(4)) \
			$$(PNR_RUN) $$(FLOW_DIR)/views.tcl > $(2)/views_$$$$corner.log 2>&1 \
			|| { tail -20 $(2)/views_$$$$corner.log; exit 1; }; \
		grep "^views:" $(2)/views_$$$$corner.log; \
		for pair in $$($(1)_mode_sdcs); do \
			mode=$$$${pair%%:*}; log=$(2)/arrival/$$$${mode}_$$$$corner.log; \
			echo "views-$(1): $$$$mode clock arrivals at $$$$corner"; \
			VIEWS_REV=$(1) VIEWS_CORNER=$$$$corner VIEWS_MODE=$$$$mode VIEWS_MODE_SDC=$$$${pair#*:} \
			VIEWS_DB=$(3)/5_route.odb VIEWS_DIR=$(2) VIEWS_ARRIVAL=$(2)/arrival/$$$${mode}_$$$$corner.txt \
				$$(PNR_RUN) $$(FLOW_DIR)/views_arrival.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
			grep "^views_arrival:" $$$$log; \
		done; \
		if [ -n "$$($(1)_shipped)" ]; then \
			echo "views-$(1): shift timing model at $$$$corner, $$(THREADS) threads"; \
			VIEWS_REV=$(1) VIEWS_CORNER=$$$$corner VIEWS_DB=$(3)/5_route.odb VIEWS_SPEF=$(2)/$$(DESIGN)_$$$$corner.spef \
			VIEWS_MODE_SDC=$$(VIEWS_SHIFT_SDC) VIEWS_MODEL=$(2)/$$(DESIGN)_shift_$$$$corner.lib \
				$$(PNR_RUN) $$(FLOW_DIR)/views_shift.tcl > $(2)/views_shift_$$$$corner.log 2>&1 \
				|| { tail -20 $(2)/views_shift_$$$$corner.log; exit 1; }; \
			grep "^views_shift:" $(2)/views_shift_$$$$corner.log; \
		fi; \
	done

# Abstract with the notch free on every layer, or of the whole rectangle
$(2)/$$(DESIGN).lef: $(2)/inputs.md5
	@echo "views-$(1): abstract, $$(THREADS) threads"
	VIEWS_REV=$(1) VIEWS_DB=$(3)/5_route.odb VIEWS_LEF=$$@ \
		$$(PNR_RUN) $$(FLOW_DIR)/views_lef.tcl > $(2)/views_lef.log 2>&1 \
		|| { tail -20 $(2)/views_lef.log; exit 1; }
	@grep "^views_lef:" $(2)/views_lef.log
	$$($(1)_lef_check) $$@

# Block constraints of each mode, with the default corner first
$(2)/constraints/$$(DESIGN)_$(4)_%_block.sdc: $$($(1)_arrivals) scripts/block_sdc.py
	python3 scripts/block_sdc.py --sdc $$(VIEWS_MODE_SDC_$(1)_$$*) --grades $$(VIEWS_GRADES) --grade $$(GRADE) \
		--helper $$(SIGNOFF_SDC_DIR)/sdc.tcl \
		$$(foreach corner,$$(VIEW_CORNERS),--arrival $$(corner)=$(2)/arrival/$$*_$$(corner).txt) \
		--title "Mangerite $$(VIEWS_NAME_$(1)), $$(VIEWS_NAME_$$*) constraints at grade $$(GRADE)" \
		--target "make views-$(1) GRADE=$$(GRADE)" --output $$@

# Pin order
$(2)/$$(notdir $$($(1)_pins)): $$($(1)_pins) $(2)/inputs.md5
	cp $$< $$@

# Digests of the large views
$(2)/MANIFEST.sha256: $$($(1)_large)
	cd $(2) && sha256sum $$(notdir $$^) > MANIFEST.sha256
	@cat $$@

# Notch check of the committed abstract (NOTCH_LEF checks another)
check-lef-notch-$(1):
	$$($(1)_lef_check) $$(or $$(NOTCH_LEF),$(5)/$$(DESIGN).lef)

# The check must fail on a copy of the abstract with an obstruction planted in the notch
# A derivative with an abstract check of its own has no notch, and plants its own fault.
ifeq ($$(VIEWS_LEF_CHECK_$(1)),)
check-lef-notch-fault-$(1):
	@mkdir -p $(2)/faults
	sed '/^  OBS/,/^  END/ s/^\(    LAYER Metal3 ;\)$$$$/\1\n      RECT  1500 900 1600 1000 ;/' \
		$(5)/$$(DESIGN).lef > $(2)/faults/notch_obstruction.lef
	@if $$(NOTCH_CHECK) $(2)/faults/notch_obstruction.lef > $(2)/faults/notch_obstruction.log; then \
		cat $(2)/faults/notch_obstruction.log; echo "check-lef-notch-fault-$(1): the check passed a planted obstruction"; exit 1; fi
	@cat $(2)/faults/notch_obstruction.log
	@grep -q "OBS Metal3 RECT 1500 900 1600 1000 lies inside the notch" $(2)/faults/notch_obstruction.log \
		|| { echo "check-lef-notch-fault-$(1): the planted obstruction is not listed"; exit 1; }
	@echo "check-lef-notch-fault-$(1): the check failed on the planted obstruction, as it must"
endif

# Port slack under the block constraints and under the project's
# Each block file is read first by the open timer with nothing else set. Each
# mode is then timed at each corner in two layout sessions, one with the block
# constraints and one with the project's, on the routed database and the
# view's SPEF of that corner. The block constraints take their corner from
# mangerite_corner, which is left unset at the default corner to check the
# default. BLOCK_SDC_DIR checks other block constraints.
check-views-constraints-$(1):
	@rm -rf $$($(1)_check_dir)
	@mkdir -p $$($(1)_check_dir)
	@for file in $$(notdir $$($(1)_block_sdcs)); do \
		sdc=$$($(1)_check_sdcs)/$$$$file; log=$$($(1)_check_dir)/read_$$$${file%.sdc}.log; \
		test -f $$$$sdc || { echo "check-views-constraints-$(1): no $$$$sdc, make views-$(1) first"; exit 1; }; \
		echo "check-views-constraints-$(1): $$$$sdc in the open timer"; \
		VIEWS_NETLIST=$(2)/$$(DESIGN).v CHECK_SDC=$$$$sdc $$(STA_RUN) $$(FLOW_DIR)/views_sdc_read.tcl > $$$$log 2>&1 \
			|| { tail -20 $$$$log; exit 1; }; \
		if grep -E "^(Warning|Error)" $$$$log; then echo "check-views-constraints-$(1): $$$$sdc does not read cleanly"; exit 1; fi; \
		grep "^views_sdc_read:" $$$$log; \
	done
	@for pair in $$($(1)_mode_sdcs); do \
		mode=$$$${pair%%:*}; \
		for corner in $$(VIEW_CORNERS); do \
			for set in project block; do \
				sdc=$$$${pair#*:}; choose=; \
				if [ $$$$set = block ]; then \
					sdc=$$($(1)_check_sdcs)/$$(DESIGN)_$(4)_$$$${mode}_block.sdc; \
					if [ $$$$corner != $$(VIEWS_DEFAULT_CORNER) ]; then choose=$$$$corner; fi; \
				fi; \
				table=$$($(1)_check_dir)/$$$${mode}_$$$${corner}_$$$$set.txt; \
				echo "check-views-constraints-$(1): $$$$mode at $$$$corner with $$$$sdc$$$${choose:+ for $$$$choose}, $$(THREADS) threads"; \
				VIEWS_CORNER=$$$$corner VIEWS_DB=$(3)/5_route.odb CHECK_SPEF=$(2)/$$(DESIGN)_$$$$corner.spef \
				CHECK_SDC=$$$$sdc CHECK_SET=$$$$set CHECK_TABLE=$$$$table CHECK_BLOCK_CORNER=$$$$choose \
				CHECK_LABEL="$(1) $$$$mode $$$$corner $$$$set" \
					$$(PNR_RUN) $$(FLOW_DIR)/views_constraints_check.tcl > $$$${table%.txt}.log 2>&1 \
					|| { tail -20 $$$${table%.txt}.log; exit 1; }; \
				grep "^check_views_constraints:" $$$${table%.txt}.log; \
			done; \
		done; \
	done
	python3 scripts/compare_port_slack.py --folder $$($(1)_check_dir) --revision $(1)$$(GRADE_SUFFIX) \
		--modes $$(VIEWS_MODES) --corners $$(VIEW_CORNERS)

# The check must fail on a copy of the block constraints with one arrival figure 50 ps late
check-views-constraints-fault-$(1):
	@rm -rf $(2)/faults/constraints
	@mkdir -p $(2)/faults/constraints
	cp $$($(1)_block_sdcs) $(2)/faults/constraints/
	python3 tests/faults/shift_arrival_figure.py $(2)/faults/constraints/$$(DESIGN)_$(4)_func_block.sdc \
		--clock px_clk --corner $$(VIEWS_DEFAULT_CORNER) --figure late --shift 0.05
	@if $$(MAKE) --no-print-directory check-views-constraints-$(1) BLOCK_SDC_DIR=$(2)/faults/constraints \
			CHECK_DIR=$(2)/faults/constraints_check > $(2)/faults/wrong_arrival.log 2>&1; then \
		cat $(2)/faults/wrong_arrival.log; \
		echo "check-views-constraints-fault-$(1): the check passed a wrong arrival figure"; exit 1; fi
	@grep "check_views_constraints: FAIL" $(2)/faults/wrong_arrival.log | tail -8
	@grep -q "port slacks differ from the project's" $(2)/faults/wrong_arrival.log \
		|| { echo "check-views-constraints-fault-$(1): the wrong figure is not reported"; exit 1; }
	@echo "check-views-constraints-fault-$(1): the check failed on the wrong arrival figure, as it must"

# Port slack of each timing model against the project's
# Each model of a shipped folder is timed alone in a layout session, as one
# instance in a host netlist with ports of the same names, with the corner's
# cells and the mode's block constraints as they are. Their derates, clock
# uncertainty and boundary drive stay, the drive of the clock ports too,
# because the model's clock-to-output arcs carry no derate and no arc carries
# the uncertainty or the clock drive. The tables are compared with those that
# check-views-constraints-$(1) writes, which is run first where one is
# missing. MODEL_DIR checks other models.
ifneq ($$($(1)_shipped),)
$(1)_models = $$(or $$(MODEL_DIR),$(2))
$(1)_models_check = $$(or $$(MODEL_CHECK_DIR),$(2)/models_check)
.PHONY: check-views-models-$(1) check-views-models-fault-$(1) views-wrong-shift-model-$(1)
check-views-models-$(1):
	@(for mode in $$(VIEWS_MODES); do for corner in $$(VIEW_CORNERS); do \
		test -f $$($(1)_check_dir)/$$$${mode}_$$$${corner}_project.txt || exit 1; done; done) \
		|| $$(MAKE) --no-print-directory check-views-constraints-$(1)
	@rm -rf $$($(1)_models_check)
	@mkdir -p $$($(1)_models_check)
	@for mode in $$(VIEWS_MODES); do \
		for corner in $$(VIEW_CORNERS); do \
			case $$$$mode in func) name=$$(DESIGN)_$$$$corner;; *) name=$$(DESIGN)_$$$${mode}_$$$$corner;; esac; \
			model=$$($(1)_models)/$$$$name.lib; host=$$($(1)_models_check)/host_$$$${mode}_$$$$corner.v; \
			sdc=$$($(1)_check_sdcs)/$$(DESIGN)_$(4)_$$$${mode}_block.sdc; \
			table=$$($(1)_models_check)/$$$${mode}_$$$${corner}_model.txt; choose=; \
			if [ $$$$corner != $$(VIEWS_DEFAULT_CORNER) ]; then choose=$$$$corner; fi; \
			test -f $$$$model || { echo "check-views-models-$(1): no $$$$model, make views-$(1) first"; exit 1; }; \
			project=$$($(1)_check_dir)/$$$${mode}_$$$${corner}_project.txt; \
			test -f $$$$project || { echo "check-views-models-$(1): no $$$$project, make check-views-constraints-$(1) first"; exit 1; }; \
			echo "check-views-models-$(1): $$$$model with $$$$sdc$$$${choose:+ for $$$$choose}"; \
			python3 scripts/model_wrapper.py $$$$model --cell $$(DESIGN) --top $$(MODEL_HOST) --output $$$$host || exit 1; \
			VIEWS_CORNER=$$$$corner CHECK_MODEL=$$$$model CHECK_HOST=$$$$host CHECK_SDC=$$$$sdc CHECK_TABLE=$$$$table \
			CHECK_LEF=$(2)/$$(DESIGN).lef CHECK_BLOCK_CORNER=$$$$choose CHECK_LABEL="$(1)$$(GRADE_SUFFIX) $$$$mode $$$$corner" \
				$$(PNR_RUN) $$(FLOW_DIR)/views_model_check.tcl > $$$${table%.txt}.log 2>&1 \
				|| { tail -20 $$$${table%.txt}.log; exit 1; }; \
			if grep -iE "^(\[)?(warning|error)" $$$${table%.txt}.log; then \
				echo "check-views-models-$(1): $$$$model does not read cleanly"; exit 1; fi; \
			grep "^check_views_models:" $$$${table%.txt}.log; \
		done; \
	done
	python3 scripts/compare_model_slack.py --models $$($(1)_models_check) --project $$($(1)_check_dir) \
		$$(foreach mode,$$(VIEWS_MODES),--sdc $$(mode)=$$($(1)_check_sdcs)/$$(DESIGN)_$(4)_$$(mode)_block.sdc) \
		--revision $(1)$$(GRADE_SUFFIX) --modes $$(VIEWS_MODES) --corners $$(VIEW_CORNERS)

# Shift model of the default corner from the functional constraints, into WRONG_MODEL_DIR
views-wrong-shift-model-$(1):
	@mkdir -p $$(WRONG_MODEL_DIR)
	VIEWS_REV=$(1) VIEWS_CORNER=$$(VIEWS_DEFAULT_CORNER) VIEWS_DB=$(3)/5_route.odb \
	VIEWS_SPEF=$(2)/$$(DESIGN)_$$(VIEWS_DEFAULT_CORNER).spef VIEWS_MODE_SDC=$$(VIEWS_FUNC_SDC_$(4)) \
	VIEWS_MODEL=$$(WRONG_MODEL_DIR)/$$(DESIGN)_shift_$$(VIEWS_DEFAULT_CORNER).lib \
		$$(PNR_RUN) $$(FLOW_DIR)/views_shift.tcl > $$(WRONG_MODEL_DIR)/wrong_shift_model.log 2>&1 \
		|| { tail -20 $$(WRONG_MODEL_DIR)/wrong_shift_model.log; exit 1; }
	@grep "^views_shift:" $$(WRONG_MODEL_DIR)/wrong_shift_model.log

# The check must fail on a copy of the models whose slow shift model was written in functional mode
# In functional mode px_rst_n is bounded without a hold check, and only scan
# shift times its hold, so the wrong model has no hold arc on it.
check-views-models-fault-$(1):
	@rm -rf $(2)/faults/models $(2)/faults/models_check
	@mkdir -p $(2)/faults/models
	cp $$($(1)_libs) $$($(1)_shift_libs) $(2)/faults/models/
	$$(MAKE) --no-print-directory views-wrong-shift-model-$(1) WRONG_MODEL_DIR=$(2)/faults/models
	@if $$(MAKE) --no-print-directory check-views-models-$(1) MODEL_DIR=$(2)/faults/models \
			MODEL_CHECK_DIR=$(2)/faults/models_check > $(2)/faults/wrong_mode_model.log 2>&1; then \
		cat $(2)/faults/wrong_mode_model.log; \
		echo "check-views-models-fault-$(1): the check passed a shift model of the wrong mode"; exit 1; fi
	@grep "check_views_models: FAIL" $(2)/faults/wrong_mode_model.log | tail -8
	@grep -q "FAIL $(1)$$(GRADE_SUFFIX) shift $$(VIEWS_DEFAULT_CORNER) px_rst_n hold: no path in the model" \
		$(2)/faults/wrong_mode_model.log \
		|| { echo "check-views-models-fault-$(1): the missing shift hold of px_rst_n is not reported"; exit 1; }
	@if grep "check_views_models: FAIL" $(2)/faults/wrong_mode_model.log \
			| grep -v -e "FAIL $(1)$$(GRADE_SUFFIX) shift $$(VIEWS_DEFAULT_CORNER)" -e "FAIL $(1)$$(GRADE_SUFFIX): "; then \
		echo "check-views-models-fault-$(1): the check failed on a model that was not planted"; exit 1; fi
	@echo "check-views-models-fault-$(1): the check failed on the shift model of the wrong mode, as it must"
endif
endef

$(foreach revision,reva revb,$(eval $(call views_rules,$(revision),$(VIEWS_DIR)/$(revision)$(GRADE_SUFFIX),$(or $(VIEWS_SOURCE),$(VIEWS_SOURCE_$(revision))),$(revision),views/$(revision)$(GRADE_SUFFIX))))

# Views of the metal change eco1 on each revision
VIEWS_NAME_reva-eco1 := revision A with eco1
VIEWS_NAME_revb-eco1 := revision B with eco1
$(foreach revision,reva revb,$(eval $(call views_rules,$(revision)-eco1,$(VIEWS_DIR)/$(revision)$(GRADE_SUFFIX)-eco1,$(ECO1_DIR_$(revision)),$(revision),views/$(revision)$(GRADE_SUFFIX)-eco1)))

# Views of the rectangular derivative, at grade 140 only
# It has revision B's constraints and a pin order, abstract check and
# settings of its own.
ifeq ($(GRADE),140)
VIEWS_NAME_rect := rectangular derivative
VIEWS_FUNC_SDC_rect := constraints/$(DESIGN)_revb_func.sdc
VIEWS_INPUTS_rect := $(FLOW_DIR)/rect.tcl
VIEWS_LEF_CHECK_rect = python3 scripts/check_lef_notch.py --settings $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/rect.tcl \
	--pins $(FLOW_DIR)/$(DESIGN)_rect.pins --macro $(DESIGN)
$(eval $(call views_rules,rect,$(VIEWS_DIR)/rect,$(or $(VIEWS_SOURCE),$(BUILD)/$(DESIGN)-rect),rect,views/rect))
endif
