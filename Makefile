# Mangerite-CME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

DESIGN := mangerite
BUILD := build
OUT := $(BUILD)/$(DESIGN)
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a stage is
# redone after a change of content and never after a mere touch or a fresh clone.
# Usage: a target depends on $(call stamp,NAME,FILES) and on nothing else of FILES.
stamp = $(BUILD)/stamps/$(1).md5$(eval $(call stamp_rule,$(1),$(2)))
define stamp_rule
$(BUILD)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef

.PHONY: FORCE all test
FORCE:

all: test

include tools/tools.mk
include flow/flow.mk
