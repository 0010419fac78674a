# =============================================================================
# config.mk            Flow settings for nlpc_tile
# =============================================================================

NLPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_DIR  := $(NLPC_ROOT)/flow/nlpc_tile

export DESIGN_NAME     = nlpc_tile
export DESIGN_NICKNAME = nlpc_tile
export PLATFORM        = asap7

# =============================================================================
# Sources and constraints
# =============================================================================

TILE_RTL ?= $(sort $(wildcard $(NLPC_ROOT)/rtl/nlpc_tile*.sv))

export VERILOG_FILES = $(NLPC_ROOT)/rtl/nlpc_pkg.sv \
                       $(NLPC_ROOT)/rtl/nlpc_clock_gate.sv \
                       $(TILE_RTL)
export SDC_FILE      = $(NLPC_ROOT)/constraints/nlpc_tile.sdc

# The flow times the merged mode (func clock, scan_en and test_mode free)
export SIGNOFF_MODE  = merged

# The post-tree hook reads the constraints again, after the flow has
# dropped SDC_FILE
export NLPC_SDC_FILE = $(SDC_FILE)
export NLPC_ROOT

# =============================================================================
# Libraries and corners
# =============================================================================

# LVT comes first and gives the flops and clock buffers. RVT is loaded for
# the clock gate that the RTL names. DFFHQx4 has no scan twin and is barred
# on the command line, because the platform overwrites DONT_USE_CELLS.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# =============================================================================
# Floorplan
# =============================================================================

# Outline in um. At 17 pairs synthesis gives 3,109 um2 of cells, 0.864
# times the 20-pair netlist, whose placement held 3,683 um2 with taps. The
# width stays at 55.188 so that the array of eight columns keeps its
# length, and the core height is 3,683 x 0.864 / 0.58 / 53.028 = 103.5 um,
# rounded to 384 rows. The first placement reads 3,196 um2, 58%.
TILE_WIDTH  ?= 55.188
TILE_HEIGHT ?= 105.84
CORE_INSET  := 1.08

export DIE_AREA  = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell echo "$(TILE_WIDTH) - $(CORE_INSET)" | bc) \
                   $(shell echo "$(TILE_HEIGHT) - $(CORE_INSET)" | bc)

export FOOTPRINT_TCL      = $(TILE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TILE_DIR)/supply.tcl

# =============================================================================
# Clock tree
# =============================================================================

# Timing repair runs in the post-tree hook, once the port budgets count
# from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TILE_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(TILE_DIR)/clock.tcl

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# =============================================================================
# Routing
# =============================================================================

# Setup and hold are repaired again on global-route parasitics
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route.tcl

# =============================================================================
# Reports
# =============================================================================

export SKIP_REPORT_METRICS = 1
