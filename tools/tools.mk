# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Run a layout script in batch, at a pinned thread count
PNR_RUN = $(PNR) -no_init -exit -threads $(THREADS)

# Make helpers
comma := ,
empty :=
space := $(empty) $(empty)

# Slow corner views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
# A node count other than the planned 33 builds in a folder of its own, so the main netlist stays in place.
CURVE_NODES ?= 17
VARIANT_DIR := $(if $(filter 17,$(CURVE_NODES)),$(OUT),$(BUILD)/$(DESIGN)-n$(CURVE_NODES))
SYNTH_DIR := $(VARIANT_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL) tools/synth.tcl scripts/count_cells.py \
	constraints/mangerite_func.sdc constraints/mangerite_func_body.tcl constraints/mangerite_grades.tcl

.PHONY: synth cell-count eqcheck
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth-n$(CURVE_NODES),$(SYNTH_INPUTS))
	@mkdir -p $(@D)
	@echo "synth: $(DESIGN), CURVE_NODES=$(CURVE_NODES), $(THREADS) threads"
	/usr/bin/time -f "synth: %e s wall, %M kB peak" -o $(@D)/runtime.txt \
		$(SYNTH) tools/synth.tcl OUT=$(@D) CURVE_NODES=$(CURVE_NODES) THREADS=$(THREADS) \
		GRADE=$(GRADE) KIT_REF=$(KIT_REF) SDC_DIR=$(SIGNOFF_SDC_DIR) $(RTL) \
		> $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001|^synth:" $(@D)/synth.log
	@cat $(@D)/runtime.txt
	python3 scripts/count_cells.py $@ --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --by-cell > $(@D)/cell_counts.rpt
	@head -12 $(@D)/cell_counts.rpt

# Cell counts of any netlist (make cell-count NETLIST=path)
NETLIST ?= $(SYNTH_NETLIST)
cell-count:
	python3 scripts/count_cells.py $(NETLIST) --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS))

# Equivalence of a netlist with the RTL (make eqcheck NETLIST=path)
# The checker refuses paths through links and inputs in its own folder, so the job runs in the resolved
# folder with its inputs one level below. The scan outputs are taken off both sides and scan_en is held
# low, since the chains are stitched after synthesis. With two clocks the pulse rule is off, so glitches
# and crossings are left to the crossing check of sign-off.
EQ_DIR ?= $(VARIANT_DIR)/eqcheck/$(basename $(notdir $(NETLIST)))
EQ_REAL = $(shell realpath -m $(EQ_DIR))
EQ_WALL_S ?= 3600

# The hints come from the synthesis of the present RTL, which is redone first where it is out of date.
eqcheck: $(SYNTH_NETLIST)
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQ_REAL)
	mkdir -p $(EQ_REAL)/inputs
	@echo "eqcheck: reference from the RTL at CURVE_NODES=$(CURVE_NODES)"
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G CURVE_NODES=$(CURVE_NODES) \
		--remove-port scan_out --findings $(EQ_REAL)/inputs/reference.findings \
		-o $(EQ_REAL)/inputs/reference.v $(RTL) > $(EQ_REAL)/reference.log 2>&1 \
		|| { cat $(EQ_REAL)/reference.log; exit 1; }
	@echo "eqcheck: $(NETLIST) without scan_out"
	perl -0777 -pe 's{^(module\s+$(DESIGN)\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b|\bscan_out\s*,//; "$$head$$ports$$tail"}mse; s{\boutput\s+(\[7:0\]\s*)?scan_out\s*;}{wire $$1scan_out;}' \
		$(NETLIST) > $(EQ_REAL)/inputs/netlist.v
	@if grep -qE "^\s*output.*\bscan_out\b" $(EQ_REAL)/inputs/netlist.v; then echo "eqcheck: scan_out still a port"; exit 1; fi
	cp -r $(SYNTH_DIR)/hints $(EQ_REAL)/inputs/hints
	@printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN)'" \
		"verilog_design2_top: '$(DESIGN)'" \
		"liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['px_clk', 'hclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/hints']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQ_REAL)/job.yaml
	@echo "eqcheck: running in $(EQ_REAL)"
	cd $(EQ_REAL) && $(EQCHECK) --config job.yaml
	@echo "eqcheck: $(NETLIST) is equivalent to the RTL"

# Simulation models of the kit
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SIM_SEED ?= 1
SIM_DIR := $(OUT)/sim

# Control outputs known after reset, in four states from X (XPROP_ARGS=+no_reset shows a failure)
XPROP_ARGS ?=
.PHONY: check-xprop
check-xprop: $(RTL) tb/xcheck_tb.sv
	@mkdir -p $(SIM_DIR)
	@echo "check-xprop: RTL from X, seed $(SIM_SEED) $(XPROP_ARGS)"
	$(SIM) sim --top xcheck_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 -nospecify +define+FUNCTIONAL \
		$(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) $(RTL) tb/xcheck_tb.sv $(XPROP_ARGS) > $(SIM_DIR)/xcheck.log 2>&1 \
		|| { tail -30 $(SIM_DIR)/xcheck.log; exit 1; }
	@grep -E "^(xcheck:|PASS|FAIL)|passed, .* failed" $(SIM_DIR)/xcheck.log
	@grep -qE "^5 passed, 0 failed" $(SIM_DIR)/xcheck.log

# Scan shift through every chain of the routed netlist (SCAN_CHAINS or SCAN_NETLIST of a bad copy shows a failure)
SCAN_NETLIST ?= $(OUT)/final/$(DESIGN).v
SCAN_CHAINS ?= $(OUT)/scan_chains.txt
SCAN_LENGTHS := $(SIM_DIR)/scan_lengths.f
.PHONY: check-scan
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_flush_tb.sv
	@mkdir -p $(SIM_DIR)
	awk '/^chain / { if (match($$5, /\[[0-9]+\]/)) printf "+scan_length_%s=%s\n", substr($$5, RSTART + 1, RLENGTH - 2), $$4 }' \
		$(SCAN_CHAINS) > $(SCAN_LENGTHS)
	@test "$$(wc -l < $(SCAN_LENGTHS))" -eq 8 || { echo "check-scan: $(SCAN_CHAINS) does not list 8 chains"; exit 1; }
	@echo "check-scan: lengths from $(SCAN_CHAINS): $$(tr '\n' ' ' < $(SCAN_LENGTHS))"
	$(SIM) sim --top scan_flush_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 -nospecify +define+FUNCTIONAL \
		$(CELL_MODELS) $(SRAM_MODELS) $< tb/scan_flush_tb.sv -f $(SCAN_LENGTHS) > $(SIM_DIR)/scan_flush.log 2>&1 \
		|| { grep -E "^(scan_flush:|PASS|FAIL)|passed, .* failed|error|FATAL" $(SIM_DIR)/scan_flush.log | tail -40; exit 1; }
	@grep -E "^(scan_flush: chain|PASS|FAIL)|passed, .* failed" $(SIM_DIR)/scan_flush.log
	@grep -qE "^8 passed, 0 failed" $(SIM_DIR)/scan_flush.log

# Tool-neutral name of the equivalence check
.PHONY: equivalence
equivalence: eqcheck

# Patched eco1 bench on a base netlist
# Every run must end in BENCH FAIL with one ink compare error for each level-1
# ink that the patched model counts, and no error but INFO besides. NETLIST on
# the command line names another netlist or the RTL's files (a netlist on which
# the bench passes shows a failure).
ECO1_BENCH_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(OUT)/final/$(DESIGN).v)
ECO1_BENCH_CHECKED := workload stalls level1
ECO1_BENCH_DIR ?= $(SIM_DIR)/eco1-base-bench
.PHONY: check-eco1-base-bench
check-eco1-base-bench: eco1-source
	@for file in $(ECO1_BENCH_NETLIST); do test -f $$file || { echo "check-eco1-base-bench: no file $$file"; exit 1; }; done
	@mkdir -p $(ECO1_BENCH_DIR)
	@echo "check-eco1-base-bench: patched bench of $(ECO1_SOURCE) on $(ECO1_BENCH_NETLIST)"
	@for run in $(ECO1_BENCH_CHECKED); do \
		echo "check-eco1-base-bench: run $$run, log $(ECO1_BENCH_DIR)/$$run.log"; \
		/usr/bin/time -f "%e" -o $(ECO1_BENCH_DIR)/$$run.seconds \
		$(SIM) sim --top mangerite_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 -nospecify +define+FUNCTIONAL \
			$(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) $(ECO1_BENCH_NETLIST) \
			+incdir+$(ECO1_SOURCE)/tb +incdir+tb $(ECO1_SOURCE)/tb/mangerite_tb.sv +test=$$run \
			> $(ECO1_BENCH_DIR)/$$run.log 2>&1 || { tail -20 $(ECO1_BENCH_DIR)/$$run.log; exit 1; }; \
		grep -m 1 "bench of metal revision" $(ECO1_BENCH_DIR)/$$run.log \
			|| { echo "check-eco1-base-bench: $$run did not run the patched bench"; exit 1; }; \
	done
	python3 scripts/bench_counts.py --counts $(ECO1_SOURCE)/tests/cases/level1_counts.txt \
		$(foreach run,$(ECO1_BENCH_CHECKED),--run $(run)=$(ECO1_BENCH_DIR)/$(run).log)
