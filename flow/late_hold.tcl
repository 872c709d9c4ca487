# Hold repair on the routed database in one mode, after a late clock trim (the final drop's)
#
# The trim delays the early clock groups, which takes hold slack from the paths that they
# capture. This pass times the extracted database of each corner in the mode LATE_HOLD_MODE
# (func or shift) and repairs hold alone, by buffers on the data pins, with the flow's margin:
# it resizes nothing, so that no clock pin and no clock net changes. Setup is reported before
# and after; make final-timing and sign-off judge it after the reroute.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl

set mode $::env(LATE_HOLD_MODE)
if {$mode ni {func shift}} {
    utl::error FLW 991 "LATE_HOLD_MODE is '$mode', expected func or shift"
}
set margin [expr {$mode eq "func" ? $::env(HOLD_SLACK_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]

load_routed late_hold $mode

set masters [cell_masters]
set before [net_pins]
puts "$mode mode before the hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose
puts "$mode mode after the hold repair, before routing"
report_worst_slack -max
report_worst_slack -min

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
