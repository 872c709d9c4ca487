# Last repair on the routed database: slew and capacitance on the final extraction, then hold
# in shift mode
#
# A buffer that a repair adds is timed without wire until the next extraction, and no pass
# after the ECO's repair looked at slew again. In run 29's base a buf_1 that the repair had put
# on scan_mode's branch to five clock gates drove 1.49 ns over its routed wire, against the
# design's 1.0 ns limit, and the shift-mode hold pass before it left a Gray pointer bit into
# its synchronizer at -0.007 ns once routed again. This pass times the extraction of the
# database after every other pass in shift mode, repairs slew and capacitance with the flow's
# 10% margin, and then hold with the shift margin, by buffers on the data pins.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl

load_routed last_repair shift

set masters [cell_masters]
set before [net_pins]
puts "before the last repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 3

repair_design -slew_margin 10 -cap_margin 10 -verbose

# Drivers still over the slew limit
# In run 31 repair_design reported that net and left its buf_1 at 1.49 ns, while a buf_4 in its
# place brought every load under 1.0 ns on the same wires. So a buffer or inverter whose loads
# still see more than the limit less 10% takes the next larger size of its kind.
proc worst_load_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

proc size_up_drivers {insts} {
    set sized 0
    foreach inst $insts {
        if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] || [$inst isDoNotTouch]} {
            continue
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach larger {2 4 8 16} {
            if {$larger <= $size} {
                continue
            }
            if {[worst_load_slew $net] <= 0.9} {
                break
            }
            replace_cell [get_cells [$inst getName]] sg13g2_${kind}_$larger
            incr sized
        }
    }
    return $sized
}

set sized [size_up_drivers [[ord::get_db_block] getInsts]]
utl::info FLW 995 "$sized buffers and inverters sized up for slew"
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 5 -verbose

# Buffers added in this pass have no wire in the extraction, so repair_design sized them on
# their pins alone. In run 38's drop it split lane 5's run_q net for fanout (two antenna diodes
# counted as loads) with a buf_1 that drove 208 fF of routed wire at 1.30 ns and cost its 126
# counting paths 0.84 ns of setup. These buffers are sized again on placement estimates.
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend added $inst
    }
}
estimate_parasitics -placement
set sized [size_up_drivers $added]
utl::info FLW 923 "[llength $added] cells added in this pass, $sized of their drivers sized up on placement estimates"
puts "after the last repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 3

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
