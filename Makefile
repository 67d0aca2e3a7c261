# Mangerite-CME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

DESIGN := mangerite
BUILD := build
THREADS ?= 8

# Speed grade
# Grade 140 is the 140 MHz grade of release 1.1 and builds in build/mangerite;
# another grade builds in folders of its own (make GRADE=160). The grade's
# clock period and uncertainty stand in constraints/mangerite_grades.tcl,
# which every tool that reads the constraints takes by GRADE.
GRADES := 140 160
GRADE ?= 140
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
export GRADE
GRADE_SUFFIX := $(if $(filter 140,$(GRADE)),,-$(GRADE))
OUT := $(BUILD)/$(DESIGN)$(GRADE_SUFFIX)
STAMPS := $(BUILD)/stamps$(GRADE_SUFFIX)

# Installed kit and flow platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# Helper procedures of the sign-off command, which the constraints source
SIGNOFF_SDC_DIR ?= /opt/signoff

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a stage is
# redone after a change of content and never after a mere touch or a fresh clone.
# Usage: a target depends on $(call stamp,NAME,FILES) and on nothing else of FILES;
# $(call stamp_in,FOLDER,NAME,FILES) keeps the stamp in another folder.
stamp = $(call stamp_in,$(STAMPS),$(1),$(2))
stamp_in = $(1)/$(2).md5$(eval $(call stamp_rule_in,$(1),$(2),$(3)))
# Each run writes its digest to a file of its own first, so that makes that
# run side by side never share one.
define stamp_rule_in
$(1)/$(2).md5: FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); cat $(3) | md5sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp $(2) changed"; fi
endef

.PHONY: FORCE all test
FORCE:

all: test

# Sign-off command
# Each grade has its own configuration, and its runs are named after it.
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_SUFFIX).toml
SIGNOFF_OUT := $(BUILD)/signoff
RUN_NAME := $(DESIGN)$(GRADE_SUFFIX)
# More options for the whole runs, such as --record
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco1.mk
include flow/views.mk
include flow/checks.mk
include flow/paths.mk
include flow/eco1_measure.mk
include flow/rect.mk
include flow/rect_checks.mk
include flow/rect_judge.mk
include flow/pictures.mk
include flow/slew.mk
include tools/power.mk
include flow/power.mk
include flow/trial.mk

# Continuous integration
# The function checks of both grades, the flow through placement with its own checks, the
# equivalence of the placed netlist with the RTL and the early sign-off of
# the placed layout. A failing own check passes only while its key stands in
# signoff/pending.
.PHONY: test test-docs test-model test-markers test-function test-grades test-eco1 test-rect test-flow test-equivalence test-early test-floorplan
test: test-docs test-model test-markers test-function test-grades test-eco1 test-rect test-flow test-equivalence test-early test-floorplan
	@echo "test: every CI check passed"

# Every document must parse without a warning
test-docs:
	python3 scripts/check_docs.py $$(git ls-files '*.rst')

test-model:
	python3 -m pytest -q model

test-markers:
	tclsh tests/markers/run.tcl

test-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

# The other grades' configurations, design descriptions and bench at their periods
test-grades:
	@for grade in $(filter-out $(GRADE),$(GRADES)); do \
		$(MAKE) --no-print-directory test-grade-function GRADE=$$grade || exit 1; \
	done

.PHONY: test-grade-function
test-grade-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function$(GRADE_SUFFIX)

# The metal change eco1: its patched copy, design description and bench
test-eco1: test-eco1-function

test-flow: check-place

test-equivalence: $(OUT)/3_place.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(OUT)/3_place.v

test-early: $(OUT)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(OUT)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

test-floorplan: check-floorplan

# Whole sign-off
# Rebuilds every stage of both grades from the committed files, runs the
# sign-off command and the project's own checks. The grades build side by
# side with make -j 2, each at THREADS threads; 'make signoff-grade' builds
# and judges the grade that GRADE names. A failing own check is reported as pending while
# its key stands in signoff/pending. The clock check writes the extracted
# parasitics that the port timing reads, so it runs first.
own_check = if $(MAKE) --no-print-directory $(1); then echo "own check $(1): pass"; \
	elif grep -qE '^$(1)[[:space:]]' signoff/pending 2>/dev/null; then echo "own check $(1): FAIL, listed as pending"; \
	else echo "own check $(1): FAIL"; exit 1; fi

.PHONY: signoff signoff-grade signoff-reva signoff-revb own-checks own-checks-revb release release-grade drc-extra drc-extra-eco1
# The patched copy of eco1 is made once, ahead of the grades that share it.
# The derivative shares grade 140's synthesis of the patched copy, which is
# therefore made ahead of the jobs that run side by side.
signoff:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth GRADE=140
	$(MAKE) --no-print-directory signoff-grades signoff-derivative

.PHONY: signoff-grades
signoff-grades: $(addprefix signoff-grade-,$(GRADES))

signoff-grade-%:
	$(MAKE) --no-print-directory -j 1 signoff-grade GRADE=$*

.PHONY: signoff-derivative
signoff-derivative:
	$(MAKE) --no-print-directory -j 1 signoff-rect
	$(MAKE) --no-print-directory -j 1 own-checks-rect

signoff-grade:
	$(MAKE) --no-print-directory -j 1 signoff-reva signoff-revb
	$(MAKE) --no-print-directory -j 1 own-checks own-checks-revb
	$(MAKE) --no-print-directory -j 1 signoff-reva-eco1 signoff-revb-eco1
	$(MAKE) --no-print-directory -j 1 own-checks-eco1

signoff-reva: gds
	$(MAKE) --no-print-directory views-reva
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(RUN_NAME)-reva

signoff-revb: gds
	$(MAKE) --no-print-directory eco revb-gds
	$(MAKE) --no-print-directory views-revb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(RUN_NAME)-revb

# Equivalence of each revision's routed netlist with the RTL
.PHONY: check-equivalence check-equivalence-revb
check-equivalence:
	$(MAKE) --no-print-directory equivalence NETLIST=$(OUT)/final/$(DESIGN).v EQ_DIR=$(OUT)/equivalence/final

check-equivalence-revb:
	$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-revb/final/$(DESIGN).v \
		EQ_DIR=$(BUILD)/$(DESIGN)$(GRADE_SUFFIX)-revb/equivalence/final

own-checks:
	@$(call own_check,check-place)
	@$(call own_check,check-floorplan)
	@$(call own_check,check-clock)
	@$(call own_check,check-tm2)
	@$(call own_check,port-timing)
	@$(call own_check,check-scan)
	@$(call own_check,check-xprop)
	@$(call own_check,check-lef-notch-reva)
	@$(call own_check,check-views-constraints-reva)
	@$(call own_check,slew-classes)
	@$(call own_check,check-equivalence)

own-checks-revb:
	@$(call own_check,eco-repeat)
	@$(call own_check,check-floorplan-revb)
	@$(call own_check,check-tm2-revb)
	@$(call own_check,port-timing-revb)
	@$(call own_check,check-scan-revb)
	@$(call own_check,check-lef-notch-revb)
	@$(call own_check,check-views-constraints-revb)
	@$(call own_check,slew-classes-revb)
	@$(call own_check,check-equivalence-revb)

# Release runs of both grades and revisions, with every check and nothing open
release:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory release-grades release-derivative

.PHONY: release-derivative
release-derivative:
	$(MAKE) --no-print-directory -j 1 release-rect

.PHONY: release-grades
release-grades: $(addprefix release-grade-,$(GRADES))

release-grade-%:
	$(MAKE) --no-print-directory -j 1 release-grade GRADE=$*

release-grade:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(SIGNOFF_OUT)/release$(GRADE_SUFFIX)-reva
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb --release -j $(THREADS) --out $(SIGNOFF_OUT)/release$(GRADE_SUFFIX)-revb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=reva-eco1 $(ECO1_SIGNOFF_ARGS) --release -j $(THREADS) \
		--out $(SIGNOFF_OUT)/release$(GRADE_SUFFIX)-reva-eco1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb-eco1 $(ECO1_SIGNOFF_ARGS) --release -j $(THREADS) \
		--out $(SIGNOFF_OUT)/release$(GRADE_SUFFIX)-revb-eco1

# DRC with the kit's extra rules, once on each released layout of the grade
drc-extra:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D decks=extra --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/drc-extra$(GRADE_SUFFIX)-reva
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb -D decks=extra --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/drc-extra$(GRADE_SUFFIX)-revb

drc-extra-eco1: eco1-source
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=reva-eco1 $(ECO1_SIGNOFF_ARGS) -D decks=extra --only drc -j $(THREADS) \
		--out $(SIGNOFF_OUT)/drc-extra$(GRADE_SUFFIX)-reva-eco1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb-eco1 $(ECO1_SIGNOFF_ARGS) -D decks=extra --only drc -j $(THREADS) \
		--out $(SIGNOFF_OUT)/drc-extra$(GRADE_SUFFIX)-revb-eco1
