# The project's own checks on netlists, layouts and the bench, included by the root Makefile
FIGURES := $(CURDIR)/build/figures
# the tile's result is its ECO on the routed database
OPU_TILE_FINAL := $(OPU_TILE_WORK)/results/asap7/opu_tile/eco
# and so is the top's
OPU_TOP_FINAL := $(OPU_TOP_WORK)/results/asap7/opu_top/eco
FIGURE_TILE_NETLIST ?= $(OPU_TILE_FINAL)/6_final.v
FIGURE_TOP_NETLIST ?= $(OPU_TOP_FINAL)/6_final.v
FIGURE_TILE_DB ?= $(OPU_TILE_FINAL)/6_final.odb
FIGURE_TOP_DB ?= $(OPU_TOP_FINAL)/6_final.odb
FIGURE_TILE_SPEF ?= $(OPU_TILE_FINAL)/6_final.spef
FIGURE_TOP_SPEF ?= $(OPU_TOP_FINAL)/6_final.spef
FIGURE_TOP_DEF ?= $(OPU_TOP_WORK)/opu_top.placed.def

# flops behind clock gates at each level
clock-gates:
	@mkdir -p $(FIGURES)
	$(PYTHON_EXE) scripts/clock_gates.py $(FIGURE_TILE_NETLIST) $(FIGURE_TOP_NETLIST)

# A copy of the tile netlist with its clock gates replaced by buffers must fail.
clock-gates-bad:
	@mkdir -p $(FIGURES)
	$(PYTHON_EXE) scripts/clock_gates.py --make-bad-case $(FIGURE_TILE_NETLIST) $(FIGURES)/opu_tile.gates_bypassed.v
	@if $(PYTHON_EXE) scripts/clock_gates.py $(FIGURES)/opu_tile.gates_bypassed.v; then \
	  echo "clock_gates passed a netlist without clock gates"; exit 1; \
	else \
	  echo "clock_gates failed the bad case, as it must"; \
	fi

# threshold-voltage shares at each level
slvt-share:
	$(PYTHON_EXE) scripts/vt_share.py $(FIGURE_TILE_NETLIST) $(FIGURE_TOP_NETLIST)

# A copy of the tile netlist with every cell SLVT must fail.
slvt-share-bad:
	@mkdir -p $(FIGURES)
	$(PYTHON_EXE) scripts/vt_share.py --make-bad-case $(FIGURE_TILE_NETLIST) $(FIGURES)/opu_tile.all_slvt.v
	@if $(PYTHON_EXE) scripts/vt_share.py $(FIGURES)/opu_tile.all_slvt.v; then \
	  echo "vt_share passed a netlist of SLVT cells only"; exit 1; \
	else \
	  echo "vt_share failed the bad case, as it must"; \
	fi

# utilization, keep-out and aspect of the routed tile, read through a DEF of its database
tile-utilization:
	$(PYTHON_EXE) scripts/check_floorplan.py --config flow/opu_tile/config.mk --odb $(FIGURE_TILE_DB) \
	  --work $(FIGURES)/floorplan --stage routed

# A copy of the placed DEF with a quarter more cell area must fail the routed utilization.
tile-utilization-bad:
	@mkdir -p $(FIGURES)/floorplan
	$(PYTHON_EXE) scripts/check_floorplan.py --make-crowded-case $(OPU_TILE_WORK)/opu_tile.placed.def \
	  > $(FIGURES)/floorplan/opu_tile.crowded.def
	@if $(PYTHON_EXE) scripts/check_floorplan.py --config flow/opu_tile/config.mk \
	  --def $(FIGURES)/floorplan/opu_tile.crowded.def --stage routed; then \
	  echo "check_floorplan passed a crowded tile"; exit 1; \
	else \
	  echo "check_floorplan failed the bad case, as it must"; \
	fi

# channels between tiles, with the rest of the top floorplan
# The placed DEF is written by the placed top's checks (flow/top.mk).
channels: top-check-setup
	$(PYTHON_EXE) scripts/check_top_floorplan.py --vars $(OPU_TOP_VARS) --def $(FIGURE_TOP_DEF)

# insertion delay and skew at both levels, slow and fast corners
clock-skew:
	@mkdir -p $(FIGURES)/skew
	@( . $(OPU_TILE_VARS) && OPU_SKEW_DB=$(FIGURE_TILE_DB) OPU_SKEW_SPEF=$(FIGURE_TILE_SPEF) \
	  OPU_SKEW_SDC=flow/opu_tile/constraints_func.sdc OPU_SKEW_CLOCKS=clk OPU_SKEW_MACROS= \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 -log $(FIGURES)/skew/opu_tile.log scripts/clock_skew.tcl > /dev/null ); \
	tile=$$?; \
	( . $(OPU_TOP_VARS) && OPU_SKEW_DB=$(FIGURE_TOP_DB) OPU_SKEW_SPEF=$(FIGURE_TOP_SPEF) \
	  OPU_SKEW_SDC=flow/opu_top/func.sdc OPU_SKEW_CLOCKS="clk aclk" \
	  OPU_SKEW_MACROS="opu_tile fakeram7_256x256 fakeregfile_64x64" \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 -log $(FIGURES)/skew/opu_top.log scripts/clock_skew.tcl > /dev/null ); \
	top=$$?; \
	grep -hE "^(clock|clk |aclk )|^Error|ERROR" $(FIGURES)/skew/opu_tile.log $(FIGURES)/skew/opu_top.log; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# The tile database with clk cut off from its tree must fail.
clock-skew-bad:
	@mkdir -p $(FIGURES)/skew
	@( . $(OPU_TILE_VARS) && OPU_SKEW_DB=$(FIGURE_TILE_DB) OPU_SKEW_MAKE_BAD=$(FIGURES)/skew/opu_tile.clock_cut.odb \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 -log $(FIGURES)/skew/opu_tile.clock_cut_write.log \
	  scripts/clock_skew.tcl > /dev/null ) || exit 1
	@if ( . $(OPU_TILE_VARS) && OPU_SKEW_DB=$(FIGURES)/skew/opu_tile.clock_cut.odb OPU_SKEW_SPEF= \
	  OPU_SKEW_SDC=flow/opu_tile/constraints_func.sdc OPU_SKEW_CLOCKS=clk OPU_SKEW_MACROS= \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 -log $(FIGURES)/skew/opu_tile.clock_cut.log \
	  scripts/clock_skew.tcl > /dev/null ); then \
	  echo "clock_skew passed a database without a clock tree"; exit 1; \
	else \
	  grep -E "^clock" $(FIGURES)/skew/opu_tile.clock_cut.log; \
	  echo "clock_skew failed the bad case, as it must"; \
	fi

# SRAM enables without an access over the idle and workload runs
macro-enables:
	$(PYTHON_EXE) scripts/macro_enables.py --work $(FIGURES)/macro_enables

# A bank wrapper with its chip enable tied high must fail.
macro-enables-bad:
	@if $(PYTHON_EXE) scripts/macro_enables.py --work $(FIGURES)/macro_enables --bad; then \
	  echo "macro_enables passed a bank enabled in every cycle"; exit 1; \
	else \
	  echo "macro_enables failed the bad case, as it must"; \
	fi

# An intake that reads ahead of dispatch, and a dispatch that holds back a
# read it could take, must each fail the intake read rule.
macro-enables-intake-bad:
	@for kind in ahead late; do \
	  if $(PYTHON_EXE) scripts/macro_enables.py --work $(FIGURES)/macro_enables --bad-intake $$kind; then \
	    echo "macro_enables passed the $$kind intake copy"; exit 1; \
	  else \
	    echo "macro_enables failed the $$kind intake copy, as it must"; \
	  fi; \
	done

# MBIST enables that ignore the reset taps, and a tile root gate held open,
# must each fail.
macro-enables-copies-bad:
	@for kind in start root-gate; do \
	  if $(PYTHON_EXE) scripts/macro_enables.py --work $(FIGURES)/macro_enables --bad-copy $$kind; then \
	    echo "macro_enables passed the $$kind copy"; exit 1; \
	  else \
	    echo "macro_enables failed the $$kind copy, as it must"; \
	  fi; \
	done

.PHONY: clock-gates clock-gates-bad slvt-share slvt-share-bad tile-utilization tile-utilization-bad channels \
  clock-skew clock-skew-bad macro-enables macro-enables-bad macro-enables-intake-bad macro-enables-copies-bad

# scan shift simulation through every chain of the final netlists
OPU_TILE_NETLIST ?= $(OPU_TILE_FINAL)/6_final.v
OPU_TOP_NETLIST ?= $(OPU_TOP_FINAL)/6_final.v
scan-shift-tile:
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST)

scan-shift-top:
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_top $(OPU_TOP_NETLIST) $(OPU_TILE_NETLIST)

# A tile netlist with two SI connections swapped, and one with a scan enable
# tied low, must each fail.
scan-shift-bad:
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST) --make-bad-case swap; test $$? -eq 1
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST) --make-bad-case enable; test $$? -eq 1

# scan_en falling 3 ns short of the 5.33 ns before the capture edge, 3 ns
# short of the 5 ns after the last shift edge, and two cycles before the last
# shift edge must each fail the hold rule.
scan-shift-bad-hold:
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST) --bad-hold late; test $$? -eq 1
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST) --bad-hold close; test $$? -eq 1
	$(PYTHON_EXE) scripts/scan_shift.py --top opu_tile $(OPU_TILE_NETLIST) --bad-hold early; test $$? -eq 1

# four-state reset simulation at both levels
xreset:
	bash scripts/xreset.sh

# With a reset never asserted the outputs stay unknown, so every case of this
# run must fail on unknown outputs.
xreset-bad:
	@status=0; out=$$(bash scripts/xreset.sh --bad) || status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && [ -n "$$out" ] && ! grep -qv 'FAIL.*unknown:' <<< "$$out"; then \
	  echo "xreset failed the bad cases on unknown outputs, as it must"; \
	else \
	  echo "xreset did not fail the bad cases on unknown outputs (exit $$status)"; exit 1; \
	fi

# flat timing across both levels, slow and fast corners, both modes
flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py --top-v $(FIGURE_TOP_NETLIST) --top-spef $(FIGURE_TOP_SPEF) \
	  --tile-v $(FIGURE_TILE_NETLIST) --tile-spef $(FIGURE_TILE_SPEF)

# A tile copy read with another copy's SPEF path must fail on annotation.
flat-timing-bad:
	@if $(PYTHON_EXE) scripts/flat_timing.py --bad-case; then \
	  echo "flat_timing passed a tile copy without parasitics"; exit 1; \
	else \
	  echo "flat_timing failed the bad case, as it must"; \
	fi

# power at full load, idle and partial load from the final netlists'
# gate-level activity, by level and class, and the idle and partial ratios
# of the standard cells; the IR maps read its instance power
POWER_DIR = $(FIGURES)/power
POWER_JOBS ?= 2
POWER_TILE_LIBS ?= $(OPU_TILE_WORK)/abstract/opu_tile_typical.lib
POWER_ARGS = --tile-odb $(FIGURE_TILE_DB) --tile-spef $(FIGURE_TILE_SPEF) \
  --top-odb $(FIGURE_TOP_DB) --top-spef $(FIGURE_TOP_SPEF) --out $(POWER_DIR) --jobs $(POWER_JOBS) \
  --top-libs $(OPU_TOP_WORK)/lib/fakeram7_256x256.lib $(OPU_TOP_WORK)/lib/fakeregfile_64x64.lib $(POWER_TILE_LIBS)
power-ratio:
	$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS)

# With every clock gate held open, idle power must fail the check.
power-ratio-bad:
	@if $(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS) --open-gates; then \
	  echo "power_ratio passed a unit with its clock gates held open"; exit 1; \
	else \
	  echo "power_ratio failed the bad case, as it must"; \
	fi

# static IR drop of both rails at 1.25 times full-load power, with maps
IR_ARGS = --tile-odb $(FIGURE_TILE_DB) --top-odb $(FIGURE_TOP_DB) --power-dir $(POWER_DIR) --out $(POWER_DIR)/ir
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_ARGS)

# Each rail of each level fed at one point only must fail.
ir-maps-bad:
	@if $(PYTHON_EXE) scripts/ir_map.py $(IR_ARGS) --one-bump; then \
	  echo "ir_map passed a grid fed at one point"; exit 1; \
	else \
	  echo "ir_map failed the bad case, as it must"; \
	fi

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad scan-shift-bad-hold xreset xreset-bad flat-timing flat-timing-bad \
  power-ratio power-ratio-bad ir-maps ir-maps-bad

# window of the aclk port edge against clk's, within which the paths between
# the two clocks meet setup and hold at the slow, typical and fast corners
CLOCK_WINDOW_TILE_VIEWS ?= $(OPU_TILE_WORK)/abstract
CLOCK_WINDOW_RUN = . $(OPU_TOP_VARS) && OPU_WINDOW_DB=$(FIGURE_TOP_DB) OPU_WINDOW_SPEF=$(FIGURE_TOP_SPEF) \
  OPU_WINDOW_TILE_VIEWS=$(CLOCK_WINDOW_TILE_VIEWS) \
  OPU_WINDOW_SRAM_LIBS="$(OPU_TOP_WORK)/lib/fakeram7_256x256.lib $(OPU_TOP_WORK)/lib/fakeregfile_64x64.lib" \
  $(OPENROAD_EXE) -exit -no_init -threads 2 -log $$OPU_WINDOW_OUT/opu_top.log scripts/clock_window.tcl > /dev/null; \
  status=$$?; grep "^clock-window" $$OPU_WINDOW_OUT/opu_top.log; exit $$status
clock-window:
	@mkdir -p $(FIGURES)/window
	@export OPU_WINDOW_SDC=flow/opu_top/func.sdc OPU_WINDOW_OUT=$(FIGURES)/window; ( $(CLOCK_WINDOW_RUN) )

# With clk and aclk declared asynchronous no path between them is timed, which
# must fail.
clock-window-bad:
	@mkdir -p $(FIGURES)/window_bad
	@( cat flow/opu_top/func.sdc && echo "set_clock_groups -asynchronous -group clk -group aclk" ) \
	  > $(FIGURES)/window_bad/func_asynchronous.sdc
	@export OPU_WINDOW_SDC=$(FIGURES)/window_bad/func_asynchronous.sdc OPU_WINDOW_OUT=$(FIGURES)/window_bad; \
	if ( $(CLOCK_WINDOW_RUN) ); then \
	  echo "clock_window passed clocks declared asynchronous"; exit 1; \
	elif grep -q "FAIL .*: no setup path from clk to aclk" $(FIGURES)/window_bad/opu_top.log; then \
	  echo "clock_window failed the bad case, as it must"; \
	else \
	  echo "clock_window failed the bad case, but not for want of a path"; exit 1; \
	fi

.PHONY: clock-window clock-window-bad
