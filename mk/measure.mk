# Measurements of the final layout

# inputs: final databases, netlists and SPEF of both levels
MEASURE_DIR ?= $(BUILD)/measure/$(RUN)
MEASURE_TIMEOUT ?= 1800
MEASURE_TOP = $(call results,rtm_top,$(RUN))
MEASURE_CHANNEL = $(call results,rtm_channel,$(CHANNEL_RUN))
MEASURE_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# The cell libraries of a corner are taken from the flow, so that the
# measurements read the same files as the runs did.
measure_libs = $$($(call orfs,rtm_channel,$(CHANNEL_RUN)) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

MEASURE_STA_ENV = RTM_TOP_NETLIST=$(MEASURE_TOP)/6_final.v RTM_TOP_SPEF=$(MEASURE_TOP)/6_final.spef \
  RTM_CHANNEL_NETLIST=$(MEASURE_CHANNEL)/6_final.v RTM_CHANNEL_SPEF=$(MEASURE_CHANNEL)/6_final.spef \
  RTM_SLOW_LIBS="$(call measure_libs,SLOW)" RTM_FAST_LIBS="$(call measure_libs,FAST)" \
  RTM_SRAM_LIBS="$(MEASURE_SRAM_LIBS)" \
  RTM_CHANNEL_VIEW_SLOW=$(MEASURE_CHANNEL)/rtm_channel_slow.lib \
  RTM_CHANNEL_VIEW_FAST=$(MEASURE_CHANNEL)/rtm_channel_fast.lib

# Run an OpenROAD script with a time-out, and fail loudly if it dies.
measure_openroad = command -v openroad > /dev/null || { echo "FAIL: openroad is not on PATH"; exit 1; }; \
  timeout $(MEASURE_TIMEOUT) openroad -no_splash -exit -threads $(NUM_CORES) scripts/measure/$(1).tcl \
    2>&1 | tee $(MEASURE_DIR)/$(1).log; \
  status=$$?; \
  if [ $$status = 124 ]; then echo "FAIL: $(1).tcl timed out after $(MEASURE_TIMEOUT) s"; \
  elif [ $$status != 0 ]; then echo "FAIL: $(1).tcl ended with status $$status"; fi; \
  exit $$status

.PHONY: measure measure-clocks measure-clocks-rtm_channel measure-timing measure-slvt measure-pins measure-trunk

# clock tree figures of the block, flat, slow then fast
measure-clocks:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_STA_ENV) $(PYTHON_EXE) scripts/measure/sessions.py clocks --level rtm_top \
	  --out $(MEASURE_DIR) --timeout $(MEASURE_TIMEOUT)

# the figures that the partition alone can give, before the top is routed
measure-clocks-rtm_channel:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_STA_ENV) $(PYTHON_EXE) scripts/measure/sessions.py clocks --level rtm_channel \
	  --out $(MEASURE_DIR) --timeout $(MEASURE_TIMEOUT)

# flat timing in both modes at both corners, beside the timing through the views
measure-timing:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_STA_ENV) $(PYTHON_EXE) scripts/measure/sessions.py timing \
	  --out $(MEASURE_DIR) --jobs $(NUM_CORES) --timeout $(MEASURE_TIMEOUT)

# stitch TX window of the top after the clock step, before routing, one
# corner a session
WINDOW_STAGE ?= 4_cts
.PHONY: measure-window-placed
measure-window-placed:
	status=0; for corner in slow fast; do \
	  $(call orfs,rtm_top,$(RUN)) CORNERS=$$corner RTM_WINDOW_STAGE=$(WINDOW_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/scripts/measure/placed_window.tcl RUN_LOG_NAME_STEM=placed_window_$$corner run \
	    || status=1; \
	done; exit $$status

measure-slvt:
	mkdir -p $(MEASURE_DIR)
	export RTM_TOP_DB=$(MEASURE_TOP)/6_final.odb RTM_CHANNEL_DB=$(MEASURE_CHANNEL)/6_final.odb; \
	  $(call measure_openroad,slvt_share)

measure-pins:
	mkdir -p $(MEASURE_DIR)
	export RTM_TOP_DB=$(MEASURE_TOP)/6_final.odb; \
	  $(call measure_openroad,pin_mating)

# every measurement, each run to its end
measure:
	status=0; \
	for target in measure-slvt measure-pins measure-clocks measure-timing; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL: $$target"; status=1; }; \
	done; \
	exit $$status

# the trunk's stage arrivals on the routed top, one corner a session
measure-trunk:
	for corner in slow fast; do \
	  $(call orfs,rtm_top,$(RUN)) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/measure/trunk_stages.tcl \
	    RUN_LOG_NAME_STEM=trunk_stages_$$corner run || exit 1; \
	done
