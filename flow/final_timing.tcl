# Slack, slew and capacitance of one mode at one corner, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set empty [open $::env(RESULTS_DIR)/final_timing_empty.sdc w]
close $empty
load_design $::env(REPORT_DB) final_timing_empty.sdc

# One corner a session, and the parasitics before the constraints, as sign-off reads them
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
read_spef $::env(RESULTS_DIR)/$::env(REPORT_SPEF)_$corner.spef
report_parasitic_annotation
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

set line [format "%-6s %-5s setup %7.3f ns %4d ends  hold %7.3f ns %4d ends  slew %3d  cap %3d  fanout %3d" \
    $mode $corner [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
set summary [open $::env(REPORT_FILE) a]
puts $summary $line
close $summary
