# Latency balancing below the fishbone
#
# The tree builder balances the subtrees of one root only. Below the fishbone every rib is a
# root of its own, and each clock gate's registers hang one gate and several buffer levels
# deeper than the rib's free registers. This script measures the mean clock arrival (slow
# corner, late) of every group of registers: the registers below each clock gate, and the
# free registers below each buffer on a rib. Each group that arrives early gets a chain of
# delay cells at its root, until every group lies within the tolerance of the latest one.
# The SRAM clock pins hang on the ribs through one buffer each and are brought to a fixed
# lead ahead of the registers instead. Their inputs want about 0.9 ns of hold at the slow
# corner, and the log's address comes straight from the AHB address phase, so the lead
# splits the difference between hold on the SRAM inputs and setup from the bus.
# Sourced from post_cts.tcl with the constraints read and the clocks propagated.

set balance_tolerance 0.10e-9
set balance_rounds 3
set sram_lead 0.8e-9
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc ::ambriza_single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Register clock pins below a root pin, through buffers only (a gate starts a group of its own)
proc ::ambriza_group_pins {root_iterm} {
    set inst [$root_iterm getInst]
    set master [[$inst getMaster] getName]
    set pins {}
    if {$master in $::ambriza(gate_masters)} {
        set front [list [[$inst findITerm GCLK] getNet]]
    } else {
        set front [list [::ambriza_single_output $inst]]
    }
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {[$load_master isBlock] || ([$load_master getName] in $::ambriza(gate_masters))} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$load getName]/CLK"
            } elseif {[string match sg13g2_buf_* [$load_master getName]] ||
                      [string match sg13g2_dlygate* [$load_master getName]] ||
                      [string match sg13g2_inv_* [$load_master getName]]} {
                lappend front [::ambriza_single_output $load]
            }
        }
    }
    return $pins
}

# Late arrival of the rising clock edge at a pin, slow corner
proc ::ambriza_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set worst ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]]} {
            set arrival [$path arrival]
            if {$worst eq "" || $arrival > $worst} {
                set worst $arrival
            }
        }
    }
    $paths finish
    return $worst
}

set ::ambriza(gate_masters) $gate_masters
set block [ord::get_db_block]

# Group roots: every clock gate's clock input, and every buffer input on a rib
set roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_masters} {
        lappend roots [$inst findITerm CLK]
    }
}
foreach clock {clk_sample clk_fabric} {
    for {set index 0} {[set rib [$block findNet "${clock}_rib_$index"]] ne "NULL"} {incr index} {
        foreach iterm [$rib getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
                ![string match *_sram_* [[$iterm getInst] getName]]} {
                lappend roots $iterm
            }
        }
    }
}
set groups {}
foreach root $roots {
    set pins [::ambriza_group_pins $root]
    if {[llength $pins]} {
        lappend groups [list $root $pins 0.0]
    }
}
foreach inst [$block getInsts] {
    if {![string match clk_*_sram_* [$inst getName]]} {
        continue
    }
    foreach iterm [[::ambriza_single_output $inst] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list [$inst findITerm A] \
                [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $sram_lead]
        }
    }
}
utl::info FLW 960 "balancing [llength $groups] register groups below the ribs"

set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    # mean arrival per group, per clock
    set means {}
    set latest {}
    foreach group $groups {
        lassign $group root pins lead
        set times {}
        foreach pin $pins {
            set arrival [::ambriza_arrival $pin]
            if {$arrival ne ""} {
                lappend times $arrival
            }
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        # the clock of the group, from its first register
        set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
        lappend means [list $root $mean $clock $lead]
        if {$lead == 0.0 && (![dict exists $latest $clock] || $mean > [dict get $latest $clock])} {
            dict set latest $clock $mean
        }
    }
    set changed 0
    set worst_gap 0.0
    foreach entry $means {
        lassign $entry root mean clock lead
        set gap [expr {[dict get $latest $clock] - $lead - $mean}]
        set worst_gap [expr {max($worst_gap, $gap)}]
        if {$gap <= $balance_tolerance} {
            continue
        }
        # Cells are added for 85% of the gap, since placement and the added load push the
        # latest group later too: a delay cell for each 0.5 ns, then a buffer for each 0.12 ns.
        set gap [expr {0.85 * $gap}]
        set cells [lrepeat [expr {int($gap / 0.5e-9)}] sg13g2_dlygate4sd3_1]
        set rest [expr {$gap - 0.5e-9 * [llength $cells]}]
        lappend cells {*}[lrepeat [expr {max(1, int(round($rest / 0.12e-9)))}] sg13g2_buf_4]
        set inst [$root getInst]
        set load_pin "[$inst getName]/[[$root getMTerm] getName]"
        set box [$inst getBBox]
        foreach cell $cells {
            set name "clock_balance_$inserted"
            insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -buffer_name $name -net_name "${name}_net" \
                -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                                [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
            incr inserted
        }
        incr changed
    }
    utl::info FLW 961 [format "balancing round %d: latest %s, widest gap %.3f ns, %d groups delayed" \
        $round [dict map {clock value} $latest { format %.3f [expr {$value * 1e9}] }] [expr {$worst_gap * 1e9}] $changed]
    if {!$changed} {
        break
    }
    detailed_placement
}

# The two clocks brought to one mean arrival
# In shift mode both clock ports come from one source, so the paths between the domains have
# a hold relation there, and any gap between the two trees' mean arrivals adds to it. Run 5's
# trees were 0.85 ns apart (clk_sample 5.28 ns, clk_fabric 4.43 ns), which took shift-mode
# hold to -0.83 ns on those paths. The earlier clock gets a delay chain at the root of its
# trunk, which moves all of its registers and SRAMs together. Port budgets count from each
# clock's mean arrival, so the functional modes see no change.
estimate_parasitics -placement
sta::find_timing
set sums {}
foreach group $groups {
    lassign $group root pins lead
    if {$lead != 0.0} {
        continue
    }
    foreach pin $pins {
        set arrival [::ambriza_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
        dict update sums $clock entry {
            if {![info exists entry]} {
                set entry {0.0 0}
            }
            lassign $entry total count
            set entry [list [expr {$total + $arrival}] [expr {$count + 1}]]
        }
    }
}
if {[dict size $sums] != 2} {
    utl::error FLW 963 "clock means found for [dict keys $sums], expected clk_sample and clk_fabric"
}
set clock_means [dict map {clock entry} $sums { expr {[lindex $entry 0] / [lindex $entry 1]} }]
set early [expr {[dict get $clock_means clk_sample] < [dict get $clock_means clk_fabric] ? "clk_sample" : "clk_fabric"}]
set late [expr {$early eq "clk_sample" ? "clk_fabric" : "clk_sample"}]
set gap [expr {[dict get $clock_means $late] - [dict get $clock_means $early]}]
utl::info FLW 964 [format "clock means: clk_sample %.3f ns, clk_fabric %.3f ns" \
    [expr {[dict get $clock_means clk_sample] * 1e9}] [expr {[dict get $clock_means clk_fabric] * 1e9}]]
if {$gap > $balance_tolerance} {
    set cells [lrepeat [expr {int($gap / 0.5e-9)}] sg13g2_dlygate4sd3_1]
    set rest [expr {$gap - 0.5e-9 * [llength $cells]}]
    lappend cells {*}[lrepeat [expr {max(1, int(round($rest / 0.12e-9)))}] sg13g2_buf_4]
    set root_inst [$block findInst "${early}_trunk_0"]
    if {$root_inst eq "NULL"} {
        utl::error FLW 965 "no trunk root ${early}_trunk_0"
    }
    set box [$root_inst getBBox]
    foreach cell $cells {
        set name "clock_match_$inserted"
        insert_buffer -buffer_cell $cell -load_pins [get_pins "${early}_trunk_0/A"] -buffer_name $name -net_name "${name}_net" \
            -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                            [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
        incr inserted
    }
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing
    utl::info FLW 966 [format "%s delayed by %d cells at its trunk's root for a gap of %.3f ns" $early [llength $cells] [expr {$gap * 1e9}]]
}
utl::info FLW 962 "$inserted balancing cells in clock paths"
