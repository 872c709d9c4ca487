# Timing ECO on the routed database
#
# Hold and setup are repaired with parasitics extracted from the routed wires. Every cell that
# the repair adds, resizes or moves has the wires of its nets removed, and the router connects
# them again around the rest, which keeps its wires. extract_parasitics drops the router's
# patches from the database in memory, so the parasitics come from extract.tcl, run before.

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database with no constraints, then the project's constraints alone: read over the
# flow's written copy, the two sets of reference-pin delays crashed OpenSTA in run 7's analysis.
set empty [open $::env(RESULTS_DIR)/eco_empty.sdc w]
close $empty
load_design 5_2_route_drt.odb eco_empty.sdc
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics of the routed wires, for both corners
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# Slew, capacitance and fanout first, since repair at global route is off.
global_route -start_incremental
repair_design -verbose
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 200 -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a changed cell come off, so that the router makes them again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 970 "ECO changed $changed cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing of the opened nets, with antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 971 "the ECO left unrouted nets"
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
