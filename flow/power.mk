# Power sheet of the shipped databases
# Each database gets a folder of its own in build/power-sheet with the
# activities of three windows from its routed netlist and a layout session
# for each corner and activity. No layout stage is started from here. The
# grade's databases are built under GRADE, so 'make power-sheet' calls the
# grades in turn and then writes the whole sheet.

POWER_SHEET_DIR := $(BUILD)/power-sheet
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_ACTIVITIES := func shift_random shift_alternating
POWER_SHIFT_WINDOWS := random alternating
POWER_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_PERIOD := $(shell echo 'source constraints/$(DESIGN)_grades.tcl; puts $$px_period' | GRADE=$(GRADE) tclsh)
POWER_FILL_SEED ?= 1
POWER_INPUTS := tests/power/scan_shift_power_tb.sv tests/power/window_stop.sv scripts/power_saif.py \
	scripts/power_window.py tools/power.mk flow/power.mk

# Databases of the grade
# Each eco1 database has its base's scan chains, since no flop moved. The
# rectangle is built at grade 140 only and has revision B's constraints.
POWER_NAME_reva := reva$(GRADE_SUFFIX)-eco1
POWER_NAME_revb := revb$(GRADE_SUFFIX)-eco1
POWER_DATABASES := $(POWER_NAME_reva) $(POWER_NAME_revb) $(if $(filter 140,$(GRADE)),rect)
POWER_ROUTED_$(POWER_NAME_reva) := $(ECO1_DIR_reva)
POWER_ROUTED_$(POWER_NAME_revb) := $(ECO1_DIR_revb)
POWER_ROUTED_rect := $(if $(filter 140,$(GRADE)),$(BUILD)/$(DESIGN)-rect)
POWER_CHAINS_$(POWER_NAME_reva) := $(OUT)/scan_chains.txt
POWER_CHAINS_$(POWER_NAME_revb) := $(OUT)/scan_chains.txt
POWER_CHAINS_rect := $(BUILD)/$(DESIGN)-rect/scan_chains.txt
POWER_FUNC_SDC_$(POWER_NAME_reva) := constraints/$(DESIGN)_func.sdc
POWER_FUNC_SDC_$(POWER_NAME_revb) := constraints/$(DESIGN)_revb_func.sdc
POWER_FUNC_SDC_rect := constraints/$(DESIGN)_revb_func.sdc
POWER_LIMITS_$(POWER_NAME_reva) := signoff/$(DESIGN)$(GRADE_SUFFIX).limits.toml
POWER_LIMITS_$(POWER_NAME_revb) := signoff/$(DESIGN)$(GRADE_SUFFIX).limits.toml
POWER_LIMITS_rect := signoff/$(DESIGN)-rect.limits.toml
POWER_SIGNOFF_$(POWER_NAME_reva) := $(SIGNOFF_OUT)/$(ECO1_RUN)
POWER_SIGNOFF_$(POWER_NAME_revb) := $(SIGNOFF_OUT)/$(ECO1_REVB_RUN)
POWER_SIGNOFF_rect := $(SIGNOFF_OUT)/$(DESIGN)-rect

# Fault case
# Revision A's grade 140 database with scan_in[3] held low in the shift
# stimulus, judged at the typical corner alone.
POWER_FAULT := reva-eco1-held-scan-in
POWER_ROUTED_$(POWER_FAULT) := $(if $(filter 140,$(GRADE)),$(BUILD)/$(DESIGN)-eco1)
POWER_CHAINS_$(POWER_FAULT) := $(BUILD)/$(DESIGN)/scan_chains.txt
POWER_FUNC_SDC_$(POWER_FAULT) := constraints/$(DESIGN)_func.sdc
POWER_LIMITS_$(POWER_FAULT) := signoff/$(DESIGN).limits.toml
POWER_SIGNOFF_$(POWER_FAULT) := $(SIGNOFF_OUT)/$(DESIGN)-reva-eco1
POWER_SHIFT_ARGS_$(POWER_FAULT) := +hold_scan_in=3
POWER_CORNERS_$(POWER_FAULT) := typ_1p20V_25C

power_corners = $(or $(POWER_CORNERS_$(1)),$(POWER_CORNERS))

# Digest of one database's inputs
# The routed files are read as they stand, so they are no prerequisites here,
# which would start their layout stages. The digest is rewritten only when
# their content or that of the scripts changes.
power_sources = $(addprefix $(POWER_ROUTED_$(1))/,final/$(DESIGN).v 5_route.odb 5_route.spef) $(POWER_CHAINS_$(1)) \
	$(wildcard $(ECO1_SOURCE)/tb/*) $(POWER_FUNC_SDC_$(1)) $(VIEWS_SHIFT_SDC) constraints/$(DESIGN)_func_body.tcl \
	constraints/$(DESIGN)_grades.tcl $(POWER_INPUTS)
POWER_SESSION_SOURCES := $(FLOW_DIR)/power_corner.tcl $(FLOW_DIR)/views_corner.tcl $(FLOW_DIR)/grid_shapes.tcl
$(POWER_SHEET_DIR)/%/inputs.md5: FORCE
	@test -n "$(POWER_ROUTED_$*)" || { echo "power: $* is no database of grade $(GRADE)"; exit 1; }
	@test -f $(ECO1_SOURCE)/tb/mangerite_tb.sv || { echo "power: no patched bench in $(ECO1_SOURCE)/tb, make eco1-source first"; exit 1; }
	@for file in $(call power_sources,$*); do test -f $$file || { echo "power: $* has no $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@cat $(call power_sources,$*) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: inputs of $* changed"; fi

# Digest of the session scripts
# A change to them starts the sessions again, not the simulations.
$(POWER_SHEET_DIR)/%/sessions.md5: $(POWER_SHEET_DIR)/%/inputs.md5 FORCE
	@cat $< $(POWER_SESSION_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: session scripts of $* changed"; fi

# Activities of one database
# The whole functional run must pass the bench and the whole shift run must
# see every chain shift, before the window runs take their activity. Each
# window run starts its activity at the window's start and ends there too.
$(POWER_SHEET_DIR)/%/sim/activity.done: $(POWER_SHEET_DIR)/%/inputs.md5
	@echo "power: $* activities from $$(date +%T)"
	@mkdir -p $(@D)
	awk '/^chain / { if (match($$5, /\[[0-9]+\]/)) printf "+scan_length_%s=%s\n", substr($$5, RSTART + 1, RLENGTH - 2), $$4 }' \
		$(POWER_CHAINS_$*) > $(@D)/scan_lengths.f
	@test "$$(wc -l < $(@D)/scan_lengths.f)" -eq 8 || { echo "power: $(POWER_CHAINS_$*) does not list 8 chains"; exit 1; }
	@echo "power: $* workload on $(POWER_ROUTED_$*)/final/$(DESIGN).v at px_clk $(POWER_PERIOD) ns"
	$(call power_sim_workload,$(POWER_ROUTED_$*)/final/$(DESIGN).v,+period_ns=$(POWER_PERIOD) \
		$(call power_sim_activity,$(@D)/func_whole.saif,$(POWER_WORKLOAD_SCOPE),0)) > $(@D)/func_whole.log 2>&1 \
		|| { tail -20 $(@D)/func_whole.log; exit 1; }
	@grep -E "^FIGURE stream|^BENCH" $(@D)/func_whole.log
	@grep -q "^BENCH PASS" $(@D)/func_whole.log || { echo "power: the workload failed on $*"; exit 1; }
	read ticks length end <<< "$$(python3 scripts/power_window.py --log $(@D)/func_whole.log --activity $(@D)/func_whole.saif --window stream)"; \
	echo "power: $* functional window of $$length ns, ending at $$end ns"; \
	$(call power_sim_workload,$(POWER_ROUTED_$*)/final/$(DESIGN).v,+period_ns=$(POWER_PERIOD) +stop_ns=$$end \
		$(call power_sim_activity,$(@D)/func_nets.saif,$(POWER_WORKLOAD_SCOPE),$$ticks)) > $(@D)/func_window.log 2>&1 \
		|| { tail -20 $(@D)/func_window.log; exit 1; }; \
	python3 scripts/power_saif.py --netlist $(POWER_ROUTED_$*)/final/$(DESIGN).v --activity $(@D)/func_nets.saif \
		--scope $(subst .,/,$(POWER_WORKLOAD_SCOPE)) --window-ns $$length --out $(@D)/func.saif
	@echo "power: $* shift of random fill, then 0101, at 20 ns $(POWER_SHIFT_ARGS_$*)"
	$(call power_sim_shift,$(POWER_ROUTED_$*)/final/$(DESIGN).v,$(@D)/scan_lengths.f,+fill_seed=$(POWER_FILL_SEED) \
		$(POWER_SHIFT_ARGS_$*) $(call power_sim_activity,$(@D)/shift_whole.saif,$(POWER_SHIFT_SCOPE),0)) \
		> $(@D)/shift_whole.log 2>&1 || { grep -E "^(scan_shift_power|FAIL)" $(@D)/shift_whole.log | tail -20; exit 1; }
	@grep -E "^FIGURE shift|^PASS|^FAIL|passed, .* failed" $(@D)/shift_whole.log
	@grep -q "^8 passed, 0 failed" $(@D)/shift_whole.log || { echo "power: a chain failed to shift on $*"; exit 1; }
	for window in $(POWER_SHIFT_WINDOWS); do \
		read ticks length end <<< "$$(python3 scripts/power_window.py --log $(@D)/shift_whole.log --activity $(@D)/shift_whole.saif --window shift_$$window)"; \
		echo "power: $* shift window $$window of $$length ns, ending at $$end ns"; \
		$(call power_sim_shift,$(POWER_ROUTED_$*)/final/$(DESIGN).v,$(@D)/scan_lengths.f,+fill_seed=$(POWER_FILL_SEED) \
			$(POWER_SHIFT_ARGS_$*) +stop_after=$$window \
			$(call power_sim_activity,$(@D)/shift_$${window}_nets.saif,$(POWER_SHIFT_SCOPE),$$ticks)) \
			> $(@D)/shift_$$window.log 2>&1 || { tail -20 $(@D)/shift_$$window.log; exit 1; }; \
		python3 scripts/power_saif.py --netlist $(POWER_ROUTED_$*)/final/$(DESIGN).v --activity $(@D)/shift_$${window}_nets.saif \
			--scope $(subst .,/,$(POWER_SHIFT_SCOPE)) --window-ns $$length --out $(@D)/shift_$$window.saif || exit 1; \
	done
	@echo "power: $* activities done at $$(date +%T)"
	touch $@

# Layout sessions of one database
# One session for each corner and activity, one at a time, at THREADS threads.
# The sessions of the grid current check also write each rail's network and
# the grid's shapes.
POWER_EM_CORNER := fast_1p32V_m40C
POWER_EM_ACTIVITIES := func shift_alternating
$(POWER_SHEET_DIR)/%/sessions.done: $(POWER_SHEET_DIR)/%/sim/activity.done $(POWER_SHEET_DIR)/%/sessions.md5
	@for corner in $(call power_corners,$*); do \
		for activity in $(POWER_ACTIVITIES); do \
			em=0; for em_activity in $(POWER_EM_ACTIVITIES); do \
				if [ "$$corner $$activity" = "$(POWER_EM_CORNER) $$em_activity" ]; then em=1; fi; \
			done; \
			case $$activity in func) sdc=$(POWER_FUNC_SDC_$*) ;; *) sdc=$(VIEWS_SHIFT_SDC) ;; esac; \
			case $$activity in func) scope=$(subst .,/,$(POWER_WORKLOAD_SCOPE)) ;; *) scope=$(subst .,/,$(POWER_SHIFT_SCOPE)) ;; esac; \
			log=$(@D)/$${corner}_$$activity.log; \
			echo "power: $* $$activity at $$corner, $(THREADS) threads"; \
			/usr/bin/time -f "%e" -o $(@D)/$${corner}_$$activity.seconds \
			env POWER_CORNER=$$corner POWER_ACTIVITY_NAME=$$activity POWER_OUT=$(@D)/$${corner}_$$activity POWER_EM=$$em \
				POWER_DB=$(POWER_ROUTED_$*)/5_route.odb POWER_SPEF=$(POWER_ROUTED_$*)/5_route.spef POWER_SDC=$$sdc \
				POWER_ACTIVITY=$(@D)/sim/$$activity.saif POWER_SCOPE=$$scope POWER_TECH_LEF=$(POWER_TECH_LEF) \
				$(power_layout_run) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep -E "^power_corner: IR" $$log; \
		done; \
	done
	@echo "power: $* sessions done at $$(date +%T)"
	touch $@

# Sheet of one database
# POWER_ARGS gives the script more options.
POWER_ARGS ?=
power_sheet_run = python3 scripts/power_sheet.py --name $(1) --dir $(POWER_SHEET_DIR)/$(1) --chains $(POWER_CHAINS_$(1)) \
	--limits $(POWER_LIMITS_$(1)) --signoff $(POWER_SIGNOFF_$(1))/report.json --corners $(call power_corners,$(1)) \
	--activities $(POWER_ACTIVITIES) $(POWER_ARGS)

$(POWER_SHEET_DIR)/%/sheet.json: $(POWER_SHEET_DIR)/%/sessions.done scripts/power_sheet.py
	$(call power_sheet_run,$*) --out $@

.PHONY: power-sheet power-sheet-grade power-sheet-fault
power-sheet:
	@mkdir -p $(POWER_SHEET_DIR)
	/usr/bin/time -f "%e" -o $(POWER_SHEET_DIR)/grade-140.seconds $(MAKE) --no-print-directory power-sheet-grade GRADE=140
	/usr/bin/time -f "%e" -o $(POWER_SHEET_DIR)/grade-160.seconds $(MAKE) --no-print-directory power-sheet-grade GRADE=160
	python3 scripts/power_sheet.py --combine $(addprefix $(POWER_SHEET_DIR)/,reva-eco1 revb-eco1 reva-160-eco1 revb-160-eco1 rect) \
		--out $(POWER_SHEET_DIR)/power_sheet.rst

power-sheet-grade: $(foreach name,$(POWER_DATABASES),$(POWER_SHEET_DIR)/$(name)/sheet.json)

# Static IR drop in shift, as an own check of each database
# The sheet script judges the worse shift activity at every corner against
# the limit of the sign-off limits file.
.PHONY: check-ir-shift-reva-eco1 check-ir-shift-revb-eco1 check-ir-shift-rect
check-ir-shift-reva-eco1 check-ir-shift-revb-eco1: check-ir-shift-%-eco1: $(POWER_SHEET_DIR)/$$(POWER_NAME_$$*)/sessions.done
	$(call power_sheet_run,$(POWER_NAME_$*)) --out $(POWER_SHEET_DIR)/$(POWER_NAME_$*)/check.json

check-ir-shift-rect: $(POWER_SHEET_DIR)/rect/sessions.done
	$(call power_sheet_run,rect) --out $(POWER_SHEET_DIR)/rect/check.json

# The check must fail under a limit below the drop that it measures
# A copy of the limits file with a limit of 0.2% stands in for the real one.
POWER_FAULT_LIMIT := 0.2
.PHONY: check-ir-shift-fault
check-ir-shift-fault: $(POWER_SHEET_DIR)/reva-eco1/sessions.done
	@mkdir -p $(POWER_SHEET_DIR)/faults
	sed 's/^ir_drop_pct = .*/ir_drop_pct = $(POWER_FAULT_LIMIT)/' $(POWER_LIMITS_reva-eco1) > $(POWER_SHEET_DIR)/faults/low_limit.toml
	@if $(call power_sheet_run,reva-eco1) --limits $(POWER_SHEET_DIR)/faults/low_limit.toml \
		--out $(POWER_SHEET_DIR)/faults/low_limit.json > $(POWER_SHEET_DIR)/faults/low_limit.log 2>&1; then \
		tail -3 $(POWER_SHEET_DIR)/faults/low_limit.log; echo "check-ir-shift-fault: the check passed under a $(POWER_FAULT_LIMIT)% limit"; exit 1; fi
	@tail -2 $(POWER_SHEET_DIR)/faults/low_limit.log
	@grep -q "is over the $(POWER_FAULT_LIMIT)% limit" $(POWER_SHEET_DIR)/faults/low_limit.log \
		|| { echo "check-ir-shift-fault: the check failed, but not on the limit"; exit 1; }
	@echo "check-ir-shift-fault: the check failed under a $(POWER_FAULT_LIMIT)% limit, as it must"

# The sheet must refuse an activity in which one chain never shifts
power-sheet-fault: $(POWER_SHEET_DIR)/$(POWER_FAULT)/sessions.done
	@if $(call power_sheet_run,$(POWER_FAULT)) --out $(POWER_SHEET_DIR)/$(POWER_FAULT)/sheet.json \
		> $(POWER_SHEET_DIR)/$(POWER_FAULT)/sheet.log 2>&1; then \
		cat $(POWER_SHEET_DIR)/$(POWER_FAULT)/sheet.log; echo "power-sheet-fault: the sheet took a chain that never shifts"; exit 1; fi
	@cat $(POWER_SHEET_DIR)/$(POWER_FAULT)/sheet.log
	@grep -q "chain 3 .*never toggled" $(POWER_SHEET_DIR)/$(POWER_FAULT)/sheet.log \
		|| { echo "power-sheet-fault: the sheet failed, but not on chain 3"; exit 1; }
	@echo "power-sheet-fault: the sheet stopped on the idle chain 3, as it must"

# Grid currents against the kit's limits, as an own check of each database
# The networks of both rails at the fast corner, for the functional window and
# for shift with 0101, each fed at the strap ends and along the straps, are
# solved again with their branch currents and judged.
GRID_EM_LIMITS := flow/grid_em.toml
grid_em_run = python3 scripts/grid_em.py --name $(1) --dir $(POWER_SHEET_DIR)/$(1) --corner $(POWER_EM_CORNER) \
	--activities $(POWER_EM_ACTIVITIES) --tech-lef $(POWER_TECH_LEF)
grid_em_check = $(call grid_em_run,$(1)) --limits $(GRID_EM_LIMITS) --match-lef --out $(POWER_SHEET_DIR)/$(1)/em.json \
	> $(POWER_SHEET_DIR)/$(1)/em.log 2>&1 || { tail -5 $(POWER_SHEET_DIR)/$(1)/em.log; exit 1; }; \
	grep -E "worst|pass|place|u_sram" $(POWER_SHEET_DIR)/$(1)/em.log

.PHONY: check-em-reva-eco1 check-em-revb-eco1 check-em-rect check-em-fault
check-em-reva-eco1 check-em-revb-eco1: check-em-%-eco1: $(POWER_SHEET_DIR)/$$(POWER_NAME_$$*)/sessions.done $(GRID_EM_LIMITS) scripts/grid_em.py
	@$(call grid_em_check,$(POWER_NAME_$*))

check-em-rect: $(POWER_SHEET_DIR)/rect/sessions.done $(GRID_EM_LIMITS) scripts/grid_em.py
	@$(call grid_em_check,rect)

# The check must fail where a limit lies below the measured current
# A copy of the limits with a tenth of the kit's Metal1 rating stands in.
check-em-fault: $(POWER_SHEET_DIR)/reva-eco1/sessions.done
	@mkdir -p $(POWER_SHEET_DIR)/faults
	sed -e '/^\[wire.Metal1\]/,/^$$/ s/^ma_per_um = .*/ma_per_um = 0.1/' \
		-e '/^\[wire.Metal1\]/,/^$$/ s/^narrow_ma = .*/narrow_ma = 0.036/' $(GRID_EM_LIMITS) > $(POWER_SHEET_DIR)/faults/low_metal1.toml
	@if $(call grid_em_run,reva-eco1) --limits $(POWER_SHEET_DIR)/faults/low_metal1.toml \
		--out $(POWER_SHEET_DIR)/faults/low_metal1.json > $(POWER_SHEET_DIR)/faults/low_metal1.log 2>&1; then \
		tail -3 $(POWER_SHEET_DIR)/faults/low_metal1.log; echo "check-em-fault: the check passed under a tenth of the Metal1 limit"; exit 1; fi
	@tail -1 $(POWER_SHEET_DIR)/faults/low_metal1.log
	@grep -q "places over their limit, worst .* on Metal1" $(POWER_SHEET_DIR)/faults/low_metal1.log \
		|| { echo "check-em-fault: the check failed, but not on Metal1"; exit 1; }
	@echo "check-em-fault: the check failed under a tenth of the Metal1 limit, as it must"

# Keep the stage marks between runs
.PRECIOUS: $(POWER_SHEET_DIR)/%/inputs.md5 $(POWER_SHEET_DIR)/%/sessions.md5 $(POWER_SHEET_DIR)/%/sim/activity.done \
	$(POWER_SHEET_DIR)/%/sessions.done

# Internal power of one scan flop, worked by hand
# The flop's pin activities, slews and load as each power calculation held
# them are in the case file. The script works the Liberty tables under each
# reading of their state conditions and names the reading that gives each
# figure.
FLOP_POWER_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: flop-power-hand
flop-power-hand:
	@mkdir -p $(POWER_SHEET_DIR)
	python3 scripts/flop_power_hand.py --liberty $(FLOP_POWER_LIB) --inputs tests/cases/flop_power/sdfrbpq_1_inputs.json \
		--terms > $(POWER_SHEET_DIR)/flop_power_hand.txt
	@tail -3 $(POWER_SHEET_DIR)/flop_power_hand.txt
