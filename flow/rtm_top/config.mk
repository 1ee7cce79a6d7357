# Block top flow settings

export PLATFORM = asap7
export DESIGN_NAME = rtm_top
export DESIGN_NICKNAME = rtm_top

export RTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTM_FLOW = $(RTM_ROOT)/flow
export RTM_LEVEL_DIR = $(RTM_FLOW)/rtm_top

# partition and SRAM views
# The partition is a hardened macro here. Its LEF and one Liberty view per
# corner come from the partition's own run (make views-rtm_channel).
RTM_CHANNEL_VIEWS ?= $(RTM_ROOT)/build/rtm_channel/main/results/asap7/rtm_channel/base
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(RTM_CHANNEL_VIEWS)/rtm_channel.lef $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(RTM_CHANNEL_VIEWS)/rtm_channel_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(RTM_CHANNEL_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# The partition RTL stays out: the Liberty view blackboxes rtm_channel, and
# the SRAM models under rtl/models are simulation views only.
RTL_DIR = $(RTM_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/common/rtm_pkg.sv $(RTL_DIR)/top/rtm_ahb_pkg.sv \
  $(filter-out %/rtm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
  $(filter-out %/rtm_ahb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/top/*.sv)))
# Placement runs on the functional constraints. With the flow's own
# constraints, timing-driven global placement stopped with RSZ-2008 on the
# unread scan_in port buffers, before the chains are stitched. The clock
# step reads the flow's constraints, and every later step keeps them.
export SDC_FILE ?= $(RTM_ROOT)/sdc/rtm_top/func.sdc
export RTM_SDC_FILE = $(RTM_ROOT)/sdc/rtm_top/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rtm_channel
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -noshare

# timing corners, with the typical-only SRAM view in both
# A step that times the shift mode reads the partition's shift-mode views
# (RTM_CHANNEL_VIEW_PREFIX = shift_).
RTM_CHANNEL_VIEW_PREFIX ?=
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RTM_CHANNEL_VIEWS)/rtm_channel_$(RTM_CHANNEL_VIEW_PREFIX)slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RTM_CHANNEL_VIEWS)/rtm_channel_$(RTM_CHANNEL_VIEW_PREFIX)fast.lib $(SRAM_LIBS)

# floorplan
# Sizes are derived in the floorplan document. The width is an odd multiple
# of 0.024 um, like the partition's, so the turned block mates on M5 tracks.
export DIE_AREA = 0 0 654.648 109.080
export CORE_AREA = 1.080 1.080 653.568 108.000
export FOOTPRINT_TCL = $(RTM_LEVEL_DIR)/floorplan.tcl
# The SRAMs stand 13.8 um above the partitions, so that the partitions'
# inner-edge wires can run sideways below them. With 3 um, global routing
# overflowed M4 and M6 along that edge.
export RTM_SRAM_GAP ?= 13.8
export POST_FLOORPLAN_TCL = $(RTM_ROOT)/scripts/scan_swap.tcl
export POST_TAPCELL_TCL = $(RTM_LEVEL_DIR)/reserve.tcl
export PDN_TCL = $(RTM_LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
# The three rows under the partitions stay, for the stitch port buffers.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0.1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RTM_LEVEL_DIR)/place.tcl
export POST_RESIZE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export POST_DETAIL_PLACE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(RTM_FLOW)/common/setup.tcl

# clock tree
# The trunk and the flit-path gates are placed by trunk.tcl. Delay cells
# ahead of each gate can hold the flit paths back to the partitions' own
# insertion; the flit-path trees are the later ones, so none are used.
export PRE_CTS_TCL = $(RTM_LEVEL_DIR)/trunk.tcl
export RTM_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export RTM_FLIT_GATE_DELAY_CELLS ?=
export RTM_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# The hook balances the ungated tap and the fabric clock's scan leg with
# delay cells, then repairs (flow/rtm_top/clock.tcl).
export POST_CTS_TCL = $(RTM_LEVEL_DIR)/clock.tcl
export RTM_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export RTM_CLOCK_TOLERANCE = 10
export RTM_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export HOLD_SLACK_MARGIN = 10
