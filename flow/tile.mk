# opu_tile flow targets, included by the root Makefile
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
SIGNOFF ?= signoff

OPU_TILE_WORK := $(CURDIR)/build/opu_tile
OPU_TILE_RESULTS := $(OPU_TILE_WORK)/results/asap7/opu_tile/base
OPU_TILE_VARS := $(OPU_TILE_WORK)/objects/asap7/opu_tile/base/vars.sh
OPU_TILE_KEYS := $(OPU_TILE_WORK)/keys

# Every flop must have a scan twin: DFFHQx4 (which Yosys prefers), the falling-edge
# and the set/reset flops have none. The platform overwrites DONT_USE_CELLS, so it
# goes on the command line, and NUM_CORES is pinned so that runs repeat.
OPU_TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*

# ORFS is called as a plain command, not as $(MAKE): make -n runs every line that
# names $(MAKE), and the stage lines below also write the stage keys.
OPU_TILE_ORFS = env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/opu_tile/config.mk WORK_HOME=$(OPU_TILE_WORK) \
  NUM_CORES=8 DONT_USE_CELLS="$(OPU_TILE_DONT_USE)"

# Each stage is keyed on the content of its inputs (its ORFS settings, the files they
# name, the scripts its hooks source, and the key of the stage before) and runs
# again only when that key changes. Arguments: stage, ORFS targets, stage before,
# further input files, result.
define opu_tile_stage
	@mkdir -p $(OPU_TILE_KEYS)
	@$(OPU_TILE_ORFS) vars > /dev/null
	@key=$$($(PYTHON_EXE) flow/common/stage_key.py --vars $(OPU_TILE_VARS) --root $(CURDIR) \
	  --stage $(1) $(if $(3),--previous $(OPU_TILE_KEYS)/$(3).key) $(4)) || exit 1; \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(OPU_TILE_KEYS)/$(1).key 2> /dev/null)" ]; then \
	  echo "opu_tile $(1): inputs unchanged, keeping $(notdir $(5))"; \
	else \
	  rm -f $(OPU_TILE_KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  $(OPU_TILE_ORFS) $(2) || exit 1; \
	  echo "$$key" > $(OPU_TILE_KEYS)/$(1).key; \
	  echo "opu_tile $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

tile-synth:
	$(call opu_tile_stage,synth,do-yosys-canonicalize do-yosys do-1_synth,,,$(OPU_TILE_RESULTS)/1_synth.odb)
	@cp $(OPU_TILE_RESULTS)/1_2_yosys.v $(OPU_TILE_WORK)/opu_tile.synth.v

tile-floorplan: tile-synth
	$(call opu_tile_stage,floorplan,do-floorplan,synth,flow/opu_tile/pins.tcl flow/common/scan_swap.tcl,$(OPU_TILE_RESULTS)/2_floorplan.odb)

tile-place: tile-floorplan
	$(call opu_tile_stage,place,do-place,floorplan,flow/common/scan_stitch.tcl,$(OPU_TILE_RESULTS)/3_place.odb)
	@cp $(OPU_TILE_RESULTS)/3_place.odb $(OPU_TILE_WORK)/opu_tile.placed.odb

tile-cts: tile-place
	$(call opu_tile_stage,cts,do-cts,place,,$(OPU_TILE_RESULTS)/4_cts.odb)
	@cp $(OPU_TILE_RESULTS)/4_cts.odb $(OPU_TILE_WORK)/opu_tile.cts.odb

# Global route with repair at its parasitics, then detailed route and filler cells.
# Detailed routing starts only from a global route without overflow, which the
# grt stage's hook checks.
tile-grt: tile-cts
	$(call opu_tile_stage,grt,do-5_1_grt,cts,flow/opu_tile/global_route.tcl,$(OPU_TILE_RESULTS)/5_1_grt.odb)

tile-route: tile-grt
	$(call opu_tile_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt,,$(OPU_TILE_RESULTS)/5_route.odb)

# final database, netlist, extracted parasitics and GDS
tile-final: tile-route
	$(call opu_tile_stage,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,route,,$(OPU_TILE_RESULTS)/6_final.gds)
	@cp $(OPU_TILE_RESULTS)/6_final.odb $(OPU_TILE_WORK)/opu_tile.final.odb
	@ls -l $(OPU_TILE_RESULTS)/6_final.gds $(OPU_TILE_RESULTS)/6_final.v $(OPU_TILE_RESULTS)/6_final.spef

# timing views and abstract LEF, each corner in a session of its own, keyed like a
# stage; sign-off reads the typical view for its typical corner
OPU_TILE_ABSTRACT_FROM ?= cts
tile-abstract: tile-$(OPU_TILE_ABSTRACT_FROM)
	@mkdir -p $(OPU_TILE_WORK)/abstract
	@key=$$($(PYTHON_EXE) flow/common/stage_key.py --vars $(OPU_TILE_VARS) --root $(CURDIR) \
	  --stage generate_abstract --previous $(OPU_TILE_KEYS)/$(OPU_TILE_ABSTRACT_FROM).key \
	  flow/common/timing_view.tcl) || exit 1; \
	if [ -f $(OPU_TILE_WORK)/abstract/opu_tile_typical.lib ] && \
	  [ "$$key" = "$$(cat $(OPU_TILE_KEYS)/abstract.key 2> /dev/null)" ]; then \
	  echo "opu_tile abstract: inputs unchanged, keeping the views"; \
	else \
	  rm -f $(OPU_TILE_KEYS)/abstract.key; \
	  for corner in slow fast typical; do \
	    ( . $(OPU_TILE_VARS) && export TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES" && \
	      OPU_VIEW_NAME=opu_tile OPU_VIEW_SDC=flow/opu_tile/constraints_func.sdc \
	      OPU_VIEW_DB=$(OPU_TILE_WORK)/opu_tile.$(OPU_TILE_ABSTRACT_FROM).odb OPU_VIEW_CORNER=$$corner \
	      OPU_VIEW_DIR=$(OPU_TILE_WORK)/abstract OPU_VIEW_CTS=$(if $(filter place,$(OPU_TILE_ABSTRACT_FROM)),0,1) \
	      OPU_VIEW_SPEF=$(if $(filter final,$(OPU_TILE_ABSTRACT_FROM)),$(OPU_TILE_RESULTS)/6_final.spef)$(if $(filter eco,$(OPU_TILE_ABSTRACT_FROM)),$(OPU_TILE_WORK)/results/asap7/opu_tile/eco/6_final.spef) \
	      $(OPENROAD_EXE) -exit -no_init -threads 8 -log $(OPU_TILE_WORK)/abstract/$$corner.log \
	        flow/common/timing_view.tcl > /dev/null ) || exit 1; \
	  done; \
	  echo "$$key" > $(OPU_TILE_KEYS)/abstract.key; \
	fi
	@ls -l $(OPU_TILE_WORK)/abstract/opu_tile.lef $(OPU_TILE_WORK)/abstract/opu_tile_*.lib

# placed-tile checks for CI, one session for each reading of the SDC: as the flow
# reads it (test inputs free), then as sign-off reads each mode
OPU_TILE_CHECKS := flow:constraints_func.sdc func:constraints_func.sdc shift:constraints_shift.sdc
tile-check-setup: tile-place
	@for check in $(OPU_TILE_CHECKS); do \
	  mode=$${check%%:*}; sdc=flow/opu_tile/$${check#*:}; \
	  ( . $(OPU_TILE_VARS) && if [ $$mode != flow ]; then unset OPU_SCAN_FREE; fi && \
	    OPU_CHECK_DB=$(OPU_TILE_WORK)/opu_tile.placed.odb OPU_CHECK_SDC=$$sdc \
	    OPU_CHECK_DEF=$(OPU_TILE_WORK)/opu_tile.placed.def OPU_CHECK_ENDPOINTS=$$([ $$mode = shift ] && echo 0 || echo 1) \
	    $(OPENROAD_EXE) -exit -no_init -threads 8 -log $(OPU_TILE_WORK)/check_$$mode.log \
	      flow/common/check_placed.tcl > /dev/null ); \
	  grep -E -A10 "^check_placed: (FAIL|note)" $(OPU_TILE_WORK)/check_$$mode.log; \
	  grep -q "^check_placed: 0 failures" $(OPU_TILE_WORK)/check_$$mode.log || exit 1; \
	  echo "opu_tile $$mode: names, endpoints, placement and supplies clean"; \
	done

# constraints and taps as sign-off reads them, on the placed database
tile-early: tile-place
	$(SIGNOFF) run signoff/opu_tile.toml --early $(OPU_TILE_WORK)/opu_tile.placed.odb

tile-check-floorplan: tile-check-setup
	$(PYTHON_EXE) scripts/check_floorplan.py --config flow/opu_tile/config.mk \
	  --def $(OPU_TILE_WORK)/opu_tile.placed.def --stage placed

# A copy of the placed DEF with one cell moved into the keep-out must fail the check.
tile-check-floorplan-bad: tile-check-setup
	$(PYTHON_EXE) scripts/check_floorplan.py --make-bad-case $(OPU_TILE_WORK)/opu_tile.placed.def \
	  > $(OPU_TILE_WORK)/opu_tile.keepout_bad.def
	@if $(PYTHON_EXE) scripts/check_floorplan.py --config flow/opu_tile/config.mk \
	  --def $(OPU_TILE_WORK)/opu_tile.keepout_bad.def --stage placed; then \
	  echo "check_floorplan passed a cell inside the keep-out"; exit 1; \
	else \
	  echo "check_floorplan failed the bad case, as it must"; \
	fi

# layout picture of the placed tile, for the run records
tile-picture: tile-check-setup
	LEF_FILES="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	DEF_IN=$(OPU_TILE_WORK)/opu_tile.placed.def PNG_OUT=$(OPU_TILE_WORK)/opu_tile.placed.png \
	  klayout -zz -r flow/common/layout_png.py

ci-tile-place: tile-check-floorplan tile-check-floorplan-bad tile-early

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-check-setup \
  tile-early tile-check-floorplan tile-check-floorplan-bad tile-picture ci-tile-place

# ECO on the routed tile, written as a variant of its own: the ECO session writes the
# variant's 6_1_fill.odb from the base variant's 6_final.odb and SPEF, and ORFS then
# writes its final views. Keyed on the final stage and the ECO script. The session
# runs on eight threads and ORFS's final views on four.
OPU_TILE_ECO_RESULTS := $(OPU_TILE_WORK)/results/asap7/opu_tile/eco
OPU_TILE_ECO_VARS := $(OPU_TILE_WORK)/objects/asap7/opu_tile/eco/vars.sh
OPU_TILE_ECO_LOG := $(OPU_TILE_WORK)/logs/asap7/opu_tile/eco/5_4_eco.log

# The detailed router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, and the process then aborts. The pin goes on this list, and the session
# runs again with that net's wires removed as well. The list is emptied when a run
# starts, so that no run carries another's pins.
OPU_TILE_ECO_REROUTE := $(OPU_TILE_WORK)/reports/asap7/opu_tile/eco/drt_1231_pins.txt

# Argument: settings that override the variant's own, OPU_ECO_LOG among them.
OPU_TILE_ECO = ( . $(OPU_TILE_ECO_VARS) && export OPU_ECO_BASE=$(OPU_TILE_RESULTS) $(1) && \
  $(OPENROAD_EXE) -exit -no_init -threads 8 -log $$OPU_ECO_LOG flow/opu_tile/eco.tcl > /dev/null )

tile-eco: tile-final
	@mkdir -p $(OPU_TILE_ECO_RESULTS) $(dir $(OPU_TILE_ECO_LOG)) $(OPU_TILE_WORK)/reports/asap7/opu_tile/eco
	@$(OPU_TILE_ORFS) FLOW_VARIANT=eco vars > /dev/null
	@key=$$($(PYTHON_EXE) flow/common/stage_key.py --vars $(OPU_TILE_ECO_VARS) --root $(CURDIR) \
	  --stage final --previous $(OPU_TILE_KEYS)/final.key flow/opu_tile/eco.tcl) || exit 1; \
	if [ -f $(OPU_TILE_ECO_RESULTS)/6_final.gds ] && [ "$$key" = "$$(cat $(OPU_TILE_KEYS)/eco.key 2> /dev/null)" ]; then \
	  echo "opu_tile eco: inputs unchanged, keeping 6_final.gds"; \
	else \
	  rm -f $(OPU_TILE_KEYS)/eco.key $(OPU_TILE_ECO_REROUTE); \
	  start=$$(date +%s); \
	  for attempt in 1 2 3; do \
	    $(call OPU_TILE_ECO,OPU_ECO_LOG=$(OPU_TILE_ECO_LOG) OPU_ECO_REROUTE=$(OPU_TILE_ECO_REROUTE)) && break; \
	    cp $(OPU_TILE_ECO_LOG) $(OPU_TILE_ECO_LOG).$$attempt; \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(OPU_TILE_ECO_LOG)); \
	    if [ -z "$$pins" ] || [ $$attempt = 3 ]; then tail -20 $(OPU_TILE_ECO_LOG); exit 1; fi; \
	    echo "$$pins" >> $(OPU_TILE_ECO_REROUTE); \
	    echo "opu_tile eco: DRT-1231 on $$pins, running the session again"; \
	  done; \
	  $(OPU_TILE_ORFS) NUM_CORES=4 FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds || exit 1; \
	  echo "$$key" > $(OPU_TILE_KEYS)/eco.key; \
	  echo "opu_tile eco: $$(( $$(date +%s) - start )) s"; \
	fi
	@cp $(OPU_TILE_ECO_RESULTS)/6_final.odb $(OPU_TILE_WORK)/opu_tile.eco.odb
	@ls -l $(OPU_TILE_ECO_RESULTS)/6_final.odb $(OPU_TILE_ECO_RESULTS)/6_final.gds \
	  $(OPU_TILE_ECO_RESULTS)/6_final.v $(OPU_TILE_ECO_RESULTS)/6_final.spef

# With a window of 1 ps and no reach, no clock net qualifies for the registers
# outside the window, so the ECO session must stop there. (With a reach of
# 0.5 um, 12 registers within that distance of their own leaf buffer counted
# as moved onto the net they were already on, and the session went on.)
OPU_TILE_ECO_BAD := $(OPU_TILE_WORK)/eco_work/bad
tile-eco-bad: tile-final
	@mkdir -p $(OPU_TILE_ECO_BAD)
	@$(OPU_TILE_ORFS) FLOW_VARIANT=eco vars > /dev/null
	@if $(call OPU_TILE_ECO,RESULTS_DIR=$(OPU_TILE_ECO_BAD) REPORTS_DIR=$(OPU_TILE_ECO_BAD) \
	  OPU_ECO_LOG=$(OPU_TILE_ECO_BAD)/eco.log OPU_ECO_CLOCK_WINDOW_PS=1 OPU_ECO_CLOCK_REACH_UM=0); then \
	  echo "eco.tcl went on with no clock net in reach"; exit 1; \
	else \
	  grep FLW-0946 $(OPU_TILE_ECO_BAD)/eco.log || exit 1; \
	  echo "eco.tcl stopped on the bad case, as it must"; \
	fi

.PHONY: tile-eco tile-eco-bad
