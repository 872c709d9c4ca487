# Hold repair in shift mode, after the clock tree
#
# In shift mode the tester drives both clock ports from one source, so the paths between the
# clk_sample and clk_fabric registers (the synchronizers' first stages, the Gray pointers)
# have a hold relation there, and none in the functional modes that the flow repairs. The two
# trees share no path, so at the fast corner the derate alone opens about half a nanosecond
# between them. Run 5 missed hold by 0.83 ns on such paths in shift mode. This session loads
# the built tree with the shift constraints alone and repairs hold, with margin for routing;
# setup in shift mode has a 40 ns period. The paths it buffers are bounded by set_max_delay
# in the functional modes, which the next stages time again.

source $::env(SCRIPTS_DIR)/load.tcl
# The tree's database, with no constraints, and then the shift constraints alone
set empty [open $::env(RESULTS_DIR)/shift_hold_empty.sdc w]
close $empty
load_design 4_cts.odb shift_hold_empty.sdc
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

estimate_parasitics -placement
puts "shift mode before repair"
report_worst_slack -min
report_tns
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift mode after repair"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap}

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
