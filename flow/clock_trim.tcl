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
        set delay [expr {$delay - ($cell eq "sg13g2_buf_4" ? $::trim_buf4 : $::trim_buf2)}]
    }
    list $cells $delay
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
proc trim_below {root pins ranges window} {
    upvar changes changes shifted shifted
    set times [pin_arrivals $pins]
    if {![llength $times]} {
        return
    }
    set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
    lassign [dict get $ranges $clock] low high
    set floor [expr {$high - $window}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$early >= $floor} {
        return
    }
    lassign [trim_cells [expr {min($floor - $early, $high - $late)}]] cells delay
    if {$::trim_ceiling ne "" && [llength $cells] && $late + $delay > $::trim_ceiling} {
        lassign [fit_cells $cells $delay [expr {$::trim_ceiling - $late}]] cells delay
        incr ::trim_ceiled
    }
    if {$::trim_setup_margin ne "" && [llength $cells]} {
        set limit [expr {[launch_slack $pins] * 1e-9 - $::trim_setup_margin}]
        if {$delay > $limit} {
            lassign [fit_cells $cells $delay $limit] cells delay
            incr ::trim_held
        }
    }
    if {[llength $cells]} {
        lappend changes $root $cells
        lassign [dict get $shifted $clock] shifted_low shifted_high shifted_sum shifted_count
        dict set shifted $clock [list $shifted_low $shifted_high \
            [expr {$shifted_sum + $delay * [llength $times]}] $shifted_count]
        return
    }
    set output [::ambriza_single_output [$root getInst]]
    if {$output eq "" || [[[$root getInst] getMaster] getName] in $::ambriza(gate_masters)} {
        return
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            set child_pins [::ambriza_group_pins $iterm]
            if {[llength $child_pins]} {
                trim_below $iterm $child_pins $ranges $window
            }
        }
    }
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
    ::ambriza_add_delay $root $cells clock_trim
}
utl::info FLW 988 "$::ambriza(delay_cells) trim buffers in clock paths"

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
