# clock trees: a BUFx12 tree estimated on M5, timing repaired after the tree with the constraints read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# global route: legalization with a wider search window (flow/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# the final report's drop analysis needs resistances on the M8 and M9 mesh, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
