# Ambriza-RAW settings for the clock tree (included by config.mk), and through route.mk for
# routing and finishing

# Clock tree
# flow/clock_tree.tcl builds both trees before the tree builder runs. The builder is handed the
# two port nets, each of which then drives only its trunk's first buffer, so it adds nothing.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clk_sample clk_fabric}
# Port budgets move with the tree, so timing is repaired only after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)
# Hold margin of the shift-mode repair after the tree (flow/shift_hold.tcl): the flow's own, so
# that it buffers only the paths that the functional repair does not see (run 7: 0.15 took 2,939)
export SHIFT_HOLD_MARGIN = 0.05
export FLOW_DIR_PROJECT = $(FLOW_DIR)

# Routing and finishing
include $(FLOW_DIR)/route.mk
