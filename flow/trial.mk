# Route trial of the shipped abstracts

# Outlines and the host side of their ink-out pins
# Grade 160's L abstracts have the pins and obstruction of grade 140's, and
# are tried as well.
# Revision A's ink-out pins face east on the notch's inner edge and revision
# B's face north, so their nets leave the host through the notch on those
# sides. The rectangle's face east on its outer edge.
TRIAL := $(BUILD)/trial
TRIAL_OUTLINES := reva-eco1 revb-eco1 reva-160-eco1 revb-160-eco1 rect
TRIAL_INK_SIDE_reva-eco1 := east
TRIAL_INK_SIDE_revb-eco1 := north
TRIAL_INK_SIDE_reva-160-eco1 := east
TRIAL_INK_SIDE_revb-160-eco1 := north
TRIAL_INK_SIDE_rect := east
TRIAL_TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef

# Free margin around the block
# The busiest edge is the south one, with 111 pins and the pixel reset's turn
# from the west. For every one of them to turn in the margin, the horizontal
# layers that the router keeps after the block flow's adjustments (Metal3 at
# 60% and Metal5 at 85% of one track in 0.42 um) need 111 / 3.45 = 32 um,
# with Metal1 left for pin access. The margin is twice that with a 7.2 um
# gcell at each end, and as 24 steps of 3.36 um it keeps every block pin on a
# host track in both directions.
TRIAL_MARGIN := 80.64

# Host, route and checks of one abstract
# Arguments: abstract, trial folder, outline name, ink-out side
define run_trial
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/trial_host.py $(1) --ink-side $(4) --margin $(TRIAL_MARGIN) \
		--verilog $(2)/host.v --plan $(2)/host.plan
	@echo "route-trial: $(3) at $(THREADS) threads, log $(2)/trial.log"
	TRIAL_DIR=$(2) TRIAL_LEF=$(1) /usr/bin/time -f "%e" -o $(2)/wall_seconds \
		$(PNR_RUN) flow/mangerite/trial.tcl > $(2)/trial.log 2>&1 || { tail -20 $(2)/trial.log; exit 1; }
	@grep "^trial:" $(2)/trial.log
	@echo "route-trial: $(3) layout session $$(cat $(2)/wall_seconds) s wall"
endef
trial_check = python3 scripts/trial_check.py $(2) --lef $(1) --tech $(TRIAL_TECH_LEF) --name $(3) --json $(2)/result.json

.PHONY: route-trial $(addprefix route-trial-,$(TRIAL_OUTLINES)) route-trial-fault route-trial-pictures

route-trial: $(addprefix route-trial-,$(TRIAL_OUTLINES))

$(addprefix route-trial-,$(TRIAL_OUTLINES)): route-trial-%:
	@test -f views/$*/mangerite.lef || { echo "route-trial: no abstract views/$*/mangerite.lef"; exit 1; }
	$(call run_trial,views/$*/mangerite.lef,$(TRIAL)/$*,$*,$(TRIAL_INK_SIDE_$*))
	$(call trial_check,views/$*/mangerite.lef,$(TRIAL)/$*,$*)

# Trial of an abstract with one pin buried
# Revision A's ink_out_valid is moved 50 um west of the notch's inner edge,
# into the west column, where no route reaches it without entering the
# obstruction. The target passes only if the trial fails, and fails for that
# pin alone.
TRIAL_FAULT_SOURCE := reva-eco1
TRIAL_FAULT_PIN := ink_out_valid
TRIAL_FAULT_DX := -50
TRIAL_FAULT := $(TRIAL)/fault-$(TRIAL_FAULT_SOURCE)
route-trial-fault:
	@mkdir -p $(TRIAL)
	rm -f $(TRIAL)/fault-$(TRIAL_FAULT_SOURCE).lef
	cp views/$(TRIAL_FAULT_SOURCE)/mangerite.lef $(TRIAL)/fault-$(TRIAL_FAULT_SOURCE).lef
	python3 tests/faults/move_lef_pin.py $(TRIAL)/fault-$(TRIAL_FAULT_SOURCE).lef --pin $(TRIAL_FAULT_PIN) --dx $(TRIAL_FAULT_DX)
	$(call run_trial,$(TRIAL)/fault-$(TRIAL_FAULT_SOURCE).lef,$(TRIAL_FAULT),fault-$(TRIAL_FAULT_SOURCE),$(TRIAL_INK_SIDE_$(TRIAL_FAULT_SOURCE)))
	status=0; $(call trial_check,$(TRIAL)/fault-$(TRIAL_FAULT_SOURCE).lef,$(TRIAL_FAULT),fault-$(TRIAL_FAULT_SOURCE)) || status=$$?; \
	python3 scripts/trial_fault.py $(TRIAL_FAULT)/result.json --pin $(TRIAL_FAULT_PIN) --check-status $$status

# Close views of the notch corner after the trial
# Each window is in the block's own coordinates and holds the inner corner
# and every ink-out pin, with room inside the block for their labels.
TRIAL_WINDOW_reva-eco1 := 1020 540 1240 760
TRIAL_WINDOW_revb-eco1 := 1085 405 1305 625
TRIAL_TITLE_reva-eco1 := revision A eco1
TRIAL_TITLE_revb-eco1 := revision B eco1
route-trial-pictures: doc/trial-reva-eco1.png doc/trial-revb-eco1.png

doc/trial-reva-eco1.png doc/trial-revb-eco1.png: doc/trial-%.png: $(TRIAL)/%/trial.def scripts/trial_picture.py
	$(KLAYOUT_PYTHON) scripts/trial_picture.py $(TRIAL)/$* --lef views/$*/mangerite.lef --tech $(TRIAL_TECH_LEF) \
		--window $(TRIAL_WINDOW_$*) --title "Mangerite-CME $(TRIAL_TITLE_$*), route trial" --out $@
