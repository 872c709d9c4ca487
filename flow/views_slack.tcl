# Worst slack of one mode and corner, and the slack at every port

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)_$corner.spef

# The project's constraints read the mode from SIGNOFF_MODE, the stand-alone ones ignore it.
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(VIEWS_TIMED_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Slacks in ns
set_cmd_units -time ns
set table [open $::env(VIEWS_SLACK_TABLE) w]
puts $table "worst\tmax\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $table "worst\tmin\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $table "tns\tmax\t[format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $table "violations\tmax\t[sta::endpoint_violation_count max]"
puts $table "violations\tmin\t[sta::endpoint_violation_count min]"
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        puts $table "port\t$side\t[expr {$slack eq "" ? "none" : [format %.4f $slack]}]\t$name"
    }
}
close $table
