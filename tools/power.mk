# Simulations for the power sheet

# Gate-level runs of a routed netlist from X, with the kit's cell and SRAM models
POWER_SIM = $(SIM) sim --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 -nospecify +define+FUNCTIONAL \
	$(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS)

# Net activity of the design instance
# $(1) is the activity file, $(2) the design instance and $(3) the start in the
# simulator's ticks. The run's end is the window's end. The tick is the finest
# precision that the sources set, so a run from tick 0 gives it first.
power_sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Patched workload bench on a netlist
# $(1) is the netlist and $(2) more arguments. The window stop ends the run
# where +stop_ns says.
power_sim_workload = $(POWER_SIM) --top mangerite_tb --top window_stop $(1) \
	+incdir+$(ECO1_SOURCE)/tb +incdir+tb $(ECO1_SOURCE)/tb/mangerite_tb.sv tests/power/window_stop.sv \
	+test=workload $(2)

# Shift stimulus on a netlist
# $(1) is the netlist, $(2) the file of chain lengths and $(3) more arguments.
power_sim_shift = $(POWER_SIM) --top scan_shift_power_tb $(1) tests/power/scan_shift_power_tb.sv -f $(2) $(3)

# Instance paths of the design in each run, as the simulator names them
POWER_WORKLOAD_SCOPE := mangerite_tb.dut
POWER_SHIFT_SCOPE := scan_shift_power_tb.dut

# Power and IR session of one corner
power_layout_run = $(PNR_RUN) $(FLOW_DIR)/power_corner.tcl
