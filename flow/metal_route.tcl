# Detailed routing of a metal-only change, and the release database, DEF and netlist
#
# Antennas are repaired with layer jumpers alone, because a diode would be a new cell in the
# base layers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_DB) $::env(METAL_SDC)

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas_before.log]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log
if {![design_is_routed]} {
    utl::error FLW 983 "the change left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(RESULTS_DIR)/$::env(METAL_SDC) $::env(RESULTS_DIR)/6_final.sdc
