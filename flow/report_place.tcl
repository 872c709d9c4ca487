# Placement report: slack per clock and routing congestion

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Worst slack per path group: setup at slow and hold at fast
set summary [open $report_dir/slack.txt w]
foreach group {clk_sample clk_fabric asynchronous {path delay}} {
    foreach {side corner} {max slow min fast} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 \
            -path_group [list $group]] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        puts $summary [format "%-13s %-5s %-4s %s" $group [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
    }
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 \
    > $report_dir/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $report_dir/hold_fast.txt
report_tns -digits 3 > $report_dir/tns.txt

# Global routing on this session's copy, for the congestion map
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
