# Hand-off views for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff/$(RUN)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP = $(call results,rtm_top,$(RUN))
HANDOFF_CHANNEL = $(call results,rtm_channel,$(CHANNEL_RUN))

# ORFS call that works in the hand-off folder, so that the runs themselves
# are only read
handoff_results = $(HANDOFF_WORK)/$(1)/results/asap7/$(1)/base
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(HANDOFF_WORK)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  RTM_CHANNEL_VIEWS=$(call handoff_results,rtm_channel) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# The top's flow names no typical corner, so the hand-off gives it one.
HANDOFF_TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(call handoff_results,rtm_channel)/rtm_channel_typical.lib $$(SRAM_LIBS)'

# A setting as the flow reads it, such as a corner's cell libraries
handoff_flow_value = $$($(call handoff_orfs,rtm_channel) print-$(1) | sed -n 's/^$(1): //p')

# inputs of the flat sessions
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

HANDOFF_STA_ENV = RTM_TOP_NETLIST=$(HANDOFF_DIR)/netlist/rtm_top.v RTM_TOP_SPEF=$(HANDOFF_DIR)/spef/rtm_top.spef \
  RTM_CHANNEL_NETLIST=$(HANDOFF_DIR)/netlist/rtm_channel.v RTM_CHANNEL_SPEF=$(HANDOFF_DIR)/spef/rtm_channel.spef \
  RTM_SLOW_LIBS="$(call handoff_flow_value,SLOW_LIB_FILES)" RTM_TYPICAL_LIBS="$(call handoff_flow_value,TYPICAL_LIB_FILES)" \
  RTM_FAST_LIBS="$(call handoff_flow_value,FAST_LIB_FILES)" RTM_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)"

HANDOFF_STEPS := handoff-files handoff-views-rtm_channel handoff-views-rtm_top handoff-lef-check \
  handoff-sdc handoff-compare handoff-manifest

.PHONY: handoff $(HANDOFF_STEPS)

# Stop at the first step that fails.
handoff:
	+@for step in $(HANDOFF_STEPS); do \
	  echo "handoff: step $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "make handoff: FAIL at step $$step"; exit 1; }; \
	done; \
	echo "make handoff: PASS, views of rtm_top/$(RUN) and rtm_channel/$(CHANNEL_RUN) in $(HANDOFF_DIR)"

# GDS, netlists and parasitics from the runs
# ASAP7 has one extraction rule set and one set of layer RC values for
# every corner, so the flow's extraction serves SS, TT and FF alike. A rule
# file with more than one corner model needs an extraction per corner. The
# hand-off's own flow folders link the routed databases and their
# parasitics.
handoff-files:
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef
	rules=$(call handoff_flow_value,RCX_RULES); \
	  models=$$(grep -c '^DensityModel' "$$rules"); \
	  if [ "$$models" != 1 ]; then \
	    echo "FAIL: $$rules holds $$models corner models, not one: extract each corner"; exit 1; \
	  fi; \
	  echo "handoff: $$rules holds one corner model, so one SPEF serves every corner"
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/gds/rtm_top.gds
	cp $(HANDOFF_CHANNEL)/6_final.gds $(HANDOFF_DIR)/gds/rtm_channel.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/netlist/rtm_top.v
	cp $(HANDOFF_CHANNEL)/6_final.v $(HANDOFF_DIR)/netlist/rtm_channel.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/spef/rtm_top.spef
	cp $(HANDOFF_CHANNEL)/6_final.spef $(HANDOFF_DIR)/spef/rtm_channel.spef
	for level in rtm_channel rtm_top; do \
	  source=$$([ $$level = rtm_top ] && echo $(HANDOFF_TOP) || echo $(HANDOFF_CHANNEL)); \
	  mkdir -p $(call handoff_results,$$level) && \
	  ln -sf $$source/6_final.odb $(call handoff_results,$$level)/6_final.odb && \
	  ln -sf $$source/6_final.spef $(call handoff_results,$$level)/6_final.spef && \
	  cp sdc/$$level/views.sdc $(call handoff_results,$$level)/views.sdc || exit 1; \
	done

# Timing views and abstracts, one corner a session
handoff-views-rtm_channel:
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(call handoff_results,rtm_channel)/rtm_channel_$$corner.lib; \
	  $(call handoff_orfs,rtm_channel) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  cp $(call handoff_results,rtm_channel)/rtm_channel_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; \
	done
	cp $(call handoff_results,rtm_channel)/rtm_channel.lef $(HANDOFF_DIR)/lef/

handoff-views-rtm_top:
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(call handoff_results,rtm_top)/rtm_top_$$corner.lib; \
	  $(call handoff_orfs,rtm_top) $(HANDOFF_TOP_TYPICAL) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  cp $(call handoff_results,rtm_top)/rtm_top_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; \
	done
	cp $(call handoff_results,rtm_top)/rtm_top.lef $(HANDOFF_DIR)/lef/

# Abstract read-back in a fresh session, against the netlist's ports and
# the routed die
handoff_lef_check = RTM_DESIGN=$(1) RTM_LEF=$(HANDOFF_DIR)/lef/$(1).lef RTM_TECH_LEF=$(call handoff_flow_value,TECH_LEF) \
  RTM_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v RTM_DEF=$(2)/6_final.def \
  RTM_PIN_LAYERS="$(3)" RTM_SUPPLY_LAYER=$(4) RTM_TOP_LAYER=$(4) \
  timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -exit scripts/handoff/check_lef.tcl \
  2>&1 | tee $(HANDOFF_DIR)/reports/lef_check_$(1).log

handoff-lef-check:
	mkdir -p $(HANDOFF_DIR)/reports
	status=0; \
	$(call handoff_lef_check,rtm_channel,$(HANDOFF_CHANNEL),M5,M5) || status=1; \
	$(call handoff_lef_check,rtm_top,$(HANDOFF_TOP),M4 M5,M7) || status=1; \
	exit $$status

# Constraints of both modes, resolved on the routed level at SS, so that
# each port budget names its reference register and the file stands alone
handoff-sdc:
	mkdir -p $(HANDOFF_DIR)/sdc
	for level in rtm_channel rtm_top; do \
	  for mode in func shift; do \
	    $(call handoff_orfs,$$level) CORNERS=slow RTM_MODE=$$mode \
	      RTM_SDC_OUT=$(HANDOFF_DIR)/sdc/$${level}_$$mode.sdc \
	      RUN_SCRIPT=$(CURDIR)/scripts/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode run || exit 1; \
	  done; \
	done

# Each Liberty view against flat timing of the routed netlists with their
# parasitics, at the same corner and with the views' constraints
HANDOFF_LOAD ?= 4
handoff-compare:
	mkdir -p $(HANDOFF_DIR)/reports
	$(HANDOFF_STA_ENV) $(PYTHON_EXE) scripts/handoff/compare_liberty.py --lib-dir $(HANDOFF_DIR)/lib \
	  --out $(HANDOFF_DIR)/reports/compare --load $(HANDOFF_LOAD) --jobs $(NUM_CORES) --timeout $(HANDOFF_TIMEOUT)
	cp $(HANDOFF_DIR)/reports/compare/liberty_compare.txt $(HANDOFF_DIR)/reports/

# every view with its size, checksum, run and commit
handoff-manifest:
	$(PYTHON_EXE) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --run $(RUN) --channel-run $(CHANNEL_RUN)
