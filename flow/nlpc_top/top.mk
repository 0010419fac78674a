# ============================================================================
# top.mk               nlpc_top from RTL to placement
# ============================================================================

NLPC_TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NLPC_TOP_FLOW    := $(NLPC_TOP_ROOT)/flow/nlpc_top
NLPC_TOP_WORK    ?= $(NLPC_TOP_ROOT)/build/nlpc_top
NLPC_TOP_RESULTS  = $(NLPC_TOP_WORK)/results/asap7/nlpc_top/base
NLPC_TOP_STAMPS   = $(NLPC_TOP_WORK)/stamps
NLPC_TOP_CORES   ?= 8
FLOW_HOME        ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top reads copies of the tile run's views once they exist, else a
# placeholder made from the tile's interface. Either way the Liberty copies
# carry the routed tile's clock insertion delay (ps) for the tree builder:
# the slow corner's mean clock arrival that the tile's view session
# records, or 290 ps, as measured on the routed 20-pair tile, until then.
NLPC_TOP_TILE_ABSTRACT  ?= $(NLPC_TOP_ROOT)/build/nlpc_tile/views
NLPC_TOP_TILE_INSERTION ?= $(shell awk '{print $$2}' $(NLPC_TOP_TILE_ABSTRACT)/insertion_slow.txt 2>/dev/null || echo 290)
NLPC_TOP_TILE_INSERTION_FAST ?= $(shell awk '{print $$2}' $(NLPC_TOP_TILE_ABSTRACT)/insertion_fast.txt 2>/dev/null || echo 160)
NLPC_TOP_STUB_ARGS      ?=
NLPC_TOP_VIEWS           = $(NLPC_TOP_WORK)/views
NLPC_TOP_TILE_LEF        = $(NLPC_TOP_VIEWS)/nlpc_tile.lef
NLPC_TOP_TILE_SLOW       = $(NLPC_TOP_VIEWS)/nlpc_tile_slow.lib
NLPC_TOP_TILE_FAST       = $(NLPC_TOP_VIEWS)/nlpc_tile_fast.lib
NLPC_TOP_TILE_WINDOWS    = $(NLPC_TOP_VIEWS)/nlpc_tile_windows_slow.txt $(NLPC_TOP_VIEWS)/nlpc_tile_windows_fast.txt

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin. The platform bars every *xp* cell; here
# the kit's hold cells HB1xp67 to HB4xp67 are let through, by naming the
# other *xp* cells' families. Hold repair at global route then took 498 of
# them where it took 1,603 BUFx2 (run record 016).
NLPC_TOP_DONT_USE ?= *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
                     NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
NLPC_TOP_FLOW_MAKE = make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(NLPC_TOP_FLOW)/config.mk \
  WORK_HOME=$(NLPC_TOP_WORK) \
  NUM_CORES=$(NLPC_TOP_CORES) \
  NLPC_TILE_LEF=$(NLPC_TOP_TILE_LEF) \
  NLPC_TILE_SLOW_LIB=$(NLPC_TOP_TILE_SLOW) \
  NLPC_TILE_FAST_LIB=$(NLPC_TOP_TILE_FAST) \
  NLPC_TILE_WINDOWS_SLOW=$(NLPC_TOP_VIEWS)/nlpc_tile_windows_slow.txt \
  NLPC_TILE_WINDOWS_FAST=$(NLPC_TOP_VIEWS)/nlpc_tile_windows_fast.txt \
  NLPC_TILE_INSERTION_PS=$(NLPC_TOP_TILE_INSERTION) \
  NLPC_TILE_INSERTION_FAST_PS=$(NLPC_TOP_TILE_INSERTION_FAST) \
  'DONT_USE_CELLS=$(NLPC_TOP_DONT_USE)'

# Each stage runs again only when the content of its settings, the files
# they name, the tile views or the previous stage changes.
NLPC_TOP_STAGE = python3 $(NLPC_TOP_ROOT)/flow/common/stage.py --root $(NLPC_TOP_ROOT) \
  --flow-home $(FLOW_HOME) --make "$(NLPC_TOP_FLOW_MAKE)"

.PHONY: top-views top-synth top-floorplan top-place top-cts top-report top-bumps clean-top

top-views:
	@mkdir -p $(NLPC_TOP_VIEWS)
	@if [ -f $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile.lef ]; then \
	  cp $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile.lef $(NLPC_TOP_TILE_LEF) && \
	  for corner in slow typical fast; do \
	    if [ $$corner = typical ] && [ ! -f $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile_typical.lib ]; then continue; fi; \
	    latency=$(NLPC_TOP_TILE_INSERTION); \
	    if [ $$corner = fast ]; then latency=$(NLPC_TOP_TILE_INSERTION_FAST); fi; \
	    python3 $(NLPC_TOP_FLOW)/tile_latency.py --latency $$latency \
	      $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile_$$corner.lib $(NLPC_TOP_VIEWS)/nlpc_tile_$$corner.lib || exit 1; \
	    if [ $$corner != typical ]; then \
	      cp $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile_windows_$$corner.txt $(NLPC_TOP_VIEWS)/ || exit 1; \
	    fi; \
	  done && \
	  echo "top: nlpc_tile views from $(NLPC_TOP_TILE_ABSTRACT)"; \
	else \
	  python3 $(NLPC_TOP_FLOW)/tile_stub.py --latency $(NLPC_TOP_TILE_INSERTION) $(NLPC_TOP_STUB_ARGS) --out $(NLPC_TOP_VIEWS) && \
	  echo "top: nlpc_tile placeholder views, no abstract in $(NLPC_TOP_TILE_ABSTRACT)"; \
	fi

top-synth: top-views
	$(NLPC_TOP_STAGE) --stage synth --stamp $(NLPC_TOP_STAMPS)/synth \
	  --output $(NLPC_TOP_RESULTS)/1_synth.odb \
	  do-yosys-canonicalize do-yosys do-1_synth \
	  --extra $(NLPC_TOP_TILE_LEF) $(NLPC_TOP_TILE_SLOW) $(NLPC_TOP_TILE_FAST)

top-floorplan: top-synth
	$(NLPC_TOP_STAGE) --stage floorplan --stamp $(NLPC_TOP_STAMPS)/floorplan \
	  --previous $(NLPC_TOP_STAMPS)/synth --output $(NLPC_TOP_RESULTS)/2_floorplan.odb \
	  do-floorplan

top-place: top-floorplan
	$(NLPC_TOP_STAGE) --stage place --stamp $(NLPC_TOP_STAMPS)/place \
	  --previous $(NLPC_TOP_STAMPS)/floorplan --output $(NLPC_TOP_RESULTS)/3_place.odb \
	  do-place

top-cts: top-place
	$(NLPC_TOP_STAGE) --stage cts --stamp $(NLPC_TOP_STAMPS)/cts \
	  --previous $(NLPC_TOP_STAMPS)/place --output $(NLPC_TOP_RESULTS)/4_cts.odb \
	  do-cts --extra $(NLPC_TOP_TILE_WINDOWS)

# Global route first; detailed route only when it leaves no overflow
.PHONY: top-grt top-route
top-grt: top-cts
	$(NLPC_TOP_STAGE) --stage grt --stamp $(NLPC_TOP_STAMPS)/grt \
	  --previous $(NLPC_TOP_STAMPS)/cts --output $(NLPC_TOP_RESULTS)/5_1_grt.odb \
	  do-5_1_grt
	python3 $(NLPC_TOP_ROOT)/flow/common/route_gate.py overflow $(NLPC_TOP_WORK)/logs/asap7/nlpc_top/base/5_1_grt.log

top-route: top-grt
	$(NLPC_TOP_STAGE) --stage route --stamp $(NLPC_TOP_STAMPS)/route \
	  --previous $(NLPC_TOP_STAMPS)/grt --output $(NLPC_TOP_RESULTS)/5_route.odb \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database (flow/nlpc_top/eco.tcl), in two passes that
# each route the block again. The first moves clock gates with late enables
# to their leaves and mends clock slew, the port registers' clock arrival,
# slew and setup; the second repeats these on parasitics that include the
# first pass's cells, and repairs hold in both modes. It reads the route
# stage's filled database and writes 5_route.odb, which the final stage
# reads.
# NLPC_TOP_CROSS=1 (the default) sets the registers on paths across the
# tile boundary against their tile partners (the specification's 30 ps),
# after the two passes: three more passes of the ECO, with the crossing
# step (flow/nlpc_top/eco.tcl, step 2b) and hold repair alone, each routing
# only the nets that it changes, so that the clock arrivals it measured
# stay; then the final stage's crossing swaps (flow/nlpc_top/vt.tcl, step
# 3). Run record 013. NLPC_TOP_CROSS=0 gives the layout of run record 011.
# The second pass then writes 5_4_eco2.odb, and the third crossing pass
# 5_route.odb. The crossing passes repair hold where it falls under
# NLPC_TOP_CROSS_HOLD_MARGIN_PS only: the second pass left the block at
# 13.9 ps, under the ECO's 30 ps margin, which would otherwise take
# thousands of hold buffers in every pass.
NLPC_TOP_CROSS ?= 1
NLPC_TOP_CROSS_HOLD_MARGIN_PS ?= 10
ifeq ($(NLPC_TOP_CROSS),1)
NLPC_TOP_ECO2_OUTPUT = 5_4_eco2.odb
NLPC_TOP_FINAL_PREVIOUS = $(NLPC_TOP_STAMPS)/cross3
else
NLPC_TOP_ECO2_OUTPUT = 5_route.odb
NLPC_TOP_FINAL_PREVIOUS = $(NLPC_TOP_STAMPS)/eco2
endif

.PHONY: top-eco top-eco1 top-cross
top-eco1: top-route
	python3 $(NLPC_TOP_ROOT)/flow/common/stage.py --root $(NLPC_TOP_ROOT) --flow-home $(FLOW_HOME) \
	  --make "$(NLPC_TOP_FLOW_MAKE) NLPC_ECO_STEPS='gate slew skew design setup' \
	          NLPC_ECO_INPUT=5_3_fillcell.odb NLPC_ECO_OUTPUT=5_4_eco1.odb" \
	  --stage eco1 --stamp $(NLPC_TOP_STAMPS)/eco1 \
	  --previous $(NLPC_TOP_STAMPS)/route --output $(NLPC_TOP_RESULTS)/5_4_eco1.odb \
	  run RUN_SCRIPT=$(NLPC_TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  --extra $(NLPC_TOP_FLOW)/eco.tcl $(NLPC_TOP_FLOW)/cross.tcl $(NLPC_TOP_TILE_WINDOWS)

top-eco: top-eco1
	python3 $(NLPC_TOP_ROOT)/flow/common/stage.py --root $(NLPC_TOP_ROOT) --flow-home $(FLOW_HOME) \
	  --make "$(NLPC_TOP_FLOW_MAKE) NLPC_ECO_STEPS='gate slew skew design setup hold' \
	          NLPC_ECO_INPUT=5_4_eco1.odb NLPC_ECO_OUTPUT=$(NLPC_TOP_ECO2_OUTPUT)" \
	  --stage eco2 --stamp $(NLPC_TOP_STAMPS)/eco2 \
	  --previous $(NLPC_TOP_STAMPS)/eco1 --output $(NLPC_TOP_RESULTS)/$(NLPC_TOP_ECO2_OUTPUT) \
	  run RUN_SCRIPT=$(NLPC_TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 \
	  --extra $(NLPC_TOP_FLOW)/eco.tcl $(NLPC_TOP_FLOW)/cross.tcl $(NLPC_TOP_TILE_WINDOWS)

# One crossing pass: $(1) stage, $(2) input, $(3) output, $(4) previous stage
define NLPC_TOP_CROSS_PASS
	python3 $(NLPC_TOP_ROOT)/flow/common/stage.py --root $(NLPC_TOP_ROOT) --flow-home $(FLOW_HOME) \
	  --make "$(NLPC_TOP_FLOW_MAKE) NLPC_ECO_STEPS='cross hold' NLPC_ECO_ROUTE=incremental \
	          NLPC_ECO_HOLD_MARGIN_PS=$(NLPC_TOP_CROSS_HOLD_MARGIN_PS) \
	          NLPC_ECO_SHIFT_HOLD_MARGIN_PS=$(NLPC_TOP_CROSS_HOLD_MARGIN_PS) \
	          NLPC_ECO_INPUT=$(2) NLPC_ECO_OUTPUT=$(3)" \
	  --stage $(1) --stamp $(NLPC_TOP_STAMPS)/$(1) \
	  --previous $(NLPC_TOP_STAMPS)/$(4) --output $(NLPC_TOP_RESULTS)/$(3) \
	  run RUN_SCRIPT=$(NLPC_TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_5_$(1) \
	  --extra $(NLPC_TOP_FLOW)/eco.tcl $(NLPC_TOP_FLOW)/cross.tcl $(NLPC_TOP_TILE_WINDOWS)
endef

top-cross: top-eco
ifeq ($(NLPC_TOP_CROSS),1)
	$(call NLPC_TOP_CROSS_PASS,cross1,5_4_eco2.odb,5_5_cross1.odb,eco2)
	$(call NLPC_TOP_CROSS_PASS,cross2,5_5_cross1.odb,5_5_cross2.odb,cross1)
	$(call NLPC_TOP_CROSS_PASS,cross3,5_5_cross2.odb,5_route.odb,cross2)
endif

# Fill, threshold-voltage swaps, final report and GDS. The tile's GDS joins
# the merge here alone: the platform adds it to GDS_FILES, which every
# stage's inputs would count. The swaps (flow/nlpc_top/vt.tcl) rewrite the
# filled database in place, which this stage makes afresh from 5_route.odb
# each time it runs; they may use SLVT, so this stage, and those that read
# its database, load that flavor too.
NLPC_TOP_TILE_GDS ?= $(NLPC_TOP_ROOT)/build/nlpc_tile/results/asap7/nlpc_tile/base/6_final.gds
NLPC_TOP_FINAL_MAKE = $(NLPC_TOP_FLOW_MAKE) 'ASAP7_USE_VT=LVT RVT SLVT'

.PHONY: top-final
top-final: top-cross
	@test -s $(NLPC_TOP_TILE_GDS) || { echo "top-final: no tile GDS at $(NLPC_TOP_TILE_GDS)"; exit 1; }
	python3 $(NLPC_TOP_ROOT)/flow/common/stage.py --root $(NLPC_TOP_ROOT) --flow-home $(FLOW_HOME) \
	  --make "$(NLPC_TOP_FINAL_MAKE) ADDITIONAL_GDS=$(NLPC_TOP_TILE_GDS) \
	          RUN_SCRIPT=$(NLPC_TOP_FLOW)/vt.tcl RUN_LOG_NAME_STEM=6_1_vt NLPC_VT_CROSS=$(NLPC_TOP_CROSS)" \
	  --stage final --stamp $(NLPC_TOP_STAMPS)/final \
	  --previous $(NLPC_TOP_FINAL_PREVIOUS) --output $(NLPC_TOP_RESULTS)/6_final.gds \
	  do-6_1_fill do-6_1_fill.sdc run do-6_final.sdc do-6_report do-gds \
	  --extra $(NLPC_TOP_TILE_GDS) $(NLPC_TOP_FLOW)/vt.tcl $(NLPC_TOP_FLOW)/cross.tcl $(NLPC_TOP_TILE_WINDOWS)

# Views for integration: both levels' GDS, LEF, netlists and parasitics,
# the tile's hand-off Liberty (make tile-handoff-views) with its comparison
# against flat timing (make check-tile-liberty-handoff), the top's pin order, the top's constraints of each
# mode at the slow and fast corners with the clock arrivals their port
# budgets rest on, and the flat timing reports. The floorplan check holds
# both data buses in the neighbors' order on the final database. Each
# constraints file is read again in a session of its own, without the
# sign-off helper, and must give each clock's and each port's slack as the
# project's constraints do, within NLPC_HANDOFF_SLACK_PS.
NLPC_HANDOFF          = $(NLPC_TOP_ROOT)/build/handoff
NLPC_HANDOFF_WORK     = $(NLPC_TOP_WORK)/handoff
NLPC_HANDOFF_SLACK_PS = 0.5
NLPC_HANDOFF_SDC      = $(foreach mode,func shift,$(foreach corner,slow fast,nlpc_top_$(mode)_$(corner).sdc))
NLPC_TILE_RESULTS     = $(NLPC_TOP_ROOT)/build/nlpc_tile/results/asap7/nlpc_tile/base

.PHONY: handoff
handoff: top-final
	@rm -rf $(NLPC_HANDOFF) $(NLPC_HANDOFF_WORK) && mkdir -p $(NLPC_HANDOFF) $(NLPC_HANDOFF_WORK)
	python3 $(NLPC_TOP_ROOT)/scripts/check_floorplan.py --level top --odb $(NLPC_TOP_RESULTS)/6_final.odb \
	  --config $(NLPC_TOP_FLOW)/config.mk
	HANDOFF_DIR=$(NLPC_HANDOFF) $(NLPC_TOP_FINAL_MAKE) run RUN_SCRIPT=$(NLPC_TOP_FLOW)/handoff.tcl \
	  RUN_LOG_NAME_STEM=7_handoff > $(NLPC_HANDOFF_WORK)/handoff.log 2>&1 || { tail -20 $(NLPC_HANDOFF_WORK)/handoff.log; exit 1; }
	@for mode in func shift; do for corner in slow fast; do \
	  for step in sdc sdc_check; do \
	    log=$(NLPC_HANDOFF_WORK)/$${step}_$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(NLPC_HANDOFF) HANDOFF_WORK=$(NLPC_HANDOFF_WORK) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_SLACK_PS=$(NLPC_HANDOFF_SLACK_PS) $(NLPC_TOP_FINAL_MAKE) run \
	      RUN_SCRIPT=$(NLPC_TOP_FLOW)/handoff_$$step.tcl RUN_LOG_NAME_STEM=7_handoff_$${step}_$${mode}_$$corner \
	      > $$log 2>&1 || { tail -30 $$log; echo "handoff: $$step $$mode $$corner failed, see $$log"; exit 1; }; \
	  done; \
	  grep "^handoff_sdc_check" $(NLPC_HANDOFF_WORK)/sdc_check_$${mode}_$$corner.log; \
	done; done
	cp $(NLPC_TOP_RESULTS)/6_final.gds $(NLPC_HANDOFF)/nlpc_top.gds
	cp $(NLPC_TOP_RESULTS)/6_final.v $(NLPC_HANDOFF)/nlpc_top.v
	cp $(NLPC_TOP_RESULTS)/6_final.spef $(NLPC_HANDOFF)/nlpc_top.spef
	cp $(NLPC_TILE_RESULTS)/6_final.spef $(NLPC_HANDOFF)/nlpc_tile.spef
	cp $(NLPC_TILE_RESULTS)/6_final.gds $(NLPC_HANDOFF)/nlpc_tile.gds
	cp $(NLPC_TILE_RESULTS)/6_final.v $(NLPC_HANDOFF)/nlpc_tile.v
	cp $(NLPC_TOP_TILE_ABSTRACT)/nlpc_tile.lef $(NLPC_HANDOFF)/
	cp $(NLPC_TOP_ROOT)/build/nlpc_tile/handoff_views/nlpc_tile_slow.lib \
	  $(NLPC_TOP_ROOT)/build/nlpc_tile/handoff_views/nlpc_tile_fast.lib $(NLPC_HANDOFF)/
	@if [ -d $(NLPC_TOP_ROOT)/build/flat ]; then cp -r $(NLPC_TOP_ROOT)/build/flat $(NLPC_HANDOFF)/flat_timing; \
	  else echo "handoff: no flat timing reports in build/flat"; exit 1; fi
	@for corner in slow fast; do \
	  table=$(NLPC_TOP_ROOT)/build/liberty_check_handoff/$$corner/table.txt; \
	  test -s $$table || { echo "handoff: no tile Liberty comparison at $$table"; exit 1; }; \
	  cp $$table $(NLPC_HANDOFF)/nlpc_tile_$${corner}_against_flat.txt; \
	done
	cd $(NLPC_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@for file in nlpc_top.gds nlpc_top.lef nlpc_top.v nlpc_top.spef nlpc_top_pins.csv \
	  $(NLPC_HANDOFF_SDC) nlpc_top_clock_arrival.csv \
	  nlpc_tile.gds nlpc_tile.lef nlpc_tile.v nlpc_tile.spef \
	  nlpc_tile_slow.lib nlpc_tile_fast.lib nlpc_tile_slow_against_flat.txt nlpc_tile_fast_against_flat.txt; do \
	  test -s $(NLPC_HANDOFF)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@echo "handoff: views in $(NLPC_HANDOFF)"

# Picture of the routed top
.PHONY: top-picture
top-picture: top-final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(NLPC_TOP_RESULTS)/6_final.odb \
	  PICTURE_FILE=$(NLPC_TOP_WORK)/top_routed.png PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	  $(NLPC_TOP_FINAL_MAKE) run RUN_SCRIPT=$(NLPC_TOP_ROOT)/flow/nlpc_tile/picture.tcl \
	  RUN_LOG_NAME_STEM=picture OR_ARGS=-gui > $(NLPC_TOP_WORK)/picture.log 2>&1
	@test -s $(NLPC_TOP_WORK)/top_routed.png

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Die, channels, strip use, slack and the worst crossings, with a picture
top-report: top-place
	QT_QPA_PLATFORM=offscreen NLPC_REPORT=$(NLPC_TOP_WORK)/report_place.txt NLPC_IMAGE=$(NLPC_TOP_WORK)/placed.png \
	  $(NLPC_TOP_FLOW_MAKE) run RUN_SCRIPT=$(NLPC_TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_9_report OR_ARGS=-gui \
	  > $(NLPC_TOP_WORK)/report_place.log 2>&1
	@cat $(NLPC_TOP_WORK)/report_place.txt

# Cells of the final database by the step that added them, and the hold
# buffers by launching and capturing group, with the worst hold path
# through each at FF in each mode (flow/nlpc_top/hold_report.tcl)
NLPC_TOP_HOLD_REPORT = $(NLPC_TOP_WORK)/hold_report

.PHONY: top-hold-report
top-hold-report:
	@mkdir -p $(NLPC_TOP_HOLD_REPORT)
	python3 $(NLPC_TOP_ROOT)/scripts/cell_groups.py $(NLPC_TOP_RESULTS)/6_final.v | tee $(NLPC_TOP_HOLD_REPORT)/cells.txt
	@for mode in func shift; do \
	  HOLD_ODB=$(NLPC_TOP_RESULTS)/6_final.odb HOLD_SPEF=$(NLPC_TOP_RESULTS)/6_final.spef HOLD_MODE=$$mode \
	    HOLD_OUT=$(NLPC_TOP_HOLD_REPORT)/paths_$$mode.tsv $(NLPC_TOP_FINAL_MAKE) run \
	    RUN_SCRIPT=$(NLPC_TOP_FLOW)/hold_report.tcl RUN_LOG_NAME_STEM=7_hold_report_$$mode \
	    > $(NLPC_TOP_HOLD_REPORT)/$$mode.log 2>&1 || { tail -20 $(NLPC_TOP_HOLD_REPORT)/$$mode.log; exit 1; }; \
	  grep "^hold_report:" $(NLPC_TOP_HOLD_REPORT)/$$mode.log; \
	done
	@printf '%s\n' "read_db $(NLPC_TOP_RESULTS)/5_1_grt.odb" \
	  "foreach inst [[ord::get_db_block] getInsts] { if {[regexp {(^|/)hold\\d+$$} [\$$inst getName]]} { puts [\$$inst getName] } }" \
	  > $(NLPC_TOP_HOLD_REPORT)/grt_names.tcl
	openroad -no_init -no_splash -threads 1 -exit $(NLPC_TOP_HOLD_REPORT)/grt_names.tcl 2>&1 \
	  | grep -E '(^|/)hold[0-9]+$$' > $(NLPC_TOP_HOLD_REPORT)/grt_buffers.txt
	python3 $(NLPC_TOP_ROOT)/scripts/hold_groups.py $(NLPC_TOP_HOLD_REPORT)/paths_func.tsv \
	  $(NLPC_TOP_HOLD_REPORT)/paths_shift.tsv --grt $(NLPC_TOP_HOLD_REPORT)/grt_buffers.txt \
	  | tee $(NLPC_TOP_HOLD_REPORT)/groups.txt

# Bump feed points for the sign-off configuration's [power] table
top-bumps: top-floorplan
	NLPC_SOURCES=$(NLPC_TOP_ROOT)/signoff/nlpc_top.power.toml \
	  $(NLPC_TOP_FLOW_MAKE) run RUN_SCRIPT=$(NLPC_TOP_FLOW)/bumps.tcl RUN_LOG_NAME_STEM=2_9_bumps

clean-top:
	rm -rf $(NLPC_TOP_WORK)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal
# placement or macros and loose supplies, in both modes
.PHONY: check-top-setup
check-top-setup:
	@rm -f $(NLPC_TOP_WORK)/checks/setup_*.txt
	@mkdir -p $(NLPC_TOP_WORK)/checks
	@for mode in func shift; do \
	  $(NLPC_TOP_FLOW_MAKE) -s run RUN_SCRIPT=$(NLPC_TOP_ROOT)/flow/common/check_setup.tcl \
	    RUN_LOG_NAME_STEM=check_setup_$$mode SIGNOFF_MODE=$$mode NLPC_TEST_PINS_FREE=0 CHECK_MODES="func shift" \
	    CHECK_ODB=$(NLPC_TOP_RESULTS)/3_place.odb CHECK_RESULT=$(NLPC_TOP_WORK)/checks/setup_$$mode.txt \
	    > $(NLPC_TOP_WORK)/checks/setup_$$mode.log 2>&1; \
	done
	@cat $(NLPC_TOP_WORK)/checks/setup_func.txt $(NLPC_TOP_WORK)/checks/setup_shift.txt
	@! grep -q "^FAIL" $(NLPC_TOP_WORK)/checks/setup_*.txt
