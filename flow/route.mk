# Ambriza-RAW settings for routing and finishing (included by late.mk)

# Routing
# Setup and hold are repaired again with global-route parasitics. Run 7 skipped that step:
# weak gates that drive 200 to 250 um wires (0.2 pF after extraction) to a clock gate's enable
# and into the record collection had 3 to 4 ns of slew, and setup missed by 2.4 ns there,
# where the estimates after the tree had shown no miss.
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Antenna diodes beside every SRAM input and every gate that an SRAM output drives, before
# global routing (flow/macro_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
