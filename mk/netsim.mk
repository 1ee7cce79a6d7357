# Netlist simulations

NETSIM := $(PYTHON_EXE) scripts/netsim/netsim.py
NETSIM_DIR = $(BUILD)/netsim
NETSIM_CELLS = $(NETSIM_DIR)/cells
NETSIM_WORK = $(NETSIM_DIR)/$(RUN)

# The final netlists by default. NETSIM_STAGE=1_2_yosys takes the synthesized
# ones, and NETSIM_NETLIST or NETSIM_PARTITION_NETLIST name any other file.
NETSIM_STAGE ?= 6_final
NETSIM_PARTITION_NETLIST ?= $(call results,rtm_channel,$(CHANNEL_RUN))/$(NETSIM_STAGE).v
NETSIM_SCAN_SIMULATOR ?= verilator
NETSIM_WAKE_TEST ?= sleep_wake

.PHONY: sim-cells sim-scan-rtm_channel sim-scan-rtm_top sim-reset sim-wake sim-wake-rtl

# cell models from the kit's Liberty, with a check of the sequential models
$(NETSIM_CELLS)/asap7_cells.v: scripts/netsim/netsim.py scripts/netsim/cells_tb.sv scripts/netsim/asap7_icg.v
	$(NETSIM) cells --platform-dir $(FLOW_HOME)/platforms/asap7 --out $(NETSIM_CELLS)

sim-cells:
	$(NETSIM) cells --platform-dir $(FLOW_HOME)/platforms/asap7 --out $(NETSIM_CELLS)

# scan shift through every chain
sim-scan-rtm_channel: $(NETSIM_CELLS)/asap7_cells.v
	$(NETSIM) scan --simulator $(NETSIM_SCAN_SIMULATOR) --cells $(NETSIM_CELLS) --work $(NETSIM_WORK)/scan_rtm_channel \
	  --netlist $(or $(NETSIM_NETLIST),$(call results,rtm_channel,$(RUN))/$(NETSIM_STAGE).v)

sim-scan-rtm_top: $(NETSIM_CELLS)/asap7_cells.v
	$(NETSIM) scan --simulator $(NETSIM_SCAN_SIMULATOR) --cells $(NETSIM_CELLS) --work $(NETSIM_WORK)/scan_rtm_top \
	  --netlist $(or $(NETSIM_NETLIST),$(call results,rtm_top,$(RUN))/$(NETSIM_STAGE).v) \
	  --partition-netlist $(NETSIM_PARTITION_NETLIST)

# four-state reset values of the top, with Icarus
sim-reset: $(NETSIM_CELLS)/asap7_cells.v
	$(NETSIM) reset --cells $(NETSIM_CELLS) --work $(NETSIM_WORK)/reset \
	  --netlist $(or $(NETSIM_NETLIST),$(call results,rtm_top,$(RUN))/$(NETSIM_STAGE).v) \
	  --partition-netlist $(NETSIM_PARTITION_NETLIST)

# wake order of the six regional gates in a run of the top-level testbench
sim-wake: $(NETSIM_CELLS)/asap7_cells.v
	$(NETSIM) wake --test $(NETSIM_WAKE_TEST) --cells $(NETSIM_CELLS) --work $(NETSIM_WORK)/wake \
	  --netlist $(or $(NETSIM_NETLIST),$(call results,rtm_top,$(RUN))/$(NETSIM_STAGE).v) \
	  --partition-netlist $(NETSIM_PARTITION_NETLIST)

sim-wake-rtl: $(NETSIM_CELLS)/asap7_cells.v
	$(NETSIM) wake --rtl --test $(NETSIM_WAKE_TEST) --cells $(NETSIM_CELLS) --work $(NETSIM_DIR)/rtl/wake
