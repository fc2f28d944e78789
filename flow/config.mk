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
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl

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

include $(FLOW_DIR)/layout.mk
