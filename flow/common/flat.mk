# ============================================================================
# flat.mk              Flat timing of nlpc_top with its 16 tiles
# ============================================================================

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLAT_WORK ?= $(FLAT_ROOT)/build/flat
FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed netlists and parasitics of both levels. An empty FLAT_TOP_SPEF
# times the top without parasitics, which never passes.
FLAT_TILE_RESULTS  = $(FLAT_ROOT)/build/nlpc_tile/results/asap7/nlpc_tile/base
FLAT_TOP_RESULTS   = $(FLAT_ROOT)/build/nlpc_top/results/asap7/nlpc_top/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SDC          ?= $(FLAT_ROOT)/constraints/nlpc_top.sdc

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, two threads each, at most two
# sessions at once. A session that runs out of time leaves no summary.
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= slow fast
FLAT_THREADS    ?= 2
FLAT_JOBS       ?= 2
FLAT_TIME_LIMIT ?= 2h
FLAT_RUNS        = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# The flow's own library lists, asked from both levels' settings
FLAT_PRINT = MAKEFLAGS= make --no-print-directory -s -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(FLAT_ROOT)/flow/$(1)/config.mk print-$(2) | sed 's/^[^:]*://'

.PHONY: flat-timing flat-libraries

flat-libraries:
	@mkdir -p $(FLAT_WORK)
	@{ $(call FLAT_PRINT,nlpc_tile,WC_NLDM_LIB_FILES); \
	   $(call FLAT_PRINT,nlpc_top,WC_NLDM_LIB_FILES); \
	   $(call FLAT_PRINT,nlpc_top,NLPC_SRAM_LIB); } \
	  | tr ' ' '\n' | awk 'NF && !seen[$$0]++' > $(FLAT_WORK)/libraries_slow.txt
	@{ $(call FLAT_PRINT,nlpc_tile,BC_NLDM_LIB_FILES); \
	   $(call FLAT_PRINT,nlpc_top,BC_NLDM_LIB_FILES); \
	   $(call FLAT_PRINT,nlpc_top,NLPC_SRAM_LIB); } \
	  | tr ' ' '\n' | awk 'NF && !seen[$$0]++' > $(FLAT_WORK)/libraries_fast.txt
	@for corner in slow fast; do \
	  grep -q fakeram_256x128 $(FLAT_WORK)/libraries_$$corner.txt && \
	  grep -q _SLVT_ $(FLAT_WORK)/libraries_$$corner.txt || \
	  { echo "flat: incomplete library list for $$corner"; exit 1; }; \
	done

flat-run-%:
	@rm -rf $(FLAT_WORK)/$*
	@mkdir -p $(FLAT_WORK)/$*
	@echo "flat: $* started at $$(date +%H:%M)"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_OUT=$(FLAT_WORK)/$* FLAT_LIBS=$(FLAT_WORK)/libraries_$(word 2,$(subst _, ,$*)).txt \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  /usr/bin/time -f "time_s=%e peak_kb=%M" -o $(FLAT_WORK)/$*/resources.txt \
	  timeout $(FLAT_TIME_LIMIT) sta -threads $(FLAT_THREADS) -no_init -no_splash -exit $(FLAT_ROOT)/scripts/flat_timing.tcl \
	  > $(FLAT_WORK)/$*/flat.log 2>&1; \
	  echo "exit=$$?" >> $(FLAT_WORK)/$*/resources.txt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every run must leave its summary and end cleanly. Setup counts at the slow
# corner, hold at both, and the clock skew between the registers of each
# path across the tile boundary (at most 30 ps, the specification's
# balance of the top's tree to the tile) at both (see
# scripts/flat_timing.tcl). An endpoint passes the unconstrained check when
# some mode times it at that corner.
flat-timing: flat-libraries
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-run-,$(FLAT_RUNS)) || true
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  dir=$(FLAT_WORK)/$$run; \
	  usage=$$(awk -F'[= ]' '/^time_s=/ {printf "time=%.0fs peak=%.1fGB", $$2, $$4 / 1048576}' $$dir/resources.txt 2>/dev/null); \
	  if ! grep -q '^FLAT .* result=' $$dir/summary.txt 2>/dev/null; then \
	    echo "FLAT $$run result=FAIL (no summary, see $$dir/flat.log) $$usage"; status=1; continue; \
	  fi; \
	  echo "$$(cat $$dir/summary.txt) $$usage"; \
	  grep -q 'result=PASS' $$dir/summary.txt || status=1; \
	  grep -q '^exit=0$$' $$dir/resources.txt || status=1; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	  files="$(foreach mode,$(FLAT_MODES),$(FLAT_WORK)/$(mode)_$$corner/untimed.txt)"; \
	  if ! ls $$files > /dev/null 2>&1; then \
	    echo "FLAT $$corner: untimed endpoints not judged, a run left no list"; status=1; continue; \
	  fi; \
	  cat $$files | sort | uniq -c | awk -v modes=$(words $(FLAT_MODES)) '$$1 == modes {print $$2}' \
	    > $(FLAT_WORK)/untimed_$$corner.txt; \
	  count=$$(grep -c . $(FLAT_WORK)/untimed_$$corner.txt); \
	  echo "FLAT $$corner: $$count endpoints untimed in every mode"; \
	  [ $$count -eq 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Tile Liberty against flat timing
# ----------------------------------------------------------------------------

# The worst paths across the tile ports in func mode, timed flat and again on
# the top with the tile's Liberty view as the top's flow reads it, one sta
# session at a time (scripts/tile_liberty_check.tcl). The flat session of a
# corner takes about as long as a flat timing run of it.
LIBERTY_CHECK_WORK    ?= $(FLAT_ROOT)/build/liberty_check
LIBERTY_CHECK_VIEWS   ?= $(FLAT_ROOT)/build/nlpc_top/views
LIBERTY_CHECK_CORNERS ?= slow fast
LIBERTY_CHECK_PATHS   ?= 5

.PHONY: check-tile-liberty

liberty-check-run-%:
	@mkdir -p $(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*))
	@echo "liberty check: $* started at $$(date +%H:%M)"
	@LIBERTY_CHECK_VIEW=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_MODE=func \
	  LIBERTY_CHECK_OUT=$(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*)) LIBERTY_CHECK_PATHS=$(LIBERTY_CHECK_PATHS) \
	  LIBERTY_CHECK_TILE_LIB=$(LIBERTY_CHECK_VIEWS)/nlpc_tile_$(word 2,$(subst _, ,$*)).lib \
	  FLAT_OUT=$(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*))/flat \
	  FLAT_LIBS=$(LIBERTY_CHECK_WORK)/libraries_$(word 2,$(subst _, ,$*)).txt \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  /usr/bin/time -f "time_s=%e peak_kb=%M" -o $(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*))/$(word 1,$(subst _, ,$*))_resources.txt \
	  timeout $(FLAT_TIME_LIMIT) sta -threads $(FLAT_THREADS) -no_init -no_splash -exit $(FLAT_ROOT)/scripts/tile_liberty_check.tcl \
	  > $(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*))/$(word 1,$(subst _, ,$*)).log 2>&1; \
	  echo "exit=$$?" >> $(LIBERTY_CHECK_WORK)/$(word 2,$(subst _, ,$*))/$(word 1,$(subst _, ,$*))_resources.txt

# Each session must leave its summary and end cleanly, and the liberty
# session of a corner runs only after its flat session passed.
check-tile-liberty:
	@for corner in $(LIBERTY_CHECK_CORNERS); do \
	  test -s $(LIBERTY_CHECK_VIEWS)/nlpc_tile_$$corner.lib || \
	    { echo "LIBERTY $$corner result=FAIL (no tile view $(LIBERTY_CHECK_VIEWS)/nlpc_tile_$$corner.lib)"; \
	      echo "tile liberty check: FAIL"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory flat-libraries FLAT_WORK=$(LIBERTY_CHECK_WORK)
	@status=0; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  dir=$(LIBERTY_CHECK_WORK)/$$corner; \
	  rm -rf $$dir; \
	  for view in flat liberty; do \
	    $(MAKE) --no-print-directory -j1 liberty-check-run-$${view}_$$corner; \
	    usage=$$(awk -F'[= ]' '/^time_s=/ {printf "time=%.0fs peak=%.1fGB", $$2, $$4 / 1048576}' $$dir/$${view}_resources.txt 2>/dev/null); \
	    if ! grep -q '^LIBERTY .* result=' $$dir/$${view}_summary.txt 2>/dev/null; then \
	      echo "LIBERTY $$corner $$view result=FAIL (no summary, see $$dir/$$view.log) $$usage"; status=1; break; \
	    fi; \
	    echo "$$(cat $$dir/$${view}_summary.txt) $$usage"; \
	    if ! grep -q 'result=PASS' $$dir/$${view}_summary.txt || ! grep -q '^exit=0$$' $$dir/$${view}_resources.txt; then \
	      status=1; break; \
	    fi; \
	  done; \
	  test -s $$dir/table.txt && cat $$dir/table.txt; \
	done; \
	if [ $$status -eq 0 ]; then echo "tile liberty check: PASS"; else echo "tile liberty check: FAIL"; exit 1; fi

# The same comparison for the tile's hand-off views (make tile-handoff-views),
# with the top's insertion delay added as the top's copies of the flow's
# views carry it
LIBERTY_HANDOFF_WORK ?= $(FLAT_ROOT)/build/liberty_check_handoff

.PHONY: check-tile-liberty-handoff
check-tile-liberty-handoff:
	@mkdir -p $(LIBERTY_HANDOFF_WORK)/views
	@for corner in slow fast; do \
	  latency=$(NLPC_TOP_TILE_INSERTION); \
	  if [ $$corner = fast ]; then latency=$(NLPC_TOP_TILE_INSERTION_FAST); fi; \
	  python3 $(FLAT_ROOT)/flow/nlpc_top/tile_latency.py --latency $$latency \
	    $(FLAT_ROOT)/build/nlpc_tile/handoff_views/nlpc_tile_$$corner.lib \
	    $(LIBERTY_HANDOFF_WORK)/views/nlpc_tile_$$corner.lib || exit 1; \
	done
	@$(MAKE) --no-print-directory check-tile-liberty LIBERTY_CHECK_WORK=$(LIBERTY_HANDOFF_WORK) \
	  LIBERTY_CHECK_VIEWS=$(LIBERTY_HANDOFF_WORK)/views
