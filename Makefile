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
TILE_LOGS    = $(TILE_WORK)/logs/asap7/nlpc_tile/base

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

# Detailed routing starts only once timing after the tree is nearly met
# and global routing has left no overflow. The limits are slack in ps at
# the slow corner for setup and at both corners for hold.
TILE_GATE_SETUP_PS ?= -25
TILE_GATE_HOLD_PS  ?= -10

.PHONY: tile-cts-gate tile-grt tile-route tile-final
tile-cts-gate: tile-cts
	$(MAKE) -s tile-report REPORT_STAGE=4_cts
	$(PYTHON) flow/common/route_gate.py timing --setup $(TILE_GATE_SETUP_PS) \
	  --hold $(TILE_GATE_HOLD_PS) $(TILE_WORK)/report_4_cts_slow.txt $(TILE_WORK)/report_4_cts_fast.txt

tile-grt: tile-cts-gate
	$(TILE_STAGE) --stage grt --stamp $(TILE_STAMPS)/grt \
	  --previous $(TILE_STAMPS)/cts --output $(TILE_RESULTS)/5_1_grt.odb \
	  do-5_1_grt
	$(PYTHON) flow/common/route_gate.py overflow $(TILE_LOGS)/5_1_grt.log

tile-route: tile-grt
	$(TILE_STAGE) --stage route --stamp $(TILE_STAMPS)/route \
	  --previous $(TILE_STAMPS)/grt --output $(TILE_RESULTS)/5_route.odb \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final: tile-route
	$(TILE_STAGE) --stage final --stamp $(TILE_STAMPS)/final \
	  --previous $(TILE_STAMPS)/route --output $(TILE_RESULTS)/6_final.gds \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Picture of the routed tile
.PHONY: tile-picture
tile-picture: tile-final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TILE_RESULTS)/6_final.odb \
	  PICTURE_FILE=$(TILE_WORK)/tile_routed.png \
	  $(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/nlpc_tile/picture.tcl \
	  RUN_LOG_NAME_STEM=picture OR_ARGS=-gui > $(TILE_WORK)/picture.log 2>&1
	@test -s $(TILE_WORK)/tile_routed.png

# Abstract and timing views of the tile, one openroad session a corner
# (flow/nlpc_tile/views.tcl), and the clock windows of its ports for the
# top's ECO. The top's flow, its sign-off and the hand-off read these views.
# Their checks carry the tile's own derates, tabulated by input transition,
# and each clock-to-output arc is given for the latest and the earliest
# arrival. The clock port gets the transition that the top's spine gives
# the tiles' clock pins: 53.5 to 72.9 ps at the slow corner and 36.9 to
# 59.7 ps at the fast one on the placed top (run record 016), the typical
# one taken between them.
TILE_CLOCK_SLEW_SLOW_PS    ?= 60
TILE_CLOCK_SLEW_TYPICAL_PS ?= 50
TILE_CLOCK_SLEW_FAST_PS    ?= 43
TILE_VIEWS = $(TILE_WORK)/views

.PHONY: tile-views
tile-views: tile-final
	@rm -rf $(TILE_VIEWS)
	@mkdir -p $(TILE_VIEWS)
	@for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    slew=$(TILE_CLOCK_SLEW_SLOW_PS) ;; \
	    typical) slew=$(TILE_CLOCK_SLEW_TYPICAL_PS) ;; \
	    fast)    slew=$(TILE_CLOCK_SLEW_FAST_PS) ;; \
	  esac; \
	  $(TILE_MAKE) -s run RUN_SCRIPT=$(CURDIR)/flow/nlpc_tile/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) \
	    SIGNOFF_MODE=func NLPC_TIMING_VIEW=1 VIEW_CLOCK_SLEW_PS=$$slew \
	    > $(TILE_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep "^views: $$corner model with" $(TILE_VIEWS)/views_$$corner.log && \
	    test -s $(TILE_VIEWS)/nlpc_tile_$$corner.lib || { echo "tile-views: no $$corner view"; exit 1; }; \
	done
	@test -s $(TILE_VIEWS)/nlpc_tile.lef || { echo "tile-views: no abstract"; exit 1; }
	@for corner in slow fast; do test -s $(TILE_VIEWS)/nlpc_tile_windows_$$corner.txt || \
	  { echo "tile-views: no $$corner clock windows"; exit 1; }; done
	@cat $(TILE_VIEWS)/insertion_*.txt

# The hand-off's tile views are the slow and fast views above. The copy
# does not call tile-views, because make signoff takes it while the top's
# sign-off reads those views. Run after tile-views.
TILE_HANDOFF_VIEWS = $(TILE_WORK)/handoff_views

.PHONY: tile-handoff-views
tile-handoff-views:
	@rm -rf $(TILE_HANDOFF_VIEWS)
	@mkdir -p $(TILE_HANDOFF_VIEWS)
	@for corner in slow fast; do \
	  grep "^views: $$corner model with" $(TILE_VIEWS)/views_$$corner.log && \
	    cp $(TILE_VIEWS)/nlpc_tile_$$corner.lib $(TILE_HANDOFF_VIEWS)/ || \
	    { echo "tile-handoff-views: no $$corner view in $(TILE_VIEWS)"; exit 1; }; \
	done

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
REPORT_PARASITICS ?= placement

.PHONY: tile-report
tile-report:
	@for corner in slow fast; do \
	  $(TILE_MAKE) -s run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$$corner \
	    REPORT_ODB=$(TILE_RESULTS)/$(REPORT_STAGE).odb \
	    REPORT_SDC=$(TILE_RESULTS)/$(REPORT_STAGE).sdc REPORT_CORNER=$$corner \
	    REPORT_PARASITICS=$(REPORT_PARASITICS) \
	    > $(TILE_WORK)/report_$(REPORT_STAGE)_$$corner.txt 2>&1 || exit 1; \
	  sed -n '/^corner/,/^instances/p' $(TILE_WORK)/report_$(REPORT_STAGE)_$$corner.txt; \
	done

check-tile-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(TILE_PLACED) \
	  --config flow/nlpc_tile/config.mk --flow-home $(FLOW_HOME)

check-tile-slvt:
	$(PYTHON) scripts/slvt_share.py $(TILE_RESULTS)/3_place.odb

# SLVT share of each level's final layout (specification, section 8.3).
# Timing repair after placement and the top's final flavor swaps may use
# SLVT, so the cap is judged on 6_final.odb; the sign-off build runs both.
.PHONY: check-slvt-tile check-slvt-top check-slvt-bad
check-slvt-tile:
	$(PYTHON) scripts/slvt_share.py $(TILE_RESULTS)/6_final.odb

check-slvt-top:
	$(PYTHON) scripts/slvt_share.py $(CURDIR)/build/nlpc_top/results/asap7/nlpc_top/base/6_final.odb

# The script fails on a netlist over the cap and on a database it can't read
check-slvt-bad:
	@! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share_over.v
	@echo "not a database" > $(TMPDIR)/slvt_share_bad.odb
	@! $(PYTHON) scripts/slvt_share.py $(TMPDIR)/slvt_share_bad.odb
	@rm -f $(TMPDIR)/slvt_share_bad.odb
	@echo "check-slvt-bad: PASS, slvt_share.py failed on both bad inputs"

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

# README pictures, reduced from the flow's full-size ones
.PHONY: doc-images
doc-images: tile-picture top-report top-picture
	convert build/nlpc_tile/tile_routed.png -resize 300x -colors 64 doc/images/nlpc_tile_routed.png
	convert build/nlpc_top/placed.png -resize 600x -colors 64 doc/images/nlpc_top_placed.png
	convert build/nlpc_top/top_routed.png -resize 800x -colors 64 doc/images/nlpc_top_routed.png

# =============================================================================
# Own checks and the full sign-off build
# =============================================================================

.PHONY: check-four-state check-scan check-scan-x check-ir-sum check-power-corners signoff
check-ir-sum:
	python3 scripts/ir_sum.py --top build/signoff/nlpc_top/report.json --tile build/signoff/nlpc_tile/report.json

# Workload power of both levels and the whole block at SS, TT and FF, one
# openroad session at a time, with the activity of each level's sign-off run
POWER_OUT ?= $(CURDIR)/build/power

check-power-corners:
	FLOW_HOME=$(FLOW_HOME) POWER_TILE_VIEWS=$(TILE_VIEWS) scripts/power_corners.sh $(POWER_OUT)

check-four-state: tile-synth top-synth
	scripts/four_state.sh

check-scan: tile-cts top-cts check-scan-x
	scripts/scan_shift.sh

check-scan-x: tile-cts top-cts
	scripts/scan_shift.sh --four-state

# Every level from a clean checkout to GDS, the sign-off command at each,
# then the project's own checks and the hand-off views. The bump points are
# made again and must match the committed ones. After the tile's views, the
# parts that don't depend on each other run side by side
# (scripts/signoff_build.sh, logs in build/logs); make fails at the end if
# any part failed.
signoff: tile-final tile-views
	scripts/signoff_build.sh
