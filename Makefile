# Quiraing-OPU build, flow and sign-off entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 8

help:
	@echo "make test          CI checks: lock, design, bench and mutants at both levels, tile placement, early sign-off"
	@echo "make bench         bench and design checks at both levels"
	@echo "make model         ordering models (rumur)"
	@echo "make tile-place    tile through detailed placement"
	@echo "make top-place     top through detailed placement"
	@echo "make signoff       both levels to GDS, sign-off and the own checks (hours)"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"

# function checks at both levels
bench:
	$(SIGNOFF) run signoff/opu_tile.toml -j $(JOBS) --only lock,design,bench --out build/signoff/opu_tile.bench
	$(SIGNOFF) run signoff/opu_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/opu_top.bench

mutants:
	$(SIGNOFF) run signoff/opu_tile.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/opu_tile.mutants
	$(SIGNOFF) run signoff/opu_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/opu_top.mutants

model:
	$(MAKE) -C model

test:
	bash scripts/ci_test.sh

# Every level from a clean checkout to GDS, sign-off of each (its figures
# written to runs/signoff.csv), and the project's own checks. It takes hours
# and runs outside CI; each failure is listed in signoff/pending until it is
# mended.
signoff: export OPU_TILE_ABSTRACT_FROM = eco
signoff:
	$(MAKE) tile-eco tile-abstract top-eco
	@status=0; \
	$(SIGNOFF) run signoff/opu_tile.toml -j $(JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/opu_top.toml -j $(JOBS) --record || status=1; \
	$(MAKE) -k scan-shift-tile scan-shift-top xreset flat-timing clock-gates slvt-share \
	  tile-utilization channels clock-skew clock-window macro-enables power-ratio ir-maps || status=1; \
	exit $$status

# Hand-off views of both levels from their final (ECO) databases: GDS, abstract
# LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC
# of each mode, with a manifest, then the LEF, Liberty and functional SDC read
# back. With HANDOFF_FROM empty the databases are taken as they stand.
HANDOFF ?= build/handoff
HANDOFF_FROM ?= tile-eco top-eco
HANDOFF_TILE_DB ?= $(OPU_TILE_WORK)/results/asap7/opu_tile/eco
HANDOFF_TOP_DB ?= $(OPU_TOP_WORK)/results/asap7/opu_top/eco
HANDOFF_STAGE ?= eco
HANDOFF_THREADS ?= 1
HANDOFF_TILE := $(HANDOFF)/opu_tile
HANDOFF_TOP := $(HANDOFF)/opu_top
handoff: $(HANDOFF_FROM)
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP)

	@# tile timing views, one session a corner
	@for corner in slow typical fast; do \
	  start=$$(date +%s); \
	  ( . $(OPU_TILE_VARS) && export TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES" && \
	    OPU_VIEW_NAME=opu_tile OPU_VIEW_SDC=flow/opu_tile/constraints_func.sdc \
	    OPU_VIEW_DB=$(HANDOFF_TILE_DB)/6_final.odb OPU_VIEW_SPEF=$(HANDOFF_TILE_DB)/6_final.spef \
	    OPU_VIEW_CORNER=$$corner OPU_VIEW_DIR=$(HANDOFF_TILE) OPU_VIEW_CTS=1 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_TILE)/opu_tile_$$corner.log \
	      flow/common/timing_view.tcl > /dev/null ) || { tail -20 $(HANDOFF_TILE)/opu_tile_$$corner.log; exit 1; }; \
	  echo "opu_tile view $$corner: $$(( $$(date +%s) - start )) s"; \
	done

	@# top timing views on the tile views above
	$(MAKE) --no-print-directory top-views OPU_TOP_VIEWS_FROM= OPU_TOP_VIEW_DIR=$(abspath $(HANDOFF_TOP)) \
	  OPU_TOP_VIEW_DB=$(HANDOFF_TOP_DB) OPU_TOP_VIEW_TILE=$(abspath $(HANDOFF_TILE)) OPU_TOP_VIEW_THREADS=$(HANDOFF_THREADS)

	@# constraints of each mode, written out whole at the slow corner
	@# OPU_SCAN_FREE from the level's settings is unset, because with it the
	@# functional SDC leaves scan_en and test_mode free (with the flow's
	@# multicycle paths at the top), which is not the mode that sign-off times.
	@for job in opu_tile:func:constraints_func opu_tile:shift:constraints_shift opu_top:func:func opu_top:shift:shift; do \
	  level=$${job%%:*}; mode=$$(echo $$job | cut -d: -f2); source=flow/$$level/$${job##*:}.sdc; \
	  if [ $$level = opu_tile ]; then db=$(HANDOFF_TILE_DB); vars=$(OPU_TILE_VARS); more=; \
	  else db=$(HANDOFF_TOP_DB); vars=$(OPU_TOP_VARS); \
	    more="$(abspath $(HANDOFF_TILE))/opu_tile_slow.lib $(OPU_TOP_WORK)/lib/fakeram7_256x256.lib $(OPU_TOP_WORK)/lib/fakeregfile_64x64.lib"; fi; \
	  ( . $$vars && unset OPU_SCAN_FREE && HANDOFF_LIBS="$$WC_NLDM_LIB_FILES $$more" HANDOFF_DB=$$db/6_final.odb HANDOFF_SPEF=$$db/6_final.spef \
	    HANDOFF_MODE_SDC=$$source HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF)/$$level/$${level}_$$mode.sdc.log \
	      scripts/handoff_sdc.tcl > /dev/null ) || { tail -20 $(HANDOFF)/$$level/$${level}_$$mode.sdc.log; exit 1; }; \
	  grep "^HANDOFF sdc" $(HANDOFF)/$$level/$${level}_$$mode.sdc.log; \
	done

	@# layouts, netlists and parasitics
	cp $(HANDOFF_TILE_DB)/6_final.gds $(HANDOFF_TILE)/opu_tile.gds
	cp $(HANDOFF_TILE_DB)/6_final.v $(HANDOFF_TILE)/opu_tile.v
	cp $(HANDOFF_TILE_DB)/6_final.spef $(HANDOFF_TILE)/opu_tile.spef
	cp $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_TOP)/opu_top.gds
	cp $(HANDOFF_TOP_DB)/6_final.v $(HANDOFF_TOP)/opu_top.v
	cp $(HANDOFF_TOP_DB)/6_final.spef $(HANDOFF_TOP)/opu_top.spef

	@# manifest
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST.tsv \
	  --keys opu_tile $(OPU_TILE_KEYS) --keys opu_top $(OPU_TOP_KEYS) \
	  $(foreach level,opu_tile opu_top,$(foreach kind,gds v spef,\
	    --view $(level) $(kind) $(HANDOFF)/$(level)/$(level).$(kind) $(HANDOFF_$(if $(filter opu_tile,$(level)),TILE,TOP)_DB)/6_final.$(kind) $(HANDOFF_STAGE) $(if $(filter spef,$(kind)),rc_single,all)) \
	    --view $(level) lef $(HANDOFF)/$(level)/$(level).lef $(HANDOFF_$(if $(filter opu_tile,$(level)),TILE,TOP)_DB)/6_final.odb $(HANDOFF_STAGE) all \
	    $(foreach corner,slow typical fast,--view $(level) lib $(HANDOFF)/$(level)/$(level)_$(corner).lib \
	      $(HANDOFF_$(if $(filter opu_tile,$(level)),TILE,TOP)_DB)/6_final.odb $(HANDOFF_STAGE) $(corner)) \
	    $(foreach mode,func shift,--view $(level) sdc $(HANDOFF)/$(level)/$(level)_$(mode).sdc \
	      $(HANDOFF_$(if $(filter opu_tile,$(level)),TILE,TOP)_DB)/6_final.odb $(HANDOFF_STAGE) $(mode)))

	@# read back
	@for level in opu_tile opu_top; do \
	  HANDOFF_CELL=$$level HANDOFF_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  HANDOFF_LEF=$(HANDOFF)/$$level/$$level.lef HANDOFF_WORK=$(HANDOFF)/$$level \
	  HANDOFF_LIBS="$(HANDOFF)/$$level/$${level}_slow.lib $(HANDOFF)/$$level/$${level}_typical.lib $(HANDOFF)/$$level/$${level}_fast.lib" \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 -log $(HANDOFF)/$$level/readback.log scripts/handoff_readback.tcl > /dev/null; \
	  grep "^HANDOFF" $(HANDOFF)/$$level/readback.log; \
	  grep -q "^HANDOFF readback $$level PASS" $(HANDOFF)/$$level/readback.log || exit 1; \
	  HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_func.sdc \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 -log $(HANDOFF)/$$level/readback_sdc.log scripts/handoff_readback_sdc.tcl > /dev/null; \
	  status=$$?; grep "^HANDOFF" $(HANDOFF)/$$level/readback_sdc.log; [ $$status = 0 ] || exit 1; \
	done

# A top LEF with one pin taken out must fail the read-back, and so must the
# tile's functional SDC without its case analysis, which is what the tile's
# constraints give with OPU_SCAN_FREE set.
handoff-readback-bad:
	@mkdir -p $(HANDOFF)/bad
	awk 'BEGIN { skip = 0; done = 0 } \
	  /^  PIN / && !done && $$2 != "VDD" && $$2 != "VSS" { skip = 1 } \
	  { if (!skip) print } \
	  skip && /^  END / { skip = 0; done = 1 }' $(HANDOFF_TOP)/opu_top.lef > $(HANDOFF)/bad/opu_top.lef
	@if HANDOFF_CELL=opu_top HANDOFF_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  HANDOFF_LEF=$(HANDOFF)/bad/opu_top.lef HANDOFF_WORK=$(HANDOFF)/bad \
	  HANDOFF_LIBS="$(HANDOFF_TOP)/opu_top_slow.lib $(HANDOFF_TOP)/opu_top_typical.lib $(HANDOFF_TOP)/opu_top_fast.lib" \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 -log $(HANDOFF)/bad/readback.log scripts/handoff_readback.tcl > /dev/null; then \
	  echo "handoff_readback passed a LEF with a pin missing"; exit 1; \
	else \
	  grep "^HANDOFF" $(HANDOFF)/bad/readback.log; \
	  echo "handoff_readback failed the bad case, as it must"; \
	fi
	grep -v "^set_case_analysis" $(HANDOFF_TILE)/opu_tile_func.sdc > $(HANDOFF)/bad/opu_tile_func.sdc
	@if HANDOFF_SDC=$(HANDOFF)/bad/opu_tile_func.sdc \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 -log $(HANDOFF)/bad/readback_sdc.log scripts/handoff_readback_sdc.tcl > /dev/null; then \
	  echo "handoff_readback_sdc passed a functional SDC without case analysis"; exit 1; \
	else \
	  grep "^HANDOFF FAIL" $(HANDOFF)/bad/readback_sdc.log || exit 1; \
	  echo "handoff_readback_sdc failed the bad case, as it must"; \
	fi

.PHONY: help bench mutants model test handoff handoff-readback-bad signoff

-include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk
