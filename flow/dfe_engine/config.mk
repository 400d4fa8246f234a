export DESIGN_NAME = dfe_engine
export PLATFORM = ihp-sg13g2

ENGINE_FLOW_DIR = $(abspath flow/dfe_engine)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# sources
ENGINE_RTL ?= $(sort $(wildcard rtl/engine/*.v))
export VERILOG_FILES = $(abspath $(ENGINE_RTL) rtl/common/sram_256x32_2p.v rtl/common/clock_gate.v)
export SDC_FILE = $(abspath constraints/dfe_engine.sdc)
export ENGINE_SDC = $(SDC_FILE)

# libraries and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export DONT_USE_CELLS = sg13g2_IOPad*

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HIERARCHICAL = 0

# floorplan
# the outline of engine-route-2, fixed at RTL freeze (53.15% of the core at the first floorplan); a 10.08 um
# margin, with the core's bottom edge on the first row above it
export DIE_AREA = 0 0 1060.12 1158.915
export CORE_AREA = 10.08 11.34 1049.76 1145.34
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(ENGINE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(ENGINE_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/diodes.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_CONSTRAINTS = $(ENGINE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
# the same halo, for the diodes beside the SRAM pins (diodes.tcl)
export SRAM_HALO = 40
export TAPCELL_TCL = $(ENGINE_FLOW_DIR)/rows.tcl
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export SLEW_MARGIN = 15
# engine-route-9 left an SRAM output at 68 fF against 64 once extracted
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW_DIR)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW_DIR)/connect.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/post_cts.tcl
export CLOCK_GATES_TCL = $(abspath flow/common/clock_gates.tcl)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# routing
# the wider fill cells carry more Activ and GatPoly (engine-route-3 read 31.1% Activ with fill_1 and fill_2 alone)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
