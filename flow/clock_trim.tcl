# Clock skew trim on the routed database, at the slow corner on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
source $::env(FLOW_DIR_PROJECT)/clock_groups.tcl

set empty [open $::env(RESULTS_DIR)/clock_trim_empty.sdc w]
close $empty
load_design $::env(ECO_DB) clock_trim_empty.sdc
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

# The tree is balanced on global-route parasitics, and routing moves the arrivals of whole
# branches. Run 12's clk_sample spread over 0.362 ns once routed (budget 0.30 ns): a clock gate
# whose 410 registers span 1.4 mm had its far branch 0.25 ns later than its near ones. Branches
# cannot be made faster, so every early subgroup, or else each early branch below it, gets
# buffers at its root until its earliest register lies within the window below the latest
# register of its clock. The window keeps 0.08 ns of the budget for the reroute, which moved the
# latest register of a trimmed copy of run 12 by 0.027 ns. SRAM clock pins then get buffers for
# the lead that the move of the register mean leaves them.
# A later trim (the final drop's, after its last repair) may keep a narrower window, from
# CLOCK_TRIM_WINDOW_NS.
if {[env_var_exists_and_non_empty CLOCK_TRIM_WINDOW_NS]} {
    set window [expr {$::env(CLOCK_TRIM_WINDOW_NS) * 1e-9}]
} else {
    set window 0.22e-9
}
set sram_lead 0.8e-9
set sram_tolerance 0.06e-9
# A trim after the last setup repair (the final drop's second trim) must not take a path that
# the repair left met below the margin: in run 23 the second trim delayed lane 2's aligner
# registers by 0.125 ns, and their paths to the grader's clock gate, whose clock comes 1.3 ns
# earlier in the tree, went from +0.072 to -0.055 ns. With CLOCK_TRIM_SETUP_MARGIN_NS set, a
# subgroup or branch is delayed by no more than the worst setup slack of the paths that its
# registers launch, less that margin.
if {[env_var_exists_and_non_empty CLOCK_TRIM_SETUP_MARGIN_NS]} {
    set ::trim_setup_margin [expr {$::env(CLOCK_TRIM_SETUP_MARGIN_NS) * 1e-9}]
} else {
    set ::trim_setup_margin ""
}
set ::trim_held 0
# A ceiling on the registers' clock arrival (CLOCK_TRIM_CEILING_NS, the drop's): no group is
# delayed past it, counted from its latest register, nor past the latest register of its clock.
# The clocking section's insertion budget is 3.0 ns at the slow corner; run 24's drop ended at
# 3.051 ns, on a group that its second trim had delayed.
if {[env_var_exists_and_non_empty CLOCK_TRIM_CEILING_NS]} {
    set ::trim_ceiling [expr {$::env(CLOCK_TRIM_CEILING_NS) * 1e-9}]
} else {
    set ::trim_ceiling ""
}
set ::trim_ceiled 0
# The final trim (CLOCK_TRIM_FINAL, the drop's second trim) puts its buffers after each root
# buffer, not ahead of it, so that the net that feeds the root keeps its pins and its wires.
# In run 33's drop, the net from lane 4's datapath gate to the first buffer of its sync
# detector, 2.36 mm away across the die, was routed again because the second trim had put
# buffers ahead of five other loads of it: its capacitance went from 0.84 to 0.69 pF and the
# 92 registers below its far end came out 0.20 ns earlier than the trim had counted them, so
# that clk_sample spread over 0.386 ns. A net whose pins are unchanged keeps its wires
# (flow/eco_route.tcl), unless it has a non-default rule.
set ::trim_final [expr {[env_var_exists_and_non_empty CLOCK_TRIM_FINAL] && $::env(CLOCK_TRIM_FINAL)}]
if {[env_var_exists_and_non_empty CLOCK_TRIM_COPY_NS]} {
    set ::trim_copy [expr {$::env(CLOCK_TRIM_COPY_NS) * 1e-9}]
} else {
    set ::trim_copy 0.11e-9
}

# Buffers for a gap. Each cell is taken as 0.07 ns (buf_2) or 0.11 ns (buf_4) at the slow
# corner into a first-stage buffer, or as CLOCK_TRIM_CELL_NS gives (buf_4, then buf_2). Returns
# the cells and their delay.
# Run 24's drop measured what its two trims added at the registers once routed and extracted:
# a buf_4 0.13 to 0.14 ns, a buf_2 that drives a group's root 0.10 to 0.16 ns, and a chain of
# both 0.254 ns where 0.18 ns was taken. Every trimmed group so came out later than planned: the
# first trim took lane 3's settings registers to 3.038 ns, past the latest register before it
# (2.902 ns), and the second trim lane 5's detector to 3.05 ns. The drop therefore gives the
# measured delays, 0.13 ns (buf_4) and 0.12 ns (buf_2); the thresholds keep their offsets from
# the cell delays.
if {[env_var_exists_and_non_empty CLOCK_TRIM_CELL_NS]} {
    lassign $::env(CLOCK_TRIM_CELL_NS) buf4 buf2
    set ::trim_buf4 [expr {$buf4 * 1e-9}]
    set ::trim_buf2 [expr {$buf2 * 1e-9}]
} else {
    set ::trim_buf4 0.11e-9
    set ::trim_buf2 0.07e-9
}
proc trim_cells {gap} {
    set cells {}
    set delay 0.0
    while {$gap - $delay > $::trim_buf4 + 0.035e-9} {
        lappend cells sg13g2_buf_4
        set delay [expr {$delay + $::trim_buf4}]
    }
    if {$gap - $delay > $::trim_buf4 - 0.02e-9} {
        lappend cells sg13g2_buf_4
        set delay [expr {$delay + $::trim_buf4}]
    } elseif {$gap - $delay > $::trim_buf2 - 0.045e-9} {
        lappend cells sg13g2_buf_2
        set delay [expr {$delay + $::trim_buf2}]
    }
    list $cells $delay
}

# Worst setup slack of the paths launched by the registers whose clock pins are given
proc launch_slack {pins} {
    set worst 1.0
    foreach pin $pins {
        set cell [get_cells -of_objects [get_pins $pin]]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Drops cells from the end of a trim until its delay fits under a limit
proc fit_cells {cells delay limit} {
    while {[llength $cells] && $delay > $limit} {
        set cell [lindex $cells end]
        set cells [lrange $cells 0 end-1]
        set delay [expr {$delay - [cell_delay $cell]}]
    }
    list $cells $delay
}

proc cell_delay {cell} {
    switch -- $cell {
        sg13g2_buf_4 { return $::trim_buf4 }
        copy { return $::trim_copy }
        default { return $::trim_buf2 }
    }
}

# The final trim's cells for a gap at a root: after a root that drives one buffer, the cells of
# trim_cells; after a root that drives a net of several loads, a copy of the root first, which
# takes the net over, and the cells between the two for what the copy does not add. The copy
# counts as CLOCK_TRIM_COPY_NS (the root drives one input instead of its net); a gap below it
# less a tolerance gets nothing at this root.
proc final_cells {root gap} {
    set loads 0
    foreach iterm [[::ambriza_single_output [$root getInst]] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads <= 1} {
        return [trim_cells $gap]
    }
    if {$gap < $::trim_copy - 0.03e-9} {
        return [list {} 0.0]
    }
    lassign [trim_cells [expr {$gap - $::trim_copy}]] cells delay
    list [linsert $cells 0 copy] [expr {$delay + $::trim_copy}]
}

proc pin_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set arrival [::ambriza_arrival $pin]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    return $times
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Register range per clock
proc clock_ranges {groups} {
    sta::find_timing
    set ranges {}
    foreach group $groups {
        lassign $group root pins lead
        if {$lead != 0.0} {
            continue
        }
        set times [pin_arrivals $pins]
        if {![llength $times]} {
            continue
        }
        set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set sum [tcl::mathop::+ {*}$times]
        if {[dict exists $ranges $clock]} {
            lassign [dict get $ranges $clock] old_low old_high old_sum old_count
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
            set sum [expr {$sum + $old_sum}]
            set count [expr {[llength $times] + $old_count}]
        } else {
            set count [llength $times]
        }
        dict set ranges $clock [list $low $high $sum $count]
    }
    dict for {clock range} $ranges {
        lassign $range low high sum count
        utl::info FLW 985 "$clock: registers from [ns $low] to [ns $high] ns (skew [ns [expr {$high - $low}]]), mean [ns [expr {$sum / $count}]]"
    }
    return $ranges
}

# Chains after a root, kept here and not with the tree's groups (flow/clock_groups.tcl is an
# input of the clock tree stage, which they do not change).
# A chain of the cells after a root buffer (the pin's instance): the buffers take every load of its
# output, and the net that feeds the root keeps its pins. Each is placed on the root.
proc ::ambriza_add_delay_after {iterm cells prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    foreach cell $cells {
        if {$cell eq "copy"} {
            set cell [[$inst getMaster] getName]
        }
        # One pin name at a time: a list of names whose instances carry escaped brackets
        # finds none of them (g_lane\[0\]...).
        set loads {}
        foreach load [[::ambriza_single_output $inst] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads {*}[get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
        }
        if {![llength $loads]} {
            utl::error FLW 969 "[$inst getName]: no loads found after it"
        }
        set name "${prefix}_$::ambriza(delay_cells)"
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name "${name}_net" \
            -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        incr ::ambriza(delay_cells)
    }
}

# A chain after a root buffer for some of its loads only (register clock pins, by name): the
# first buffer takes them, each next one goes ahead of the last. Each is placed on the root.
proc ::ambriza_add_delay_loads {iterm cells pins prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$iterm getInst] getBBox]
    set loads {}
    foreach pin $pins {
        lappend loads {*}[get_pins $pin]
    }
    if {[llength $loads] != [llength $pins]} {
        utl::error FLW 968 "[[$iterm getInst] getName]: [llength $pins] loads to trim, [llength $loads] found"
    }
    foreach cell $cells {
        set name "${prefix}_$::ambriza(delay_cells)"
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name "${name}_net" \
            -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        incr ::ambriza(delay_cells)
        set loads [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == output"]] -filter "direction == input"]
    }
}

set masters [cell_masters]
set before [net_pins]
set groups [::ambriza_clock_groups $sram_lead]
set subgroups [::ambriza_subgroups $groups]
set ranges [clock_ranges $groups]

# Early subgroups
# The buffers go in only after every choice is made: a net whose loads change loses its
# extracted wire, so the arrivals that follow an insertion are no longer the routed ones.
# The register means after the trim are therefore counted from the cells' delays.
# A subgroup whose spread leaves no room for a buffer at its root is trimmed below it, at
# each buffer of its next stage.
proc trim_below {root pins ranges window {offset 0.0}} {
    upvar changes changes shifted shifted
    set times [pin_arrivals $pins]
    if {![llength $times]} {
        return
    }
    set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
    lassign [dict get $ranges $clock] low high
    set floor [expr {$high - $window}]
    set early [expr {[tcl::mathfunc::min {*}$times] + $offset}]
    set late [expr {[tcl::mathfunc::max {*}$times] + $offset}]
    if {$early >= $floor} {
        return
    }
    if {$::trim_final} {
        lassign [final_cells $root [expr {min($floor - $early, $high - $late)}]] cells delay
    } else {
        lassign [trim_cells [expr {min($floor - $early, $high - $late)}]] cells delay
    }
    if {$::trim_ceiling ne "" && [llength $cells] && $late + $delay > $::trim_ceiling} {
        lassign [fit_cells $cells $delay [expr {$::trim_ceiling - $late}]] cells delay
        incr ::trim_ceiled
    }
    if {$::trim_setup_margin ne "" && [llength $cells]} {
        set limit [expr {[launch_slack $pins] * 1e-9 - $::trim_setup_margin - $offset}]
        if {$delay > $limit} {
            lassign [fit_cells $cells $delay $limit] cells delay
            incr ::trim_held
            if {$::trim_final} {
                utl::info FLW 982 [format "%s: %d registers from %s to %s ns, %s ns held to %s ns by their launched paths" \
                    [[$root getInst] getName] [llength $times] [ns $early] [ns $late] \
                    [ns [expr {min($floor - $early, $high - $late)}]] [ns $delay]]
            }
        }
    }
    if {[llength $cells]} {
        lappend changes $root $cells
        if {$::trim_final} {
            utl::info FLW 981 [format "%s: %d registers from %s to %s ns, %s (%s ns)" \
                [[$root getInst] getName] [llength $times] [ns $early] [ns $late] [join $cells +] [ns $delay]]
        }
        lassign [dict get $shifted $clock] shifted_low shifted_high shifted_sum shifted_count
        dict set shifted $clock [list $shifted_low $shifted_high \
            [expr {$shifted_sum + $delay * [llength $times]}] $shifted_count]
        # The final trim goes on below a trimmed subgroup whose spread is wider than the window,
        # counting what the buffers above add (run 33's drop: one buffer at the root of a
        # subgroup reaching 2.75 ns left lane 0's aligner at 2.51 ns, below the window).
        if {!$::trim_final || $early + $delay >= $floor} {
            return
        }
        set offset [expr {$offset + $delay}]
    }
    set output [::ambriza_single_output [$root getInst]]
    if {$output eq "" || [[[$root getInst] getMaster] getName] in $::ambriza(gate_masters)} {
        return
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            set child_pins [::ambriza_group_pins $iterm]
            if {[llength $child_pins]} {
                trim_below $iterm $child_pins $ranges $window $offset
            }
        }
    }
    if {$::trim_final} {
        trim_loads $root $output $clock $floor $high $offset
    }
}

# The final trim's last step at a root that it could not trim whole: the registers that the
# root clocks directly and that lie below the window get a chain of their own after the root,
# if the paths that each of them launches leave the delay. In run 33's drop a leaf
# buffer clocked two cycle counter registers at 2.45 ns and six spare flip-flops of islands
# 0.2 to 0.3 mm away at up to 2.73 ns, so that no trim of the leaf fitted.
proc trim_loads {root output clock floor high offset} {
    upvar changes changes shifted shifted
    set early_pins {}
    set early_times {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set pin "[[$iterm getInst] getName]/CLK"
        set arrival [::ambriza_arrival $pin]
        if {$arrival ne "" && $arrival + $offset < $floor} {
            lappend early_pins $pin
            lappend early_times [expr {$arrival + $offset}]
        }
    }
    if {![llength $early_pins]} {
        return
    }
    set early [tcl::mathfunc::min {*}$early_times]
    set late [tcl::mathfunc::max {*}$early_times]
    lassign [trim_cells [expr {min($floor - $early, $high - $late)}]] cells delay
    if {![llength $cells]} {
        return
    }
    # Where one of them must keep its clock, none moves: the registers that a new chain takes
    # off the root's net make the one left on it earlier (a trial on run 33's database: lane 4's
    # run_q, held by a path of 0.242 ns, came out 0.019 ns earlier when the six registers
    # beside it were moved, and clk_sample spread over 0.302 ns).
    set pins $early_pins
    if {$::trim_setup_margin ne ""} {
        foreach pin $early_pins {
            if {[launch_slack [list $pin]] * 1e-9 - $::trim_setup_margin - $offset < $delay} {
                incr ::trim_held
                utl::info FLW 982 [format "%s: %s ns held by its launched paths, with the %d registers beside it" \
                    $pin [ns $delay] [expr {[llength $early_pins] - 1}]]
                return
            }
        }
    }
    lappend changes $root [list $cells $pins]
    utl::info FLW 981 [format "%s: %d of its registers from %s to %s ns, %s (%s ns)" \
        [[$root getInst] getName] [llength $pins] [ns $early] [ns $late] [join $cells +] [ns $delay]]
    lassign [dict get $shifted $clock] shifted_low shifted_high shifted_sum shifted_count
    dict set shifted $clock [list $shifted_low $shifted_high \
        [expr {$shifted_sum + $delay * [llength $pins]}] $shifted_count]
}

set changes {}
set shifted $ranges
foreach subgroup $subgroups {
    lassign $subgroup root pins
    trim_below $root $pins $ranges $window
}
utl::info FLW 986 "[expr {[llength $changes] / 2}] early subgroups and branches get buffers"
if {$::trim_ceiling ne ""} {
    utl::info FLW 983 "$::trim_ceiled trims held back by the ceiling of [ns $::trim_ceiling] ns"
}
if {$::trim_setup_margin ne ""} {
    utl::info FLW 989 "$::trim_held trims held back by the setup slack of their launched paths (margin [ns $::trim_setup_margin] ns)"
}

# SRAM leads against the register means after the trim
foreach group $groups {
    lassign $group root pins lead
    if {$lead == 0.0} {
        continue
    }
    set arrival [::ambriza_arrival [lindex $pins 0]]
    set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
    lassign [dict get $shifted $clock] low high sum count
    set gap [expr {$sum / $count - $lead - $arrival}]
    if {$gap > $sram_tolerance} {
        lassign [trim_cells $gap] cells delay
        lappend changes $root $cells
        utl::info FLW 987 "[lindex $pins 0]: lead [ns [expr {$gap + $lead}]] ns after the trim, [llength $cells] buffers"
    }
}

foreach {root cells} $changes {
    if {$::trim_final && [llength $cells] == 2 && [llength [lindex $cells 1]] > 0 &&
        [string match */CLK [lindex $cells 1 0]]} {
        ::ambriza_add_delay_loads $root {*}$cells clock_trim
    } elseif {$::trim_final} {
        ::ambriza_add_delay_after $root $cells clock_trim
    } else {
        ::ambriza_add_delay $root $cells clock_trim
    }
}
utl::info FLW 988 "$::ambriza(delay_cells) trim buffers in clock paths"

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
