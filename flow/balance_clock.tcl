# Latency balancing below the ribs

# A gated register has a clock gate and more stages on its way than a free one. Each group of
# registers (those of one clock gate, or the free ones of one rib) that arrives early gets a
# delay chain at its root until it lies within the tolerance of the latest group. The SRAM
# clock pins are brought to a fixed lead instead: their inputs want about 0.9 ns of hold at the
# slow corner, and the log's address comes straight from the AHB address phase, so the lead
# splits the difference between hold on the SRAM inputs and setup from the bus.
set balance_tolerance 0.08e-9
set balance_rounds 3
set sram_lead 0.8e-9

source $::env(FLOW_DIR_PROJECT)/clock_groups.tcl
set gate_masters $::ambriza(gate_masters)
set block [ord::get_db_block]
set groups [::ambriza_clock_groups $sram_lead]
utl::info FLW 960 "balancing [llength $groups] register groups below the ribs"

# Rounds of delay chains for the groups that arrive early against the target of their clock:
# the latest group's mean when targets is empty, or the given one. Returns the targets.
proc ::ambriza_balance {groups rounds tolerance targets label} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set means [::ambriza_group_means $groups]
        set latest $targets
        if {![dict size $latest]} {
            foreach entry $means {
                lassign $entry root mean clock lead
                if {$lead == 0.0 && (![dict exists $latest $clock] || $mean > [dict get $latest $clock])} {
                    dict set latest $clock $mean
                }
            }
        }
        set changed 0
        set worst_gap 0.0
        global_route -start_incremental
        foreach entry $means {
            lassign $entry root mean clock lead
            set gap [expr {[dict get $latest $clock] - $lead - $mean}]
            set worst_gap [expr {max($worst_gap, $gap)}]
            if {$gap <= $tolerance} {
                continue
            }
            # Cells are added for 85% of the gap, since placement and the added load push the
            # latest group later too.
            set cells [::ambriza_delay_cells [expr {0.85 * $gap}]]
            if {[llength $cells]} {
                ::ambriza_add_delay $root $cells clock_balance
                incr changed
            }
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        utl::info FLW 961 [format "%s round %d: target %s, widest gap %.3f ns, %d groups delayed" $label \
            $round [dict map {clock value} $latest { format %.3f [expr {$value * 1e9}] }] [expr {$worst_gap * 1e9}] $changed]
        if {!$changed} {
            break
        }
    }
    return $latest
}

set targets [::ambriza_balance $groups $balance_rounds $balance_tolerance {} "group balancing"]

# Subgroups: the registers below each buffer of a group's first stage. Only early subgroups
# are trimmed, against the targets of the group balancing.
set subgroups [::ambriza_subgroups $groups]
utl::info FLW 967 "trimming [llength $subgroups] subgroups"
::ambriza_balance $subgroups 2 $balance_tolerance $targets "subgroup trim"

# The two clocks brought to one mean arrival
# In shift mode both clock ports come from one source, so the paths between the domains have
# a hold relation there, and any gap between the two trees' mean arrivals adds to it. Run 5's
# trees were 0.85 ns apart (clk_sample 5.28 ns, clk_fabric 4.43 ns), which took shift-mode
# hold to -0.83 ns on those paths. The earlier clock gets a delay chain at the root of its
# trunk, which moves all of its registers and SRAMs together. Port budgets count from each
# clock's mean arrival, so the functional modes see no change.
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
set cells [::ambriza_delay_cells $gap]
if {[llength $cells]} {
    set root_inst [$block findInst "${early}_trunk_0"]
    if {$root_inst eq "NULL"} {
        utl::error FLW 965 "no trunk root ${early}_trunk_0"
    }
    global_route -start_incremental
    ::ambriza_add_delay [$root_inst findITerm A] $cells clock_match
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    sta::find_timing
    utl::info FLW 966 [format "%s delayed by %d cells at its trunk's root for a gap of %.3f ns" $early [llength $cells] [expr {$gap * 1e9}]]
}
utl::info FLW 962 "$::ambriza(delay_cells) balancing cells in clock paths"
