# Detailed routing of the nets that a repair on the routed database opened
#
# This runs in a session of its own because antenna repair crashed (addDirtyNet) in the
# session whose global routing had taken the changed nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_DB) 5_1_grt.sdc

if {![design_is_routed]} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_DRC) -verbose 1 -or_seed $::env(OR_SEED)]
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_ROUTE_DRC)]_antennas.log
    if {![design_is_routed]} {
        utl::error FLW 971 "the ECO left unrouted nets"
    }
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_RESULT)
