# Useful skew for the last setup misses on the routed database (the late clock stage, both
# revisions, flow/flow.mk)
#
# Run 20's drop ended 0.205 ns short on two registers of lane 4's aligner (locked and
# window_open_q), at the end of a path from the lane's settings through its sync detector and a
# 2.7 mm net; the paths that those registers launch had over 5 ns to spare and the paths into
# them 0.25 ns of hold at the fast corner. Each register whose setup slack is below the margin
# at the slow corner gets one delay cell at its clock pin, the smallest whose delay covers the
# shortfall, when the paths it launches keep the margin after that delay and the paths into it
# keep the flow's hold margin at the fast corner, counting the fast corner's delay as half the
# slow corner's. A shortfall over the largest delay below is left alone, since the register
# would then leave the clock's insertion and skew budgets (3.0 and 0.30 ns). The shift-mode
# hold pass that follows repairs the scan paths into the delayed registers.
#
# The delays are the late arrival a single cell adds at one register's clock pin at the slow
# corner, measured on run 20's drop (lane 4's locked) before the new net is routed. Run 21
# counted 0.11 ns for a chain of sg13g2_buf_4 and got 0.18 ns a buffer, 0.54 ns for three. In
# run 22 one sg13g2_dlygate4sd2_1 met setup in both modes but moved the registers 0.43 ns in
# the clock report, past the insertion and skew budgets, so no revision runs this pass inside
# the ECO (ECO_LATE_SKEW in flow/flow.mk). The late clock stage runs it after the last setup
# pass, with LATE_SKEW_MARGIN_NS, and hold passes in both modes follow it there.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
load_routed late_skew func

# The setup margin that an endpoint must reach (LATE_SKEW_MARGIN_NS, default 0.05 ns). The late
# clock stage asks for the specification's 0.10 ns for a change in metal, with 0.02 ns for the
# reroute.
if {[env_var_exists_and_non_empty LATE_SKEW_MARGIN_NS]} {
    set margin $::env(LATE_SKEW_MARGIN_NS)
} else {
    set margin 0.05
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cells {sg13g2_buf_2 0.11 sg13g2_dlygate4sd1_1 0.21 sg13g2_dlygate4sd2_1 0.29}
# A buffer's delay at the fast corner, as a share of the slow corner's (the clock trees' insertion
# delay in run 16: 1.14 against 2.60 ns, 0.44)
set fast_share 0.5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [cell_masters]
set before [net_pins]
puts "before the useful skew"
report_worst_slack -max
report_worst_slack -min

# The endpoints are read out of the paths first: a slack query on a pin can rebuild the paths.
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set delayed 0
foreach {name slack} $ends {
    set endpoint [get_pins $name]
    set inst [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    set output [get_pins -quiet [get_full_name $inst]/Q]
    if {[llength $clock_pin] != 1 || [llength $output] != 1} {
        utl::warn FLW 996 "[get_full_name $endpoint]: not a register's data pin, left alone"
        continue
    }
    set need [expr {$margin - $slack}]
    set cell ""
    foreach {candidate delay} $delay_cells {
        if {$delay >= $need} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} {
        utl::warn FLW 990 [format "%s: setup %.3f ns wants %.2f ns more clock delay, more than the clock budgets leave" \
            [get_full_name $inst] $slack $need]
        continue
    }
    set launched [get_property $output slack_max]
    set held [get_property $endpoint slack_min]
    if {$launched eq "" || $held eq "" || $launched - $delay < $margin || $held - $fast_share * $delay < $hold_margin} {
        utl::warn FLW 997 [format "%s: setup %.3f ns wants %.2f ns more clock delay, but the paths it launches have %s ns and the paths into it %s ns of hold" \
            [get_full_name $inst] $slack $delay $launched $held]
        continue
    }
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name useful_skew -net_name useful_skew_net
    incr delayed
    utl::info FLW 998 [format "%s: setup %.3f ns, %s at its clock pin (about %.2f ns); launched paths %.3f ns, hold into it %.3f ns" \
        [get_full_name $inst] $slack $cell $delay $launched $held]
}
utl::info FLW 999 "$delayed registers take a later clock"

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
