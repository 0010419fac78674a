# ============================================================================
# config.mk            ORFS settings of nlpc_top
# ============================================================================

NLPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NLPC_FLOW := $(NLPC_ROOT)/flow/nlpc_top

export NLPC_ROOT

export DESIGN_NAME     = nlpc_top
export DESIGN_NICKNAME = nlpc_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

# RTL as design.json lists it, less the tile's own files: nlpc_tile is a
# black box from its Liberty, and slang refuses a black box that also has
# a definition.
NLPC_VERILOG_FILES   ?= $(filter-out %/nlpc_tile.sv %/nlpc_tile_%.sv,\
  $(addprefix $(NLPC_ROOT)/,$(shell jq -r '.files[]' $(NLPC_ROOT)/design.json)))
export VERILOG_FILES  = $(NLPC_VERILOG_FILES)
export SDC_FILE       = $(NLPC_ROOT)/constraints/nlpc_top.sdc
export NLPC_SDC_FILE  = $(SDC_FILE)
export SIGNOFF_MODE  ?= func

# The flow times scan_en and test_mode as slow inputs on clk rather than
# holding them by case analysis, so that repair_design buffers their nets
# (under case analysis it leaves them alone) and hold repair sees the shift
# paths. Sign-off and the project's checks hold them per mode. Synthesis
# writes the constraints that every later stage reads, so the setting
# belongs to that stage.
export NLPC_TEST_PINS_FREE ?= 1

# Tile views, as top.mk prepares them
NLPC_TILE_LEF        ?= $(NLPC_ROOT)/build/nlpc_top/views/nlpc_tile.lef
NLPC_TILE_SLOW_LIB   ?= $(NLPC_ROOT)/build/nlpc_top/views/nlpc_tile_slow.lib
NLPC_TILE_FAST_LIB   ?= $(NLPC_ROOT)/build/nlpc_top/views/nlpc_tile_fast.lib
# Clock arrival windows of the tile's ports, for the ECO's crossing step
export NLPC_TILE_WINDOWS_SLOW ?= $(NLPC_ROOT)/build/nlpc_top/views/nlpc_tile_windows_slow.txt
export NLPC_TILE_WINDOWS_FAST ?= $(NLPC_ROOT)/build/nlpc_top/views/nlpc_tile_windows_fast.txt
NLPC_SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(NLPC_TILE_LEF)
export ADDITIONAL_LIBS = $(NLPC_SRAM_LIB) $(NLPC_TILE_SLOW_LIB)

# Flops and clock buffers in LVT, RVT beside it
export ASAP7_USE_VT   = LVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NLPC_SRAM_LIB) $(NLPC_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NLPC_SRAM_LIB) $(NLPC_TILE_FAST_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every lane's window registers hold the same input bits, and flat
# synthesis would merge them into one set for the whole die. Kept
# hierarchy holds one copy per lane and keeps the instance names that the
# floorplan finds.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die, pins, macros and grid come from the scripts beside this file.
export PRE_FLOORPLAN_TCL   = $(NLPC_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(NLPC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NLPC_FLOW)/macros.tcl
export PDN_TCL             = $(NLPC_FLOW)/pdn.tcl
export NLPC_GEOMETRY_TCL   = $(NLPC_FLOW)/geometry.tcl

# Sizes in um
export NLPC_CORE_MARGIN         = 1.08
export NLPC_COLUMN_CHANNEL      = 8.0
export NLPC_ROW_CHANNEL         = 10.0
export NLPC_WEST_ROOM           = 1.0
export NLPC_NORTH_ROOM          = 1.0
export NLPC_SRAM_PIN_ROOM       = 6.0
export NLPC_SOUTH_STRIP_MIN     = 8.64
export NLPC_SOUTH_STRIP_DENSITY = 0.40
export NLPC_TILE_X_GRID         = 0.432
export NLPC_LANE_REGION_DENSITY = 0.40
export NLPC_LANE_REGION_TYPE    = INCLUSIVE

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The top grid's straps stop this far from a tile or the SRAM. Under the
# rows' halo, the M5 straps ended below the last row's outer rail, which
# then drew its ground from the next column channel, up to 56 um away
# (3.99% VSS drop at the west end of the south strip, run record 008).
export NLPC_PDN_HALO = 0.54

# Flops become scan flops before placement; the chains are stitched by
# location once the cells are placed
export POST_FLOORPLAN_TCL    = $(NLPC_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals on M2 to M7; M8 and M9 carry power alone. Clock nets run on M6
# and M7, whose resistance is about 12 ohm/um against 20 on M4 and M5: on
# M4 and M5 the spine's 127 um branches reached 150 to 470 ps of slew at
# SS.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(NLPC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(NLPC_FLOW)/supply.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pin leaves the tree builder and joins the register tree
# afterwards; the tile's insertion delay sets the top's latency target.
export NLPC_TILE_INSERTION_PS      ?= 290
export NLPC_TILE_INSERTION_FAST_PS ?= 160
export PRE_CTS_TCL            = $(NLPC_FLOW)/clock_pre.tcl

# clk reaches the tile clock pins through an H-tree of fixed cells
# (flow/nlpc_top/spine.tcl), placed as buffers and made inverters after the
# tree builder. The top's sinks hang off its last level through register
# lines, whose trees the tree builder makes. The strip row of the spine
# lies 14 um below the south tiles: at 4 um, beside the tiles' pins, the
# tile pins saw the clock 10 ps later on the release placement.
export NLPC_SPINE_BUFFER          = BUFx16f_ASAP7_75t_L
export NLPC_SPINE_INVERTER        = INVx13_ASAP7_75t_L
export NLPC_SPINE_LINE_BUFFER     = BUFx8_ASAP7_75t_L
export NLPC_SPINE_LINE_STAGES     = 1
# The east column's line taps level 1, which like level 3 passes an even
# number of the spine's inverters
export NLPC_SPINE_EAST_TAP        = clk_spine_1_5
export NLPC_SPINE_STRIP_OFFSET_UM = 14.0
export NLPC_SPINE_NDR            ?= 1
export NLPC_SPINE_WIDTH_UM        = 0.16
export NLPC_SPINE_SPACING_UM      = 0.08
export NLPC_GATE_GAP_UM       = 20
export NLPC_GATE_SPAN_UM      = 60
export POST_CTS_TCL           = $(NLPC_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 13
export SETUP_SLACK_MARGIN     = 0
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The stock call, without the tree's non-default rules: repair_timing after
# the tree stops on them with ODB-0445. Leaves stay narrower than a tile
# (55 um), since a leaf that spans two channels is routed around the tile
# between them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                  -buf_list "$(CTS_BUF_LIST)"

# SRAM clock leaf: the fakeram needs 50 ps of hold on every input, and its
# write data leaves registers about 45 ps before it settles at FF
export NLPC_SRAM_CLOCK_BUFFER    = BUFx4_ASAP7_75t_L
export NLPC_SRAM_HOLD_MARGIN_PS  = 20
export NLPC_SRAM_TAP_REACH_UM    = 120

# The balance reads global-route parasitics, routed as the platform's
# global-route settings route them
export NLPC_SIGNAL_LAYERS        = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export NLPC_CLOCK_LAYERS         = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export NLPC_LAYER_ADJUSTMENT     = 0.25

# Every leaf of clk and every tile's registers within this of the latest,
# by chains of delay buffers of about this delay each at the slow corner
export NLPC_BALANCED_CLOCK       = clk
export NLPC_LANE_SKEW_PS         = 15
export NLPC_CLOCK_DELAY_BUFFER   = BUFx4_ASAP7_75t_L
export NLPC_CLOCK_TRUNK_BUFFER   = BUFx8_ASAP7_75t_L
export NLPC_CLOCK_STAGE_PS       = 25
# Slow over fast delay of those chains, as measured on the placed top
export NLPC_CLOCK_STAGE_RATIO    = 1.35


# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# On the extracted routed database (flow/nlpc_top/eco.tcl). The clock-pin
# slew limit is the specification's at the typical corner; the ECO holds it
# at the slow corner, where slews are larger. A leaf over it gets the
# largest clock driver if its registers lie within the group span, else a
# group buffer beside each cluster of its registers. A port-path leaf more
# than the tolerance ahead of the mean arrival gets a delay chain.
export NLPC_ECO_CLOCK_SLEW_PS       = 60
export NLPC_ECO_CLOCK_DRIVER        = BUFx16f_ASAP7_75t_L
export NLPC_ECO_CLOCK_GROUP_BUFFER  = BUFx8_ASAP7_75t_L
export NLPC_ECO_CLOCK_GROUP_SPAN_UM = 25
export NLPC_ECO_SKEW_TOLERANCE_PS   = 15
# A register on a path across the tile boundary sees the clock within this
# of the tile registers at the other end (the specification's 30 ps). The
# ECO delays groups of such registers (of at most the group width), keeping
# the setup margin and the port registers within the port-skew limit less
# 10 ps of the mean (see flow/nlpc_top/eco.tcl).
export NLPC_ECO_CROSS_SKEW_PS       = 30
export NLPC_ECO_CROSS_GROUP_PS      = 10
export NLPC_ECO_CROSS_SETUP_MARGIN_PS = 15
export NLPC_ECO_CROSS_PORT_SKEW_PS  = 40
# Delay cells, each measured where it goes: one stage added 18 to 36 ps at
# the slow corner and 10 to 19 ps at the fast one on the routed top of run
# record 011. Late leaves' drivers are chosen from the second list.
export NLPC_ECO_CROSS_DELAY_CELLS   = BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                                      BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                                      BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export NLPC_ECO_CROSS_DRIVER_CELLS  = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                      BUFx16f_ASAP7_75t_L
export NLPC_ECO_SLEW_MARGIN         = 20
export NLPC_ECO_SETUP_MARGIN_PS     = 25
# Hold in both modes, at the crossing passes' margin: those passes follow
# the last full route and repair again on routes that move by 4.2 ps at
# most. At 20 ps the second pass put 3,666 buffers on 3,498 endpoints,
# most of them scan links within one leaf (run record 016).
export NLPC_ECO_HOLD_MARGIN_PS      = 10
export NLPC_ECO_SHIFT_HOLD_MARGIN_PS = 10

# A clock gate whose enable has less setup slack than this moves to the
# leaves of its subtree, as a gate of NLPC_ECO_GATE_CELL before each leaf's
# registers (ICGx5 drives a leaf of about 20 registers as a BUFx8 does).
export NLPC_ECO_GATE_SLACK_PS       = 50
export NLPC_ECO_GATE_CELL           = ICGx5_ASAP7_75t_L
# The tree that a port's enable gets once its gates move: trunk buffers at
# this spacing along the loads' row (the resizer's best repeater spacing is
# 178 um on the estimate's layer; the strip routes lower), and a group
# buffer for each group of loads within the span
export NLPC_ECO_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export NLPC_ECO_ENABLE_GROUP_BUFFER = BUFx4f_ASAP7_75t_L
export NLPC_ECO_ENABLE_REPEAT_UM    = 80
export NLPC_ECO_ENABLE_GROUP_UM     = 30

# Data wires over this length get repeaters. Slew on single-load nets of
# 120 to 140 um from BUFx2 and BUFx3 drivers reached 370 ps at the slow
# corner once routed again (run record 009). The resizer puts the best
# repeater spacing at 178 um and warns below it; 100 um trades a little
# delay on the longest wires for slew that survives routing again.
export NLPC_ECO_MAX_WIRE_UM         = 100

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# In the final stage, on the filled database (flow/nlpc_top/vt.tcl): a
# driver whose load pin is over the slew limit less the margin at the slow
# corner, and clock buffers above port registers that lag the mean clock
# arrival by more than the port-skew limit less the margin, become the same
# cell of a faster flavor. The limits are sign-off's: the cells' Liberty
# maximum transition of 320 ps, and 5% of clk's period for port skew. That
# stage, and what reads its database, load SLVT beside LVT and RVT (top.mk).
export NLPC_VT_DATABASE       = 6_1_fill.odb
export NLPC_VT_SPEF           = 5_route_after.spef
export NLPC_VT_SLEW_LIMIT_PS  = 320
export NLPC_VT_SLEW_MARGIN_PS = 10
export NLPC_VT_SKEW_LIMIT_PS  = 50
export NLPC_VT_SKEW_MARGIN_PS = 10
# Registers on paths across the tile boundary and their tile partners: the
# specification's 30 ps, less a margin (flow/nlpc_top/cross.tcl)
export NLPC_VT_CROSS_LIMIT_PS  = 30
export NLPC_VT_CROSS_MARGIN_PS = 4
# Setup: paths under the margin at the slow corner get RVT to LVT swaps on
# their data cells, each kept while hold through it stays at the ECO's hold
# margin (flow/nlpc_top/vt.tcl, step 4)
export NLPC_VT_SETUP_MARGIN_PS = 20
export NLPC_VT_HOLD_MARGIN_PS  = 10

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(NLPC_FLOW)/layer_rc.tcl
