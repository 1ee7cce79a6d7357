# Channel partition flow settings

export PLATFORM = asap7
export DESIGN_NAME = rtm_channel
export DESIGN_NICKNAME = rtm_channel

export RTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTM_FLOW = $(RTM_ROOT)/flow
export RTM_LEVEL_DIR = $(RTM_FLOW)/rtm_channel

# synthesis
# The package must be read first, and the macro models under rtl/models are
# left out because they are simulation views only.
RTL_DIR = $(RTM_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/common/rtm_pkg.sv \
  $(filter-out %/rtm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
  $(sort $(wildcard $(RTL_DIR)/channel/*.sv))
export SDC_FILE ?= $(RTM_ROOT)/sdc/rtm_channel/flow.sdc
export RTM_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
# SAT resource sharing stalls on the 136 indexed wire selects and has
# nothing to share in a pipelined datapath, so it is turned off.
export SYNTH_ARGS = -noabc -noshare

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the views written for the top's power.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# Sizes are derived in the floorplan document. The width is an odd multiple
# of 0.024 um so that the M5 pin tracks map onto themselves after a turn.
export DIE_AREA = 0 0 152.184 53.460
export CORE_AREA = 1.080 1.080 151.104 52.380
export FOOTPRINT_TCL = $(RTM_LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RTM_ROOT)/scripts/scan_swap.tcl
export PDN_TCL = $(RTM_LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RTM_LEVEL_DIR)/place.tcl
export POST_RESIZE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export POST_DETAIL_PLACE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(RTM_FLOW)/common/setup.tcl

# clock tree
export PRE_CTS_TCL = $(RTM_LEVEL_DIR)/spine.tcl
export RTM_SPINE_ROOT_CELL = BUFx24_ASAP7_75t_SL
export RTM_SPINE_LEAF_CELL = BUFx16f_ASAP7_75t_SL
# Eight leaves of 17 launch registers: with four leaves of 34, run m8's
# window tables at SS had each leaf's pins 6 to 8 ps apart, earliest near
# the leaf buffer and latest at the far end of its net, against a window of
# 4.5 to 6.9 ps that each pin leaves between its two sides.
export RTM_SPINE_LEAVES ?= 8
export RTM_FWD_DELAY_CELLS = BUFx24_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
export RTM_TREE_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Clusters of up to 40 registers within 40 um take one level off the gated
# tree, which the launch spine's early clock needs (within 80 ps of it).
export RTM_CLUSTER_SIZE = 40
export RTM_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTM_LEVEL_DIR)/clock.tcl
export RTM_UNGATED_DELAY_CELL = BUFx2_ASAP7_75t_R
export RTM_UNGATED_TOLERANCE = 10
# The stitch RX delay line (rx_delay.tcl): three HB4xp67 in RVT, about
# 207 ps at SS and 105 ps at FF, for a capture across the stitch in shift
# mode that missed hold by 100.8 ps at SS and 66.3 ps at FF on run m8's
# partition, out of the RX inputs' functional setup margin of about 380 ps
# at SS (Bombazine-RTM specification, Stitch ports in shift mode). Run pz
# took the capture to +111.1 ps at SS and +39.4 ps at FF with it
# (runs/partition-shift-pz.rst).
export RTM_RX_DELAY_CELL = HB4xp67_ASAP7_75t_R
export RTM_RX_DELAY_STAGES ?= 3

# ECO candidates for the forwarded-clock branch
export RTM_ECO_LEAF_CELLS = BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# The delay cells come in three flavours, for steps of a few picoseconds
# between the sizes (about 10 ps a size at SS).
export RTM_ECO_DELAY_CELLS = $(foreach size,1 2 3 4,$(foreach vt,SL L R,HB$(size)xp67_ASAP7_75t_$(vt)))
# slower flavours for the stitch TX port buffers, which are built in SLVT
export RTM_ECO_PORT_VTS = L R
# the slew ECO's target at SS, ps, against the kit's limit of 320
export RTM_SLEW_TARGET = 300
# the longest clock leaf that the drive ECO leaves whole, um
export RTM_CLOCK_SPLIT_UM = 50

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RTM_FLOW)/common/connect_supply.tcl
export HOLD_SLACK_MARGIN = 10
