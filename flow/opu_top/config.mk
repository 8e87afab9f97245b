# opu_top, ORFS settings by stage
export PLATFORM = asap7
export DESIGN_NAME = opu_top
export DESIGN_NICKNAME = opu_top

OPU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export OPU_FLOW_DIR = $(OPU_ROOT)/flow/opu_top
export OPU_COMMON_DIR = $(OPU_ROOT)/flow/common

# hard macros
# The tile comes as its placed abstract and the SRAMs as the kit's LEF with
# Liberty copies that leave out the clock-pin energy (scripts/sram_liberty.py).
OPU_TILE_VIEWS = $(OPU_ROOT)/build/opu_tile/abstract
OPU_SRAM_LIBS = $(OPU_ROOT)/build/opu_top/lib
export ADDITIONAL_LEFS = $(OPU_TILE_VIEWS)/opu_tile.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
OPU_MACRO_LIBS = $(OPU_SRAM_LIBS)/fakeram7_256x256.lib $(OPU_SRAM_LIBS)/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(OPU_TILE_VIEWS)/opu_tile_slow.lib $(OPU_MACRO_LIBS)

# The tile enters only as its Liberty view, a black box to synthesis. Its RTL
# is not read, so that none of it lands in the top's netlist.
export VERILOG_FILES = $(OPU_ROOT)/rtl/common/opu_pkg.sv \
                       $(OPU_ROOT)/rtl/common/opu_clock_gate.sv \
                       $(sort $(wildcard $(OPU_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(OPU_FLOW_DIR)/func.sdc

# The flow reads the functional SDC with the test inputs free, and the tree hook
# reads it again under its own name, because ORFS unsets SDC_FILE after synthesis.
export OPU_TOP_SDC = $(SDC_FILE)
export OPU_SCAN_FREE = 1

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(OPU_TILE_VIEWS)/opu_tile_slow.lib $(OPU_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(OPU_TILE_VIEWS)/opu_tile_fast.lib $(OPU_MACRO_LIBS)

# Vt. LVT comes first, so flops and clock buffers are LVT. RVT serves the clock
# gate that the RTL names, and SLVT the paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Register arrays written through one clock gate per entry (intake draw ids,
# retire order) cannot be mapped as memories, so none is inferred.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# floorplan
export PRE_FLOORPLAN_TCL = $(OPU_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(OPU_COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(OPU_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(OPU_FLOW_DIR)/macros.tcl
export PDN_TCL = $(OPU_FLOW_DIR)/pdn.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(OPU_FLOW_DIR)/io_place_pre.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(OPU_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(OPU_FLOW_DIR)/detail_place.tcl

# repair margins
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(OPU_FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OPU_FLOW_DIR)/cts.tcl

# routing
# Signals stay on M2 to M7, because M8 and M9 carry the bump straps. ORFS stops
# global routing with an error while overflow remains.
export MAX_ROUTING_LAYER = M7
# Global routing runs the project's own session (grt_run.tcl, see flow/top.mk),
# which reads these two hooks.
export PRE_GLOBAL_ROUTE_TCL = $(OPU_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(OPU_FLOW_DIR)/global_route.tcl
# The repair at global-route parasitics would run hold repair into the same
# buffer limit as the tree stage, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1

# final report and GDS
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so the hook sets the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(OPU_FLOW_DIR)/final_report_pre.tcl
export ADDITIONAL_GDS = $(OPU_ROOT)/build/opu_tile/results/asap7/opu_tile/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
