# Hold repair in shift mode, after the clock tree and again after routing
#
# In shift mode the tester drives both clock ports from one source, so the paths between the
# clk_sample and clk_fabric registers (the synchronizers' first stages, the Gray pointers)
# have a hold relation there, and none in the functional modes that the flow repairs. The two
# trees share no path, so at the fast corner the derate alone opens about half a nanosecond
# between them. Run 5 missed hold by 0.83 ns on such paths in shift mode. This session loads
# the database with the shift constraints alone and repairs hold with margin; setup in shift
# mode has a 40 ns period. The paths it buffers are bounded by set_max_delay in the functional
# modes. After the tree the later stages time them again, and after routing only the final
# timing report (make final-timing) and sign-off do.

source $::env(SCRIPTS_DIR)/load.tcl
set routed [env_var_exists_and_non_empty ECO_SPEF]
set database [expr {$routed ? $::env(ECO_DB) : "4_cts.odb"}]

# The database with no constraints, and then the shift constraints alone
set empty [open $::env(RESULTS_DIR)/shift_hold_empty.sdc w]
close $empty
load_design $database shift_hold_empty.sdc
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# After routing, the extracted parasitics of each corner with no estimate, as in eco.tcl, and
# new guides for the changed nets
if {$routed} {
    source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
    }
    set masters [cell_masters]
    set before [net_pins]
} else {
    estimate_parasitics -placement
}
puts "shift mode before repair"
report_worst_slack -min
report_tns

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
if {$routed} {
    place_changed $masters
    guide_changed $before
} else {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts "shift mode after repair"
    report_worst_slack -min
    report_worst_slack -max
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap}
}

orfs_write_db $::env(RESULTS_DIR)/[expr {$routed ? $::env(ECO_RESULT) : "4_cts.odb"}]
