# Antenna repair on the database after the ECO, in rounds, until the router's check finds no
# violation
#
# Each ECO pass repairs antennas once after its detailed routing (flow/eco_detail_route.tcl).
# In run 38's base the last pass found one net over the rule (the scan-enable net of lane 0's
# settings and start-queue clock gates), inserted a diode, routed again and still left the net
# over it, and sign-off failed it (ratio 245.76 on Metal3, at most 200). This stage repairs
# again with a margin on the ratio and routes again, up to three rounds, and stops the flow if a
# violation is left.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna_round_$round.log]
    utl::info FLW 926 "antenna round $round: $violations nets over the rule"
    if {$violations == 0} {
        break
    }
    repair_antennas -ratio_margin 20 -iterations 3
    detailed_route {*}$route_args
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna_final.log]
if {$violations != 0} {
    utl::error FLW 927 "$violations nets still over the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
    utl::error FLW 928 "antenna repair left unrouted nets"
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
