# SRAM clock pins, port budgets on the built tree, then setup and hold repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM clock pins
# clock_tree.tcl took them off before the tree builder. Each hangs on the rib of its band
# through one sg13g2_buf_8 just outside the macro, so that the SRAM is clocked a few buffer
# stages ahead of the registers: its data inputs want about 0.9 ns of hold at the slow
# corner, and its read data has a two-cycle path or a full fabric cycle.
set ribs 8
set band_width [expr {double([$core xMax] - [$core xMin]) / $ribs}]
set hang_master [[ord::get_db] findMaster sg13g2_buf_8]
set hung 0
foreach entry $::ambriza(macro_clock_pins) {
    lassign $entry inst_name pin_name clock
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # just outside the macro's edge that holds the pin
    set outside [expr {int(6 * $dbu)}]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
        set y [expr {[$macro_box yMin] - $outside}]
    } else {
        set y [expr {[$macro_box yMax] + $outside}]
    }
    set index [expr {min($ribs - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
    set rib [$block findNet "${clock}_rib_$index"]
    if {$rib eq "NULL"} {
        utl::error FLW 949 "no rib ${clock}_rib_$index for $inst_name/$pin_name"
    }
    set name "${clock}_sram_$hung"
    set buffer [odb::dbInst_create $block $hang_master $name]
    $buffer setLocation [expr {$x - [$hang_master getWidth] / 2}] [expr {$y - [$hang_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $rib
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr hung
}
utl::info FLW 950 "hung $hung SRAM clock pins on the ribs"
detailed_placement

# The constraints take the registers' mean clock arrival as the ports' reference once the
# tree exists. The flow has dropped SDC_FILE by this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock sinks far from their leaf buffer get repeaters
source $::env(FLOW_DIR_PROJECT)/clock_repeaters.tcl
detailed_placement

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
