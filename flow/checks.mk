# Project checks outside the layout stages

# Constraint check on the synthesized netlist
# Each mode is read in a session of its own, so that no constraint of one mode
# carries over into the check of the next. CONSTRAINT_EXTRA adds a file to the
# list, which shows a failure on a bad copy.
CONSTRAINT_NETLIST ?= $(OUT)/synth/mangerite.v
CONSTRAINT_SDCS := constraints/mangerite_func.sdc constraints/mangerite_revb_func.sdc constraints/mangerite_shift.sdc
CONSTRAINT_EXTRA ?=
CONSTRAINT_LOGS := $(OUT)/logs

.PHONY: check-constraints
check-constraints: $(CONSTRAINT_NETLIST) flow/mangerite/constraint_check.tcl constraints/mangerite_func_body.tcl \
		$(CONSTRAINT_SDCS) $(CONSTRAINT_EXTRA)
	@mkdir -p $(CONSTRAINT_LOGS)
	@passed=0; failed=0; for sdc in $(CONSTRAINT_SDCS) $(CONSTRAINT_EXTRA); do \
		log=$(CONSTRAINT_LOGS)/constraint_check_$$(basename $$sdc .sdc).log; \
		echo "check-constraints: $$sdc"; \
		NETLIST=$(CONSTRAINT_NETLIST) SDC=$$sdc $(PNR_RUN) flow/mangerite/constraint_check.tcl > $$log 2>&1 \
			&& grep -q "^constraint_check: PASS " $$log && passed=$$((passed + 1)) \
			|| { failed=$$((failed + 1)); grep -q "^constraint_check: FAIL " $$log || tail -5 $$log; }; \
		grep "^constraint_check:" $$log || true; \
	done; \
	echo "check-constraints: $$passed modes passed, $$failed failed"; \
	test $$failed -eq 0
