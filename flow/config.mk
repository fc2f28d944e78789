export DESIGN_NAME = anthem_wve
export DESIGN_NICKNAME = anthem_wve
export PLATFORM = asap7

FLOW_DIR := $(PROJECT_ROOT)/flow

# synthesis
export VERILOG_FILES = $(FLOW_SOURCES)
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 833
export ASAP7_USE_VT = LVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# the register-file macro, and the RVT buffer that the constraints name as the port driver
LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB = $(LIB_NLDM)/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB) $(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners for repair, slow first
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# routing layers: signals on M2 to M7, M8 and M9 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 0
