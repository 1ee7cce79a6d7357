# Bombazine-RTM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON_EXE ?= python3
RUN ?= main
CHANNEL_RUN ?= $(RUN)
BUILD := $(CURDIR)/build

export TMPDIR ?= /tmp

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform sets its own list, so the full list is given on the command
# line. DFFHQx4 has no scan twin and would otherwise take every flop.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS call for one level and run folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD)/$(1)/$(2) \
  NUM_CORES=$(NUM_CORES) \
  RTM_CHANNEL_VIEWS=$(BUILD)/rtm_channel/$(CHANNEL_RUN)/results/asap7/rtm_channel/base \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(BUILD)/$(1)/$(2)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/$(2)/reports/asap7/$(1)/base

LEVELS := rtm_channel rtm_top

.PHONY: help
help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | cts-LEVEL [RUN=name] [NUM_CORES=4]"
	@echo "make views-rtm_channel        LEF and Liberty views of the partition for the top"
	@echo "make report-LEVEL             timing at the slow corner [REPORT_STAGE=3_place]"
	@echo "make check-LEVEL              floorplan and scan check [CHECK_DESIGN=odb or def]"
	@echo "make ci-place                 partition through global placement, with checks"
	@echo "LEVEL is one of: $(LEVELS)"

# flow stages
synth-%:
	$(call orfs,$*,$(RUN)) synth

floorplan-%:
	$(call orfs,$*,$(RUN)) floorplan

place-%:
	$(call orfs,$*,$(RUN)) place

cts-%:
	$(call orfs,$*,$(RUN)) cts

# The top's clock step is its own script (flow/rtm_top/cts.tcl).
cts-rtm_top:
	$(call orfs,rtm_top,$(RUN)) RUN_SCRIPT=$(CURDIR)/flow/rtm_top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts run
	$(call orfs,rtm_top,$(RUN)) do-4_cts

grt-%:
	$(call orfs,$*,$(RUN)) grt

route-%:
	$(call orfs,$*,$(RUN)) route

finish-%:
	$(call orfs,$*,$(RUN)) finish

# ECO on the routed partition: time the stitch TX window one corner a
# session (all three, as sign-off does) for each pair of forwarded-clock
# branch cells and each port buffer flavour, repair shift-mode
# hold with the shift constraints, size up the buffers that drive a pin
# near the slew limit, then swap in the best pair and route the
# nets of both ECOs again, and give the drivers of nets that routing left
# near the slew limit a faster flavour. ORFS's do- targets then fill, report and write
# the GDS again without rebuilding any earlier stage. The routed database is
# kept as 5_route_pre_eco.odb, and the ECO always starts from it.
ECO_SOURCE ?= 5_route_pre_eco
export RTM_ECO_CORNERS := slow typical fast
RTM_SHIFT_HOLD_MARGIN ?= 15

# The shift-mode steps, in the order named: "leg" feeds the receive clock
# mux's scan input from the core_clk net (eco_scan_leg.tcl), "repair"
# repairs shift-mode hold with buffers (eco_shift_hold.tcl), "none" skips
# both. A step starts from the one before it. In run r4, repair alone (the
# stitch ports budgeted from the mean register arrival, no leg, no RX delay
# line, neighbours free to move) left 38 violations, 7 of them shorts,
# beside the clock roots after 64 routing iterations with its 236 new and
# moved cells; in run pz, after the leg and with the line and the stitch
# ports budgeted at the pins, it took 13 delay cells and moved no other
# cell (runs/partition-shift-pz.rst).
# "setup" repairs functional setup with the functional constraints
# (eco_setup.tcl) and writes each endpoint's functional slack, within which
# "repair" then puts its delay cells (RTM_SHIFT_SETUP_KEEP ps kept).
RTM_SHIFT_HOLD_ECO ?= leg setup repair
RTM_CHANNEL_SETUP_MARGIN ?= 10
RTM_SHIFT_SETUP_KEEP ?= 10
RTM_ECO_EDGE_KEEPOUT ?= 4
RTM_SCAN_LEG_CELLS ?= BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# Detailed routing that stopped on a blocked pin or a broken net
# (eco_route.tcl) goes on from its database in a new session, up to
# RTM_ECO_TRIES times.
define channel_route_retries
for attempt in $$(seq $(RTM_ECO_TRIES)); do \
	  test -f $(call results,rtm_channel,$(RUN))/eco_route_retry || break; \
	  $(call orfs,rtm_channel,$(RUN)) \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$(1)_$$attempt run || exit 1; \
	done; \
	test ! -f $(call results,rtm_channel,$(RUN))/eco_route_retry
endef
# the touch-up's shift-mode hold margin after the ECO's routing, ps
RTM_SHIFT_TOUCH_MARGIN ?= 3
.PHONY: eco-rtm_channel
eco-rtm_channel:
	cd $(call results,rtm_channel,$(RUN)) && { test -f 5_route_pre_eco.odb || cp 5_route.odb 5_route_pre_eco.odb; }
	for corner in $(RTM_ECO_CORNERS); do \
	  $(call orfs,rtm_channel,$(RUN)) CORNERS=$$corner RTM_ECO_SOURCE=$(ECO_SOURCE) \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/window_scan.tcl RUN_LOG_NAME_STEM=window_scan_$$corner run || exit 1; \
	done
	cp sdc/rtm_channel/shift.sdc $(call results,rtm_channel,$(RUN))/shift.sdc
	source=$(ECO_SOURCE); \
	for step in $(RTM_SHIFT_HOLD_ECO); do \
	  case "$$step" in \
	    leg) $(call orfs,rtm_channel,$(RUN)) RTM_ECO_SOURCE=$$source RTM_SCAN_LEG_CELLS="$(RTM_SCAN_LEG_CELLS)" \
	      RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_scan_leg.tcl RUN_LOG_NAME_STEM=eco_scan_leg run || exit 1 ;; \
	    setup) $(call orfs,rtm_channel,$(RUN)) CORNERS=slow RTM_ECO_SOURCE=$$source RTM_ECO_SETUP_MARGIN=$(RTM_CHANNEL_SETUP_MARGIN) \
	      RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_setup.tcl RUN_LOG_NAME_STEM=eco_setup run || exit 1 ;; \
	    repair) $(call orfs,rtm_channel,$(RUN)) RTM_ECO_SOURCE=$$source RTM_SHIFT_HOLD_MARGIN=$(RTM_SHIFT_HOLD_MARGIN) \
	      RTM_SHIFT_SETUP_KEEP=$(RTM_SHIFT_SETUP_KEEP) RTM_ECO_EDGE_KEEPOUT=$(RTM_ECO_EDGE_KEEPOUT) RTM_ECO_HOLD_CELLS='$(RTM_ECO_HOLD_CELLS)' \
	      RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_shift_hold.tcl RUN_LOG_NAME_STEM=eco_shift_hold run || exit 1 ;; \
	    none) cp $(call results,rtm_channel,$(RUN))/$(ECO_SOURCE).odb $(call results,rtm_channel,$(RUN))/5_route_hold.odb && \
	      : > $(call results,rtm_channel,$(RUN))/eco_shift_hold_cells.txt ;; \
	    *) echo "RTM_SHIFT_HOLD_ECO takes leg, setup, repair or none"; exit 1 ;; \
	  esac; \
	  source=5_route_hold; \
	done
	$(call orfs,rtm_channel,$(RUN)) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_drive.tcl RUN_LOG_NAME_STEM=eco_drive run
	rm -f $(call results,rtm_channel,$(RUN))/5_route.odb $(call results,rtm_channel,$(RUN))/eco_route_retry
	$(call orfs,rtm_channel,$(RUN)) \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_window.tcl RUN_LOG_NAME_STEM=eco_window run
	$(call channel_route_retries,window)
	$(call orfs,rtm_channel,$(RUN)) RTM_EXTRACT_SOURCE=5_route \
	  RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=eco_slew_extract run
	$(call orfs,rtm_channel,$(RUN)) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew run
	rm -f $(call results,rtm_channel,$(RUN))/eco_route_retry
	$(call orfs,rtm_channel,$(RUN)) CORNERS="slow typical fast" RTM_SHIFT_TOUCH_MARGIN=$(RTM_SHIFT_TOUCH_MARGIN) \
	  RTM_SHIFT_SETUP_KEEP=$(RTM_SHIFT_SETUP_KEEP) RTM_ECO_EDGE_KEEPOUT=$(RTM_ECO_EDGE_KEEPOUT) RTM_ECO_HOLD_CELLS='$(RTM_ECO_HOLD_CELLS)' \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/eco_shift_touch.tcl RUN_LOG_NAME_STEM=eco_shift_touch run
	$(call channel_route_retries,touch)
	$(call orfs,rtm_channel,$(RUN)) do-finish do-gds

# ECO on the routed top: raise the trunk rule's M6 and M7 spacing to the
# LEF's wide-wire spacing and route again the nets that stand too close to
# the trunk, and the nets of the router's leftover violations without their
# non-default rule; with RTM_TOP_ECO_REPAIR=1, repair
# shift-mode hold with the shift constraints (eco_shift_hold.tcl), then
# slew, setup and hold with the functional ones (eco_repair.tcl), both
# with extracted parasitics, in RTM_ECO_ROUNDS rounds of the functional
# repair, and route the changed nets again, trying the
# routing again from a new session while it stops on a blocked pin; choose
# the threshold flavours of the stitch port buffers that put the stitch TX
# window in range, timed one corner a session, and swap them (same
# footprint, no new wire); route again any signal net that the repair's
# routing left too close to the trunk; then fill, report and write the GDS
# again. The routed database is kept as 5_route_pre_eco.odb.
RTM_TOP_ECO_REPAIR ?= 1
RTM_ECO_SETUP_MARGIN ?= 5
RTM_ECO_HOLD_MARGIN ?= 5
# The shift-mode hold margin: 15 ps took 453 cells on the release run's
# routed top, and the functional repair then left only the scan outputs
# short; 35 ps took 1,893 cells, and functional setup stayed at -72.3 ps
# into training, where the held shift-mode cells sat on its paths.
RTM_TOP_SHIFT_HOLD_MARGIN ?= 15
# delay cells that the top's shift-mode hold ECO may use
RTM_ECO_HOLD_CELLS ?= */HB*xp67_ASAP7_75t_*
RTM_ECO_NEIGHBOUR_UM ?= 0.3
RTM_CLOCK_SPLIT_UM ?= 60
# The window that the top's clock subtrees are lifted into, in ps from the
# clock's edge at SS (clock_split.tcl): the block's earliest registers are
# the partitions' launch spines at 319.0 ps (run e3), so its latest must
# come by 419 ps for 100 ps of skew; 415 leaves 4 ps for the ECO's
# extraction, and no lifted register may come before 325 ps. Only the first
# ECO round lifts: the step times the new wires without parasitics, and in
# run e5 (one round) it left 4 setup endpoints at -19.1 ps that its own
# session read as met, so a later round must extract and repair them.
# Run m7 (make signoff of eb22fee) tried a window ending at 405 ps with the
# lift ahead of the leaf split: 20 subtrees lifted instead of 14, and block
# skew at SS went from m6's 113.4 to 120.3 ps (312.4 to 432.7 ps) and at FF
# from 88.4 to 102.4 ps, with functional setup at -58.8 ps into
# u_training.fifo_error[3] (runs/make-signoff-m7.rst), so m6's window and
# order stand.
RTM_CLOCK_LATEST_PS ?= 415
RTM_CLOCK_EARLIEST_PS ?= 325
# Upper clock nets whose wire delay to a load exceeds this many ps at SS
# are split before the lift (clock_split.tcl).
RTM_CLOCK_UPPER_PS ?= 50
RTM_ECO_TRIES ?= 4
# Rounds of repair, each of them extraction, the shift-mode hold repair and
# the functional repair. The functional repair times the routed database's
# parasitics and cannot see the routed wires of the nets that its own new
# cells make, and its clock-leaf step (clock_split.tcl) moves leaf clocks
# after the shift-mode hold repair has timed them. Run m1, with one round,
# then missed functional setup by 25.7 ps and hold by 5.4 ps, and
# shift-mode hold by 35.3 ps at FF between registers whose leaves differ,
# all on paths that the repairs had met. The second round extracts the
# repaired database again and repairs what is left in both modes. In run
# m6 the second round read hold at +11.6 ps in its own session and
# sign-off then read -0.1 ps at FF on a path between two leaves that the
# first round had lifted, so a third round extracts and repairs once more.
RTM_ECO_ROUNDS ?= 3
.PHONY: eco-rtm_top
eco-rtm_top:
	cd $(call results,rtm_top,$(RUN)) && { test -f 5_route_pre_eco.odb || cp 5_route.odb 5_route_pre_eco.odb; }
	$(call orfs,rtm_top,$(RUN)) RTM_ECO_ROUTE_SOURCE=5_route_pre_eco RTM_ECO_ROUTE_REPORT=5_route_drc.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run
	if [ "$(RTM_TOP_ECO_REPAIR)" = 1 ]; then \
	  cp sdc/rtm_top/shift.sdc $(call results,rtm_top,$(RUN))/shift.sdc || exit 1; \
	  for round in $$(seq $(RTM_ECO_ROUNDS)); do \
	    rm -f $(call results,rtm_top,$(RUN))/eco_repair_blocked.txt $(call results,rtm_top,$(RUN))/eco_shift_hold_cells.txt; \
	    $(call orfs,rtm_top,$(RUN)) RTM_EXTRACT_SOURCE=5_route \
	      RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=eco_repair_extract_$$round run || exit 1; \
	    $(call orfs,rtm_top,$(RUN)) CORNERS=slow \
	      RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_func_slack.tcl RUN_LOG_NAME_STEM=eco_func_slack_$$round run || exit 1; \
	    $(call orfs,rtm_top,$(RUN)) RTM_CHANNEL_VIEW_PREFIX=shift_ \
	      RTM_SHIFT_HOLD_MARGIN=$(RTM_TOP_SHIFT_HOLD_MARGIN) RTM_ECO_HOLD_CELLS='$(RTM_ECO_HOLD_CELLS)' \
	      RTM_SHIFT_SETUP_KEEP=$(RTM_SHIFT_SETUP_KEEP) RTM_ECO_EDGE_KEEPOUT=0 \
	      RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_shift_hold.tcl RUN_LOG_NAME_STEM=eco_shift_hold_$$round run || exit 1; \
	    for attempt in $$(seq $(RTM_ECO_TRIES)); do \
	      rm -f $(call results,rtm_top,$(RUN))/eco_repair_retry; \
	      if $(call orfs,rtm_top,$(RUN)) RTM_ECO_SETUP_MARGIN=$(RTM_ECO_SETUP_MARGIN) RTM_ECO_HOLD_MARGIN=$(RTM_ECO_HOLD_MARGIN) \
	        RTM_ECO_SHIFT_CELLS=$(call results,rtm_top,$(RUN))/eco_shift_hold_cells.txt RTM_ECO_NEIGHBOUR_UM=$(RTM_ECO_NEIGHBOUR_UM) \
	        RTM_CLOCK_SPLIT_UM=$(RTM_CLOCK_SPLIT_UM) RTM_CLOCK_UPPER_PS=$(RTM_CLOCK_UPPER_PS) RTM_CLOCK_LATEST_PS=$(RTM_CLOCK_LATEST_PS) \
        RTM_CLOCK_EARLIEST_PS=$(RTM_CLOCK_EARLIEST_PS) RTM_ECO_ROUND=$$round RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_repair.tcl \
	        RUN_LOG_NAME_STEM=eco_repair_$${round}_$$attempt run; then break; fi; \
	      if [ ! -f $(call results,rtm_top,$(RUN))/eco_repair_retry ] || [ $$attempt = $(RTM_ECO_TRIES) ]; then exit 1; fi; \
	    done; \
	  done; \
	fi
	$(PYTHON_EXE) scripts/eco_window_top.py --orfs "$(call orfs,rtm_top,$(RUN))" \
	  --script $(CURDIR)/flow/rtm_top/window_scan.tcl --work $(call results,rtm_top,$(RUN))/window \
	  --out $(call results,rtm_top,$(RUN))/window_chosen.txt
	$(call orfs,rtm_top,$(RUN)) RTM_WINDOW_CHOSEN=$(call results,rtm_top,$(RUN))/window_chosen.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_window.tcl RUN_LOG_NAME_STEM=eco_window run
	if [ "$(RTM_TOP_ECO_REPAIR)" = 1 ]; then \
	  $(call orfs,rtm_top,$(RUN)) RTM_ECO_ROUTE_SOURCE=5_route RTM_ECO_ROUTE_REPORT=eco_repair_drc.rpt \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_last run || exit 1; \
	fi
	cd $(call reports,rtm_top,$(RUN)) && { test ! -f eco_route_drc.rpt || cp eco_route_drc.rpt eco_route_last_drc.rpt; }
	if grep -q "net:" $(call reports,rtm_top,$(RUN))/eco_route_last_drc.rpt 2>/dev/null; then \
	  $(call orfs,rtm_top,$(RUN)) RTM_ECO_ROUTE_SOURCE=5_route RTM_ECO_ROUTE_REPORT=eco_route_last_drc.rpt \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_again run || exit 1; \
	fi
	$(call orfs,rtm_top,$(RUN)) do-finish do-gds

# Shift-mode hold repair of the top after the clock step: functional
# figures, the repair with the shift constraints, and the functional
# figures again, which must be no worse. The clock step's database is kept
# as 4_cts_pre_shift.odb, and the step always starts from it. It is not
# part of make signoff: on run t6 its 1,422 hold buffers took shift-mode
# hold only from -123.1 to -97.4 ps, and functional setup fell from -49.8
# to -101.7 ps, which the step's own check refused.
.PHONY: shift-hold-rtm_top
shift-hold-rtm_top:
	cd $(call results,rtm_top,$(RUN)) && { test -f 4_cts_pre_shift.odb || cp 4_cts.odb 4_cts_pre_shift.odb; } && \
	  cp 4_cts.sdc 4_cts_pre_shift.sdc
	cp sdc/rtm_top/shift.sdc $(call results,rtm_top,$(RUN))/shift.sdc
	$(call orfs,rtm_top,$(RUN)) RTM_SHIFT_SOURCE=4_cts_pre_shift RTM_SHIFT_STEP=measure RTM_SHIFT_COMPARE=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_top/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold_before run
	$(call orfs,rtm_top,$(RUN)) RTM_CHANNEL_VIEW_PREFIX=shift_ RTM_SHIFT_SOURCE=4_cts_pre_shift RTM_SHIFT_STEP=repair \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_top/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold_repair run
	$(call orfs,rtm_top,$(RUN)) RTM_SHIFT_SOURCE=4_cts RTM_SHIFT_STEP=measure RTM_SHIFT_COMPARE=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/rtm_top/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold_after run

# Write the views one corner at a time, because a session with both corners
# gives the fast view the slow clock-to-output. Views come from the tree
# stage at the earliest: before it, the receive clock net is unbuffered and
# the view states several nanoseconds of clock insertion.
ABSTRACT_SOURCE ?= 4_cts
.PHONY: views-rtm_channel
views-rtm_channel:
	cp sdc/rtm_channel/views.sdc sdc/rtm_channel/views_shift.sdc $(call results,rtm_channel,$(RUN))/
	for corner in slow fast typical; do \
	  $(call orfs,rtm_channel,$(RUN)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  $(call orfs,rtm_channel,$(RUN)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner RTM_VIEW_MODE=shift \
	    RUN_SCRIPT=$(CURDIR)/flow/rtm_channel/views.tcl RUN_LOG_NAME_STEM=views_shift_$$corner run || exit 1; \
	done

# reports and checks
REPORT_STAGE ?= 3_place
report-%:
	$(call orfs,$*,$(RUN)) RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) RTM_STAGE=$(REPORT_STAGE) run

CHECK_STAGE ?= 3_place
CHECK_DESIGN ?= $(call results,$*,$(RUN))/$(CHECK_STAGE).odb
check-%:
	$(call orfs,$*,$(RUN)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan RTM_CHECK_DESIGN=$(CHECK_DESIGN) run

# CI: partition from a clean run folder through global placement
CI_RUN := ci
CI_PLACED = $(call results,rtm_channel,$(CI_RUN))/3_3_place_gp.odb
.PHONY: ci-place
ci-place: NUM_CORES = 8
ci-place:
	rm -rf $(BUILD)/rtm_channel/$(CI_RUN)
	$(call orfs,rtm_channel,$(CI_RUN)) $(CI_PLACED)
	status=0; \
	$(call orfs,rtm_channel,$(CI_RUN)) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place RTM_CHECK_DESIGN=$(CI_PLACED) run || status=1; \
	$(call orfs,rtm_channel,$(CI_RUN)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan RTM_CHECK_DESIGN=$(CI_PLACED) run || status=1; \
	exit $$status

clean-%:
	rm -rf $(BUILD)/$*/$(RUN)

# continuous integration
# Each step is a make target of its own, so that .ci/run can count them.
SIGNOFF_CORES ?= 8
CI_TOP_NETLIST = $(call results,rtm_top,$(CI_RUN))/1_2_yosys.v

.PHONY: ci-function-rtm_channel ci-function-rtm_top ci-views ci-synth-top
.PHONY: ci-early-rtm_channel ci-early-rtm_top ci-model

# Phony targets get no pattern rule, so each level has its own.
ci-function-rtm_channel:
	signoff run signoff/rtm_channel.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/rtm_channel.function

ci-function-rtm_top:
	signoff run signoff/rtm_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/rtm_top.function

ci-early-rtm_channel:
	signoff run signoff/rtm_channel.toml -D run=$(CI_RUN) --early $(CI_PLACED) -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/rtm_channel.early

# The top is synthesized against views of the partition placed in CI.
ci-views:
	$(MAKE) --no-print-directory views-rtm_channel RUN=$(CI_RUN) ABSTRACT_SOURCE=3_3_place_gp NUM_CORES=$(SIGNOFF_CORES)

ci-synth-top:
	rm -rf $(BUILD)/rtm_top/$(CI_RUN)
	$(MAKE) --no-print-directory synth-rtm_top RUN=$(CI_RUN) CHANNEL_RUN=$(CI_RUN) NUM_CORES=$(SIGNOFF_CORES)

ci-early-rtm_top:
	signoff run signoff/rtm_top.toml -D run=$(CI_RUN) -D channel_run=$(CI_RUN) --early $(CI_TOP_NETLIST) \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rtm_top.early

ci-model:
	$(PYTHON_EXE) model/rtm_ref.py --self-test

# layout picture of a stage, for the documents
PICTURE_STAGE ?= 3_place
picture-%:
	RTM_DB=$(call results,$*,$(RUN))/$(PICTURE_STAGE).odb RTM_DEF=$(BUILD)/$*/$(RUN)/$(PICTURE_STAGE).def \
	  openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/$(RUN)/$(PICTURE_STAGE).def doc/images/$*_$(PICTURE_STAGE).png \
	  $(if $(filter rtm_top,$*),--lef $(call results,rtm_channel,$(CHANNEL_RUN))/rtm_channel.lef)

# project checks and simulations, one file per group
include $(sort $(wildcard mk/*.mk))

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
