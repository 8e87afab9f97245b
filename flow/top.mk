# opu_top flow targets, included by the root Makefile
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad

OPU_TOP_WORK ?= $(CURDIR)/build/opu_top
OPU_TOP_RESULTS := $(OPU_TOP_WORK)/results/asap7/opu_top/base
OPU_TOP_REPORTS := $(OPU_TOP_WORK)/reports/asap7/opu_top/base
OPU_TOP_VARS := $(OPU_TOP_WORK)/objects/asap7/opu_top/base/vars.sh
OPU_TOP_KEYS := $(OPU_TOP_WORK)/keys
# The top's flow owns the machine (15 cores) from placement on, so its runs are
# pinned at 14 threads. CI builds it beside other checks on 8.
OPU_TOP_CORES ?= 14

# The top is built on the tile's abstract. Empty this to take the views in
# build/opu_tile/abstract as they stand, without asking the tile flow.
OPU_TOP_TILE_VIEWS ?= tile-abstract

# Every flop must have a scan twin, so DFFHQx4 (which Yosys prefers), the
# falling-edge and the set/reset flops are not used. The platform overwrites
# DONT_USE_CELLS, so it goes on the command line, and NUM_CORES is pinned so
# that runs repeat.
OPU_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*
OPU_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/opu_top/config.mk WORK_HOME=$(OPU_TOP_WORK) \
  NUM_CORES=$(OPU_TOP_CORES) DONT_USE_CELLS="$(OPU_TOP_DONT_USE)"

# Each stage is keyed on the content of its inputs (its ORFS settings, the files
# they name, the scripts its hooks source, and the key of the stage before) and
# runs again only when that key changes. Arguments: stage, ORFS targets, stage
# before, further input files, result.
define opu_top_stage
	@mkdir -p $(OPU_TOP_KEYS)
	@$(OPU_TOP_ORFS) vars > /dev/null
	@key=$$($(PYTHON_EXE) flow/common/stage_key.py --vars $(OPU_TOP_VARS) --root $(CURDIR) \
	  --stage $(1) $(if $(3),--previous $(OPU_TOP_KEYS)/$(3).key) $(4)) || exit 1; \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(OPU_TOP_KEYS)/$(1).key 2> /dev/null)" ]; then \
	  echo "opu_top $(1): inputs unchanged, keeping $(notdir $(5))"; \
	else \
	  rm -f $(OPU_TOP_KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  $(if $(2),$(OPU_TOP_ORFS) $(2),( $(OPU_TOP_GRT_RUN) )) || exit 1; \
	  echo "$$key" > $(OPU_TOP_KEYS)/$(1).key; \
	  echo "opu_top $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

# SRAM Liberty copies without the clock-pin energy, for the flow and sign-off
top-liberty:
	@$(PYTHON_EXE) scripts/sram_liberty.py $(OPU_TOP_WORK)/lib

top-synth: top-liberty $(OPU_TOP_TILE_VIEWS)
	$(call opu_top_stage,synth,do-yosys-canonicalize do-yosys do-1_synth,,,$(OPU_TOP_RESULTS)/1_synth.odb)
	@cp $(OPU_TOP_RESULTS)/1_2_yosys.v $(OPU_TOP_WORK)/opu_top.synth.v

top-floorplan: top-synth
	$(call opu_top_stage,floorplan,do-floorplan,synth,flow/opu_top/plan.tcl,$(OPU_TOP_RESULTS)/2_floorplan.odb)

top-place: top-floorplan
	$(call opu_top_stage,place,do-place,floorplan,flow/opu_top/scan_stitch.tcl,$(OPU_TOP_RESULTS)/3_place.odb)
	@cp $(OPU_TOP_RESULTS)/3_place.odb $(OPU_TOP_WORK)/opu_top.placed.odb

top-cts: top-place
	$(call opu_top_stage,cts,do-cts,place,flow/opu_top/cts_pre.tcl,$(OPU_TOP_RESULTS)/4_cts.odb)
	@cp $(OPU_TOP_RESULTS)/4_cts.odb $(OPU_TOP_WORK)/opu_top.cts.odb

# Global route runs the project's own session (flow/opu_top/grt_run.tcl), keyed like
# an ORFS stage, because ORFS's stops on the congestion the top leaves.
OPU_TOP_GRT_RUN = cd $(FLOW_HOME) && . $(OPU_TOP_VARS) && \
  export SCRIPTS_DIR=$(FLOW_HOME)/scripts RESULTS_DIR=$(OPU_TOP_RESULTS) REPORTS_DIR=$(OPU_TOP_REPORTS) \
    LOG_DIR=$(OPU_TOP_WORK)/logs/asap7/opu_top/base OBJECTS_DIR=$(OPU_TOP_WORK)/objects/asap7/opu_top/base && \
  $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) \
    -log $(OPU_TOP_WORK)/logs/asap7/opu_top/base/5_1_grt.log $(CURDIR)/flow/opu_top/grt_run.tcl > /dev/null
top-grt: top-cts
	$(call opu_top_stage,grt,,cts,flow/opu_top/grt_run.tcl flow/opu_top/global_route_pre.tcl flow/opu_top/global_route.tcl,$(OPU_TOP_RESULTS)/5_1_grt.odb)

top-route: top-grt
	$(call opu_top_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt,,$(OPU_TOP_RESULTS)/5_route.odb)

# final database, netlist, extracted parasitics and GDS with the tiles merged in
top-final: top-route
	$(call opu_top_stage,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,route,flow/opu_top/final_report_pre.tcl,$(OPU_TOP_RESULTS)/6_final.gds)
	@ls -l $(OPU_TOP_RESULTS)/6_final.gds $(OPU_TOP_RESULTS)/6_final.v $(OPU_TOP_RESULTS)/6_final.spef

# layout picture of the placed top, for the run records
top-image: top-place
	@QT_QPA_PLATFORM=offscreen OPU_IMAGE_DB=$(OPU_TOP_WORK)/opu_top.placed.odb \
	  OPU_IMAGE_PNG=$(OPU_TOP_WORK)/opu_top.placed.png \
	  $(OPENROAD_EXE) -exit -no_init -log $(OPU_TOP_WORK)/image.log flow/opu_top/image.tcl > /dev/null
	@ls -l $(OPU_TOP_WORK)/opu_top.placed.png

# global-route congestion of the placed top, overall and at the bank pin channels
top-congestion: top-place
	@( . $(OPU_TOP_VARS) && OPU_FLOW_DIR=$(CURDIR)/flow/opu_top \
	  OPU_CONGESTION_DB=$(OPU_TOP_WORK)/opu_top.placed.odb OPU_CONGESTION_REPORT=$(OPU_TOP_WORK)/congestion.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) -log $(OPU_TOP_WORK)/congestion.log \
	    flow/opu_top/congestion.tcl > /dev/null ) || { tail -20 $(OPU_TOP_WORK)/congestion.log; exit 1; }
	@grep -A12 "Final congestion report" $(OPU_TOP_WORK)/congestion.log; cat $(OPU_TOP_WORK)/congestion.txt

# early sign-off of the placed database
top-early: top-place
	$(SIGNOFF) run signoff/opu_top.toml -j 8 --early $(OPU_TOP_WORK)/opu_top.placed.odb --out build/signoff/opu_top.early

# Constraints, placement and supplies of the placed top, in the flow's view and
# in the functional mode; the last one also writes the DEF for the floorplan
# check. The shift mode is left to sign-off, because with scan_en held at 1
# OpenSTA passes no clock through the ICG cells and leaves their flops untimed.
OPU_TOP_CHECKS := flow:func.sdc func:func.sdc
top-check-setup: top-place
	@for check in $(OPU_TOP_CHECKS); do \
	  mode=$${check%%:*}; sdc=flow/opu_top/$${check#*:}; \
	  ( . $(OPU_TOP_VARS) && if [ $$mode != flow ]; then unset OPU_SCAN_FREE; fi && \
	    OPU_CHECK_DB=$(OPU_TOP_WORK)/opu_top.placed.odb OPU_CHECK_SDC=$$sdc \
	    OPU_CHECK_DEF=$(OPU_TOP_WORK)/opu_top.placed.def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) -log $(OPU_TOP_WORK)/check_$$mode.log \
	      flow/common/check_placed.tcl > /dev/null ); \
	  grep -A10 "^check_placed: FAIL" $(OPU_TOP_WORK)/check_$$mode.log; \
	  grep -q "^check_placed: 0 failures" $(OPU_TOP_WORK)/check_$$mode.log || exit 1; \
	  echo "opu_top $$mode constraints, placement and supplies: clean"; \
	done

top-check-floorplan: top-check-setup
	$(PYTHON_EXE) scripts/check_top_floorplan.py --vars $(OPU_TOP_VARS) --def $(OPU_TOP_WORK)/opu_top.placed.def

# A copy of the placed DEF with a north tile turned R0 and box_valid moved to
# the north edge must fail the check.
top-check-floorplan-bad: top-check-setup
	$(PYTHON_EXE) scripts/check_top_floorplan.py --make-bad-case $(OPU_TOP_WORK)/opu_top.placed.def \
	  > $(OPU_TOP_WORK)/opu_top.bad.def
	@if $(PYTHON_EXE) scripts/check_top_floorplan.py --vars $(OPU_TOP_VARS) \
	  --def $(OPU_TOP_WORK)/opu_top.bad.def; then \
	  echo "check_top_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_top_floorplan failed the bad case, as it must"; \
	fi

.PHONY: top-liberty top-synth top-floorplan top-place top-cts top-grt top-route top-final top-image top-congestion top-early top-check-setup \
  top-check-floorplan top-check-floorplan-bad

# timing views of the routed top at each corner, each in a session of its own,
# and its abstract LEF, for chip integration; the tile enters through its own
# view of the same corner, the SRAMs through their typical-only views
OPU_TOP_VIEWS_FROM ?= top-eco
OPU_TOP_VIEW_DIR ?= $(OPU_TOP_WORK)/views
OPU_TOP_VIEW_DB ?= $(OPU_TOP_ECO_RESULTS)
OPU_TOP_VIEW_TILE ?= $(OPU_TILE_WORK)/abstract
OPU_TOP_VIEW_THREADS ?= $(OPU_TOP_CORES)
top-views: $(OPU_TOP_VIEWS_FROM)
	@mkdir -p $(OPU_TOP_VIEW_DIR)
	@for corner in slow typical fast; do \
	  start=$$(date +%s); \
	  ( . $(OPU_TOP_VARS) && \
	    case $$corner in slow) kit=$$WC_NLDM_LIB_FILES ;; typical) kit=$$TC_NLDM_LIB_FILES ;; fast) kit=$$BC_NLDM_LIB_FILES ;; esac && \
	    libs="$$kit $(OPU_TOP_VIEW_TILE)/opu_tile_$$corner.lib $(OPU_TOP_WORK)/lib/fakeram7_256x256.lib $(OPU_TOP_WORK)/lib/fakeregfile_64x64.lib" && \
	    export SLOW_LIB_FILES="$$libs" TYPICAL_LIB_FILES="$$libs" FAST_LIB_FILES="$$libs" && \
	    OPU_VIEW_NAME=opu_top OPU_VIEW_SDC=flow/opu_top/func.sdc OPU_VIEW_DB=$(OPU_TOP_VIEW_DB)/6_final.odb \
	    OPU_VIEW_CORNER=$$corner OPU_VIEW_DIR=$(OPU_TOP_VIEW_DIR) OPU_VIEW_CTS=1 \
	    OPU_VIEW_SPEF=$(OPU_TOP_VIEW_DB)/6_final.spef \
	    $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_VIEW_THREADS) -log $(OPU_TOP_VIEW_DIR)/opu_top_$$corner.log \
	      flow/common/timing_view.tcl > /dev/null ) || { tail -20 $(OPU_TOP_VIEW_DIR)/opu_top_$$corner.log; exit 1; }; \
	  echo "opu_top view $$corner: $$(( $$(date +%s) - start )) s"; \
	done
	@ls -l $(OPU_TOP_VIEW_DIR)/opu_top.lef $(OPU_TOP_VIEW_DIR)/opu_top_*.lib

.PHONY: top-views

# ECO on the routed top, written as a variant of its own: a first session
# (flow/opu_top/eco_grid.tcl) builds the power grid again from PDN_TCL on the
# base variant's 6_final.odb, the ECO session (flow/opu_top/eco.tcl) writes the
# variant's 6_1_fill.odb from that and the base's SPEF, and ORFS then writes its
# final views. Keyed on the final stage, the grid and the ECO scripts, which are
# copied at the start so that every session of a run reads the same ones. The
# detailed router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch; the pin then goes on a list, and the session runs again with that
# net's wires removed too. The list is emptied when a run starts, so that no
# run carries another's pins (TE7 began with three), and then takes the pins
# of flow/opu_top/eco_reroute.txt, which lost their access in earlier runs of
# the same ECO. The ECO runs twice: the second pass starts from the first
# pass's routed and extracted database, so that it repairs with the wire that
# the router gave the first pass's cells (FS2, the sign-off of the first pass
# alone, read setup -85.0 ps where the pass had read +4.4 ps, on MBIST paths
# into the banks through its delay cells). The second pass's results are kept
# in pass2/, and a last session (flow/opu_top/eco_vt.tcl) mends the endpoints
# that its route leaves under the setup margin by threshold-voltage swaps in
# place, and the pins that it leaves within the slew margin of the limit by a
# faster flavour of their driver or else a twin of it for its farther loads,
# routing only the nets that a twin changes, before ORFS writes the final
# views again. That stage has a key of its own (the ECO's key, its script and
# its margins), so that a change to it starts from pass2/ and does not run the
# passes again.
OPU_TOP_ECO_RESULTS := $(OPU_TOP_WORK)/results/asap7/opu_top/eco
OPU_TOP_ECO_VARS := $(OPU_TOP_WORK)/objects/asap7/opu_top/eco/vars.sh
OPU_TOP_ECO_LOG := $(OPU_TOP_WORK)/logs/asap7/opu_top/eco/5_4_eco.log
OPU_TOP_ECO_GRID := $(OPU_TOP_ECO_RESULTS)/5_3_grid.odb
OPU_TOP_ECO_GRID_LOG := $(OPU_TOP_WORK)/logs/asap7/opu_top/eco/5_3_grid.log
OPU_TOP_ECO_REROUTE := $(OPU_TOP_WORK)/reports/asap7/opu_top/eco/drt_1231_pins.txt
OPU_TOP_ECO_LOG2 := $(OPU_TOP_WORK)/logs/asap7/opu_top/eco/5_5_eco_2.log
OPU_TOP_ECO_PASS1 := $(OPU_TOP_ECO_RESULTS)/pass1
OPU_TOP_ECO_PASS2 := $(OPU_TOP_ECO_RESULTS)/pass2
OPU_TOP_VT_LOG := $(OPU_TOP_WORK)/logs/asap7/opu_top/eco/5_6_vt.log
# setup margin of the swaps and the hold slack that they may not take the design under (ps)
OPU_VT_SETUP_MARGIN ?= 5
OPU_VT_HOLD_MARGIN ?= 3
# the slew limit that sign-off holds every pin to, and the margin under it that the stage keeps (ps)
OPU_VT_SLEW_LIMIT ?= 320
OPU_VT_SLEW_MARGIN ?= 5
top-eco: top-final
	@mkdir -p $(OPU_TOP_ECO_RESULTS) $(dir $(OPU_TOP_ECO_LOG)) $(OPU_TOP_WORK)/reports/asap7/opu_top/eco
	@$(OPU_TOP_ORFS) FLOW_VARIANT=eco vars > /dev/null
	@key=$$($(PYTHON_EXE) flow/common/stage_key.py --vars $(OPU_TOP_ECO_VARS) --root $(CURDIR) \
	  --stage final --previous $(OPU_TOP_KEYS)/final.key flow/opu_top/eco_grid.tcl flow/opu_top/eco.tcl flow/opu_top/pdn.tcl flow/opu_top/eco_reroute.txt) || exit 1; \
	if [ -f $(OPU_TOP_ECO_RESULTS)/6_final.gds ] && [ "$$key" = "$$(cat $(OPU_TOP_KEYS)/eco.key 2> /dev/null)" ]; then \
	  echo "opu_top eco: inputs unchanged, keeping 6_final.gds"; \
	else \
	  rm -f $(OPU_TOP_KEYS)/eco.key $(OPU_TOP_ECO_REROUTE); \
	  grep -v '^#' flow/opu_top/eco_reroute.txt > $(OPU_TOP_ECO_REROUTE) || true; \
	  start=$$(date +%s); \
	  cp flow/opu_top/eco_grid.tcl flow/opu_top/eco.tcl $(dir $(OPU_TOP_ECO_LOG)); \
	  for pass in 1 2; do \
	    if [ $$pass = 1 ]; then base=$(OPU_TOP_RESULTS); drc=$(OPU_TOP_REPORTS)/5_route_drc.rpt; log=$(OPU_TOP_ECO_LOG); \
	    else base=$(OPU_TOP_ECO_PASS1); drc=$$base/5_route_drc.rpt; log=$(OPU_TOP_ECO_LOG2); \
	      mkdir -p $$base && cp $(OPU_TOP_ECO_RESULTS)/6_final.odb $(OPU_TOP_ECO_RESULTS)/6_final.spef $$base/ && \
	      cp $(OPU_TOP_WORK)/reports/asap7/opu_top/eco/5_route_drc.rpt $$base/ || exit 1; fi; \
	    ( . $(OPU_TOP_ECO_VARS) && export OPU_ECO_BASE=$$base OPU_ECO_DB=$(OPU_TOP_ECO_GRID) && \
	      $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) -log $(OPU_TOP_ECO_GRID_LOG).$$pass $(dir $(OPU_TOP_ECO_LOG))eco_grid.tcl > /dev/null ) || \
	      { tail -20 $(OPU_TOP_ECO_GRID_LOG).$$pass; exit 1; }; \
	    for attempt in 1 2 3; do \
	      ( . $(OPU_TOP_ECO_VARS) && export OPU_ECO_BASE=$$base OPU_ECO_DB=$(OPU_TOP_ECO_GRID) OPU_ECO_BASE_DRC=$$drc OPU_ECO_REROUTE=$(OPU_TOP_ECO_REROUTE) && \
	        $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) -log $$log $(dir $(OPU_TOP_ECO_LOG))eco.tcl > /dev/null ) && break; \
	      cp $$log $$log.$$attempt; \
	      pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	      if [ -z "$$pins" ] || [ $$attempt = 3 ]; then tail -20 $$log; exit 1; fi; \
	      echo "$$pins" >> $(OPU_TOP_ECO_REROUTE); \
	      echo "opu_top eco pass $$pass: DRT-1231 on $$pins, running the session again"; \
	    done; \
	    $(OPU_TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds || exit 1; \
	    echo "opu_top eco pass $$pass: $$(( $$(date +%s) - start )) s"; \
	  done; \
	  mkdir -p $(OPU_TOP_ECO_PASS2) && cp $(OPU_TOP_ECO_RESULTS)/6_final.odb $(OPU_TOP_ECO_RESULTS)/6_final.spef \
	    $(OPU_TOP_ECO_RESULTS)/6_final.v $(OPU_TOP_ECO_RESULTS)/6_final.gds $(OPU_TOP_ECO_RESULTS)/6_1_fill.sdc \
	    $(OPU_TOP_WORK)/reports/asap7/opu_top/eco/5_route_drc.rpt $(OPU_TOP_ECO_PASS2)/ || exit 1; \
	  rm -f $(OPU_TOP_KEYS)/vt.key; \
	  echo "$$key" > $(OPU_TOP_KEYS)/eco.key; \
	  echo "opu_top eco: $$(( $$(date +%s) - start )) s"; \
	fi
	@key=$$( (cat $(OPU_TOP_KEYS)/eco.key && sha256sum flow/opu_top/eco_vt.tcl | cut -d' ' -f1 && \
	  echo "$(OPU_VT_SETUP_MARGIN) $(OPU_VT_HOLD_MARGIN) $(OPU_VT_SLEW_LIMIT) $(OPU_VT_SLEW_MARGIN)") | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(OPU_TOP_ECO_RESULTS)/6_final.gds ] && [ "$$key" = "$$(cat $(OPU_TOP_KEYS)/vt.key 2> /dev/null)" ]; then \
	  echo "opu_top eco threshold-voltage stage: inputs unchanged, keeping 6_final.gds"; \
	else \
	  rm -f $(OPU_TOP_KEYS)/vt.key; \
	  start=$$(date +%s); \
	  [ -f $(OPU_TOP_ECO_PASS2)/6_final.odb ] || { echo "opu_top eco: no second pass in $(OPU_TOP_ECO_PASS2)"; exit 1; }; \
	  cp $(OPU_TOP_ECO_PASS2)/6_1_fill.sdc $(OPU_TOP_ECO_RESULTS)/6_1_fill.sdc || exit 1; \
	  ( . $(OPU_TOP_ECO_VARS) && export OPU_VT_BASE=$(OPU_TOP_ECO_PASS2) OPU_VT_SETUP_MARGIN=$(OPU_VT_SETUP_MARGIN) \
	      OPU_VT_HOLD_MARGIN=$(OPU_VT_HOLD_MARGIN) OPU_VT_SLEW_LIMIT=$(OPU_VT_SLEW_LIMIT) OPU_VT_SLEW_MARGIN=$(OPU_VT_SLEW_MARGIN) && \
	    $(OPENROAD_EXE) -exit -no_init -threads $(OPU_TOP_CORES) -log $(OPU_TOP_VT_LOG) flow/opu_top/eco_vt.tcl > /dev/null ) || \
	    { tail -20 $(OPU_TOP_VT_LOG); exit 1; }; \
	  grep "FLW-09\(5[47]\|9[789]\)" $(OPU_TOP_VT_LOG); \
	  $(OPU_TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds || exit 1; \
	  echo "$$key" > $(OPU_TOP_KEYS)/vt.key; \
	  echo "opu_top eco threshold-voltage stage: $$(( $$(date +%s) - start )) s"; \
	fi
	@ls -l $(OPU_TOP_ECO_RESULTS)/6_final.odb $(OPU_TOP_ECO_RESULTS)/6_final.gds \
	  $(OPU_TOP_ECO_RESULTS)/6_final.v $(OPU_TOP_ECO_RESULTS)/6_final.spef

.PHONY: top-eco
