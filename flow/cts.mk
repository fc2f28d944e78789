# clock trees: a BUFx12 tree estimated with the routed clock wires' layer mix (flow/setup.tcl), timing
# repaired after the tree with the constraints read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# clock tree targets (flow/cts_pre.tcl, flow/cts_post.tcl): clk_fe's gates cloned for about every 8 of their
# registers and each driving its own directly; clk_ck and hclk delayed by whole buffer stages after their
# roots, hclk and clk_pt by delay cells; the clock gates built in clusters of up to 8 within 35 um and the
# tree's wires buffered every 40 um: at 12 registers a gate and clusters of 16 within 60 um, the leaf
# buffer above a gate took 47 to 85 ps and the gate 34 to 69 ps at the tree stage, and 38 to 72 and 27 to
# 50 ps so (runs/18-tree-stage.rst)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -macro_clustering_size 8 -macro_clustering_max_diameter 35 -distance_between_buffers 40
export CLOCK_GATE_CELL ?= ICGx5_ASAP7_75t_L
export CLOCK_GATE_SINKS ?= 8
# clk_ck takes four delay stages after its root, not two: on run 22's placement two left every crossing with
# the divided clocks over 80 ps on the global route (clk_dfi to clk_ck up to 86.7 ps, clk_fe to clk_ck up to
# 115.2 ps) with clk_ck's latest register at 309 ps; four (trial t13) put clk_ck at 343 ps, inside its 350,
# met the clk_dfi crossings and clk_fe to clk_ck, and took 473 fewer hold buffers after the tree
export CLOCK_CK_STAGES ?= 4
export CLOCK_HCLK_DELAYS ?= 2
export CLOCK_PT_DELAYS ?= 1

# global route: legalization with a wider search window and the share of each layer held back
# (flow/grt_pre.tcl, GRT_LAYER_ADJUSTMENT from mk/flow.mk)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# the final report's drop analysis needs resistances on the M8 and M9 mesh, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
