# Block top settings

CRE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(CRE_ROOT)/build

export PLATFORM        = asap7
export DESIGN_NAME     = cre_top
export DESIGN_NICKNAME = cre_top

# Sources
# Only the top's own modules are read. The lane comes from its abstract's Liberty, which read_slang
# takes as a black box.
TOP_MODULES = cre_top cre_reset_pipe cre_pkt_decoder cre_scheduler cre_tag_table cre_bus_stage \
              cre_commit_net cre_result_collector cre_result_fifo cre_result_output
export VERILOG_FILES      = $(CRE_ROOT)/rtl/cre_pkg.sv $(foreach module,$(TOP_MODULES),$(CRE_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CRE_ROOT)/flow/sdc/cre_top.sdc

# Lane abstract
export LANE_VIEWS      = $(BUILD_DIR)/cre_top/lane
export ADDITIONAL_LEFS = $(LANE_VIEWS)/cre_lane.lef
export LANE_LIBS       = $(LANE_VIEWS)/cre_lane_slow.lib $(LANE_VIEWS)/cre_lane_fast.lib
export ADDITIONAL_LIBS = $(LANE_VIEWS)/cre_lane_slow.lib

# The stage makefile gives both corners the same ADDITIONAL_LIBS, so each corner's lane view is
# named here, with override so that its later assignment does not replace it.
override export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/cre_lane_slow.lib
override export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/cre_lane_fast.lib
override export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/cre_lane_typical.lib

# Libraries: slow corner, LVT for flops and clock cells, SLVT where speed needs it
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
export SYNTH_SCRIPT           = $(CRE_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL        = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 8

# Floorplan
# The channel is the widest allowed. Lane columns are spaced on a 0.432 um grid, the least common
# multiple of the site width and the M5 pitch, so that every lane pin stays on a track.
export FLOORPLAN_CHANNEL       = 10.0
export FLOORPLAN_LANE_GRID     = 0.432
export FLOORPLAN_MARGIN_X      = 0.432
export FLOORPLAN_MARGIN_Y      = 0.54
# The spine carries about 1,270 wires at its busiest cut on the placed top, against the 700 planned,
# because the commit gather and the result collection bring every lane's 128-bit word to one point
# instead of folding them lane by lane along the spine.
export FLOORPLAN_SPINE_WIRES   = 1270
export FLOORPLAN_SPINE_TRACKS  = 58
export FLOORPLAN_SPINE_USE     = 40

# Pins
export PINS_EDGE_LAYERS  = M4 M6
export PINS_EDGE_TRACKS  = 3
export PINS_SOUTH_LAYER  = M7
export PINS_SOUTH_TRACKS = 2

# Taps
export TAP_DISTANCE = 25

# Power grid
# The M5 and M6 straps feed the rails of the spine and channels only, since every lane blocks M1 to
# M6. M7 joins them to the lanes' M6 supply pins and reaches M8 and M9, which carry the bump feed.
export PDN_M5_WIDTH   = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH   = 5.4
export PDN_M5_OFFSET  = 0.3
export PDN_M6_WIDTH   = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH   = 10.8
export PDN_M6_OFFSET  = 2.7
export PDN_M7_WIDTH   = 0.544
export PDN_M7_SPACING = 0.544
export PDN_M7_PITCH   = 5.4
export PDN_M7_OFFSET  = 1.0
export PDN_BUMP_PITCH = 50.0
export PDN_BUMP_WIDTH = 1.6
export PDN_LANE_HALO  = 1.08

# Placement
export PLACE_DENSITY = 0.60
export PLACE_PAD     = 1
export PLACE_SPINE_BUFFER = BUFx4_ASAP7_75t_L
export PLACE_BUS_REGION   = 20.0

# Buffer every wire longer than this. The lane pins carry no slew limit, so without it a bus bit
# reached lanes 3 and 7 with 2 ns of slew while every checked pin passed.
export PLACE_MAX_WIRE     = 100

# Scan chains of the top's own flops, on scan_in and scan_out bits 35 to 32
export SCAN_CHAINS     = 4
export SCAN_FIRST_PORT = 32
export SCAN_MAX_LENGTH = 2300
export SCAN_COLUMN     = 5.0
export SCAN_STAGE_CELL = DFFHQNx1_ASAP7_75t_L

# Scan enable tree
export SCAN_ENABLE_BUFFER   = BUFx8_ASAP7_75t_L
export SCAN_ENABLE_FANOUT   = 24
export SCAN_ENABLE_BRANCHES = 6

# Repair
export REPAIR_SETUP_MARGIN = 0.0
export REPAIR_SLEW_MARGIN  = 0
export REPAIR_DONT_USE     = BUFx2_ASAP7_75t_*

# Routing
# The lanes block M1 to M6, so signals over them and the clock trunk use M7 between its straps.
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS  = M4-M7
export GRT_LAYER_ADJUSTMENTS = M2-M7 0.25
export GRT_HOLD_MARGIN     = 8
export GRT_REPAIR_SETUP    = 1
export GRT_REPAIR_TNS      = 100
export GRT_SETUP_MARGIN    = 0.0
export DRT_ANTENNA_ROUNDS  = 3

# Clock tree
# The lanes and the south stage flops are held off the tree builder, which builds the spine's tree
# from the top of a trunk up the middle channel; the lanes and stage flops get trees of their own, and
# a delay line lands the spine on the lanes' port registers (flow/scripts/top_cts.tcl).
export CTS_VT           = L
export CTS_BUFFER_SIZES = 4 8 12
# The first routed top, built with the lane's clusters of 20 sinks within 50 um, had leaf nets of 18
# to 21 sinks with up to 122 ps of slew at TT and trunk nets of 6 to 9 sinks behind the clock gates at
# 70 to 93 ps, against the kit's 60 ps. Clusters are therefore smaller, and the tree builder buffers
# its wires at the length at which the tree stage repairs clock wires after it.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_DISTANCE     = 60
# The clock gates form the tree builder's macro tree. Its clusters were sized for the lane clock pins,
# which one to a cluster stopped the tree builder (signal 11 in writeClockNetsToDb); the gates keep
# that setting.
export CTS_MACRO_CLUSTER_SIZE = 2
export CTS_HOLD_MARGIN      = 10
# Clock slew
# The kit's bar is 60 ps at TT; wire-dominated clock slew reads about the same at SS, so the flow's
# target at the slow corner is 50, and clock wires longer than CLOCK_MAX_WIRE are buffered once the
# spine's tree is built. The trunk, lane tree and stage wires carry one load a wire and are buffered
# every CLOCK_TRUNK_WIRE um.
export CLOCK_SLEW_TARGET     = 50
export CLOCK_MAX_WIRE        = 60
export CLOCK_TRUNK_WIRE      = 100
export CLOCK_STRONG_BUFFER   = BUFx16f_ASAP7_75t_L
export CLOCK_STAGE_TOLERANCE = 10
# Branch alignment and delay line
# Each buffer adds about 24 ps at SS. A branch more than the tolerance early gets as many as round to
# its lag, in two passes.
export CTS_BALANCE_BUFFER    = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP      = 24
export CTS_BALANCE_TOLERANCE = 10
export CTS_BALANCE_ROUNDS    = 2
export DETAIL_PAD       = 0
export REPAIR_TNS       = 100
export REPAIR_HOLD_BUFFER_PERCENT = 60
# Hold repair may use the platform's hold cells, as the lane's does. Run clean-2's top (BUFx2 alone)
# held 7,816 hold buffers at global route and 82% cell area in one 10 um bin of the spine, where its
# first ECO round's route stalled at 722 router markers. Against the routed lane of clean-2, trial
# top-hb (with these cells) put 3,841 hold cells into the top up to global route and trial top-fv
# (BUFx2 alone) 9,430; the densest bin held 77% against 88%, and setup at global route read -66.7 ps
# against -87.4 ps (runs/top_hold_cells.rst).
export REPAIR_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# GDS
export GDS_ALLOW_EMPTY = fake.*
export LEVEL_GDS       = $(BUILD_DIR)/cre_lane/6_final.gds

# Timing ECO on the routed database (ps and fF)
export ECO_ENABLE       = 1
# Hold keeps 6 ps in hand, since hold inside a hardened block reads a few ps worse in flat timing
# than alone.
export ECO_SLEW_MARGIN  = 0
export ECO_CAP_MARGIN   = 0
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 6
export ECO_REPAIR_TNS   = 100
export ECO_MAX_PASSES   = 200
export ECO_HOLD_BUFFER_PERCENT = 60
export ECO_HOLD_CELLS = $(REPAIR_HOLD_CELLS)
# Nets of cells within this many um of a new, resized or moved cell are routed again too.
export ECO_REROUTE_RADIUS = 3

# Threshold-voltage swaps after the fix ECO round (ps): setup paths under the margin at the slow corner
# have their data-path cells swapped to SLVT twins, in at most this many rounds
export TOP_SWAP_MARGIN = 5
export TOP_SWAP_ROUNDS = 8
