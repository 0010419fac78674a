# =============================================================================
# Makefile             Scilly-NLPC implementation flow
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
PYTHON    ?= python3
OPENROAD  ?= openroad

export TMPDIR = /tmp

# Each stage runs again only when the content of its inputs changes. A stamp
# under build/LEVEL/stamps holds the hash of the stage's settings, the
# project files they name and the previous stage's stamp.
STAGE = $(PYTHON) flow/common/stage.py --root $(CURDIR) --flow-home $(FLOW_HOME)

.PHONY: all
all: tile-place

# =============================================================================
# nlpc_tile
# =============================================================================

TILE_WORK   ?= $(CURDIR)/build/nlpc_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/nlpc_tile/base
TILE_STAMPS  = $(TILE_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so the tile's list is given here.
# DFFHQx4 has no scan twin. Synthesis maps to LVT alone, because ABC takes
# SLVT wherever it is faster; timing repair may swap flavors later.
TILE_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_DONT_USE_SYNTH = $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# Optional overrides passed through to the flow (outline, RTL under test)
TILE_OVERRIDES = $(foreach name,TILE_WIDTH TILE_HEIGHT TILE_RTL,\
                   $(if $($(name)),'$(name)=$(strip $($(name)))'))

TILE_FLOW = make -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/nlpc_tile/config.mk \
            WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES) $(TILE_OVERRIDES)
TILE_MAKE = $(TILE_FLOW) 'DONT_USE_CELLS=$(TILE_DONT_USE)'

TILE_STAGE = $(STAGE) --make "$(TILE_MAKE)"

.PHONY: tile-synth tile-floorplan tile-place tile-cts
tile-synth:
	$(STAGE) --make "$(TILE_FLOW) 'DONT_USE_CELLS=$(TILE_DONT_USE_SYNTH)'" \
	  --stage synth --stamp $(TILE_STAMPS)/synth \
	  --output $(TILE_RESULTS)/1_synth.odb \
	  do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/cell_report.py --stat $(TILE_WORK)/reports/asap7/nlpc_tile/base/synth_stat.txt \
	  --netlist $(TILE_RESULTS)/1_2_yosys.v

tile-floorplan: tile-synth
	$(TILE_STAGE) --stage floorplan --stamp $(TILE_STAMPS)/floorplan \
	  --previous $(TILE_STAMPS)/synth --output $(TILE_RESULTS)/2_floorplan.odb \
	  do-floorplan

tile-place: tile-floorplan
	$(TILE_STAGE) --stage place --stamp $(TILE_STAMPS)/place \
	  --previous $(TILE_STAMPS)/floorplan --output $(TILE_RESULTS)/3_place.odb \
	  do-place

tile-cts: tile-place
	$(TILE_STAGE) --stage cts --stamp $(TILE_STAMPS)/cts \
	  --previous $(TILE_STAMPS)/place --output $(TILE_RESULTS)/4_cts.odb \
	  do-cts

# =============================================================================
# Tile checks
# =============================================================================

TILE_PLACED = $(TILE_RESULTS)/3_place.odb

.PHONY: check-tile-setup check-tile-floorplan check-tile-slvt
check-tile-setup:
	@rm -f $(TILE_WORK)/checks/setup_*.txt
	@mkdir -p $(TILE_WORK)/checks
	@for mode in func shift merged; do \
	  $(TILE_MAKE) -s run RUN_SCRIPT=$(CURDIR)/flow/common/check_setup.tcl \
	    RUN_LOG_NAME_STEM=check_setup_$$mode SIGNOFF_MODE=$$mode \
	    CHECK_ODB=$(TILE_PLACED) CHECK_RESULT=$(TILE_WORK)/checks/setup_$$mode.txt \
	    > $(TILE_WORK)/checks/setup_$$mode.log 2>&1; \
	done
	@cat $(TILE_WORK)/checks/setup_func.txt $(TILE_WORK)/checks/setup_shift.txt \
	  $(TILE_WORK)/checks/setup_merged.txt
	@! grep -q "^FAIL" $(TILE_WORK)/checks/setup_*.txt

# Timing and area of a stage database, one corner a session
REPORT_STAGE ?= 3_place

.PHONY: tile-report
tile-report:
	@for corner in slow fast; do \
	  $(TILE_MAKE) -s run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$$corner \
	    REPORT_ODB=$(TILE_RESULTS)/$(REPORT_STAGE).odb \
	    REPORT_SDC=$(TILE_RESULTS)/$(REPORT_STAGE).sdc REPORT_CORNER=$$corner \
	    > $(TILE_WORK)/report_$(REPORT_STAGE)_$$corner.txt 2>&1 || exit 1; \
	  sed -n '/^corner/,/^instances/p' $(TILE_WORK)/report_$(REPORT_STAGE)_$$corner.txt; \
	done

check-tile-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(TILE_PLACED) \
	  --config flow/nlpc_tile/config.mk --flow-home $(FLOW_HOME)

check-tile-slvt:
	$(PYTHON) scripts/slvt_share.py $(TILE_RESULTS)/3_place.odb

# CI: the tile from synthesis to global placement, then its checks
.PHONY: ci-tile-place
ci-tile-place: tile-place
	$(MAKE) check-tile-setup check-tile-floorplan check-tile-slvt

# Sign-off's early checks of the placed tile: constraints in every mode and
# corner, and taps
.PHONY: tile-early
tile-early: tile-place
	signoff run signoff/nlpc_tile.toml --early build/nlpc_tile/results/asap7/nlpc_tile/base/3_place.odb

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_WORK)

# =============================================================================
# Other levels
# =============================================================================

# Make fragments of the other levels; their flow settings (config.mk) are
# read by the flow alone
-include $(filter-out %/config.mk,$(wildcard flow/*/*.mk))

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
