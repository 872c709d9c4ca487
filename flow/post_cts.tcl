# After the tree: constraints again, clock slew and balance on routed clock wires, repair

set block [ord::get_db_block]

# The constraints take the registers' mean clock arrival as the ports' reference once the
# tree exists. The flow has dropped SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock wires from the global router
# Leaf slews and the balancing are judged on routed wires. Placement estimates draw a leaf net
# straight across an SRAM, and run 9's repeater bar passed 25 such nets that reached 309 ps
# at their clock pins once routed around it.
# The flow clears the routing layer settings at this stage, and fastroute.tcl reads them, so
# they are taken back from the database.
set tech [ord::get_db_tech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FLOW_DIR_PROJECT)/fastroute.tcl
global_route -allow_congestion
estimate_parasitics -global_routing

# Clock sinks far from their leaf buffer
source $::env(FLOW_DIR_PROJECT)/clock_repeaters.tcl

# Register groups below the ribs brought to one latency
source $::env(FLOW_DIR_PROJECT)/balance_clock.tcl

estimate_parasitics -placement
repair_timing_helper -setup

# Rebuffer chains
# Setup repair can string a long chain of rebuffer cells along a side path and then stop on it.
# Chains of four or more are removed and timing is repaired once more.
proc is_rebuffer {inst} {
    return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

proc next_rebuffer {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
            if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
                return [lindex $loads 0]
            }
        }
    }
    return ""
}

set followers {}
foreach inst [$block getInsts] {
    if {[is_rebuffer $inst] && [set next [next_rebuffer $inst]] ne ""} {
        dict set followers [$next getName] 1
    }
}
set chained {}
foreach inst [$block getInsts] {
    if {![is_rebuffer $inst] || [dict exists $followers [$inst getName]]} {
        continue
    }
    set chain [list $inst]
    while {[set next [next_rebuffer [lindex $chain end]]] ne ""} {
        lappend chain $next
    }
    if {[llength $chain] >= 4} {
        lappend chained {*}[lmap member $chain { $member getName }]
    }
}

# remove_buffers strips every buffer when its list is empty or matches nothing, so the
# cells are looked up first and the call is made only when each name was found.
set cells {}
foreach name $chained {
    set cell [sta::find_instance $name]
    if {$cell ne "" && $cell ne "NULL"} {
        lappend cells $cell
    }
}
if {[llength $chained] && [llength $cells] == [llength $chained]} {
    utl::info FLW 945 "removing [llength $chained] rebuffer cells in chains"
    remove_buffers {*}$cells
    estimate_parasitics -placement
    # the second pass sizes and swaps only, so that it cannot build a new chain
    repair_timing_helper -setup -skip_buffering
} elseif {[llength $chained]} {
    utl::warn FLW 946 "found [llength $cells] of [llength $chained] chained rebuffer cells, none removed"
}


# Hold at both corners, after setup
estimate_parasitics -placement
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
