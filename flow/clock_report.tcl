# Clock arrivals per clock and corner against the tree's budgets, port register spread and worst slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: extracted, or from the global router (routed here when the database holds no routes)
# corner_spef reads the flow's extraction of each corner (REPORT_SPEF_slow.spef and so on),
# scaled per corner as the ECO's clock trim and sign-off read it.
if {$::env(REPORT_PARASITICS) eq "spef"} {
    read_spef $::env(REPORT_SPEF)
} elseif {$::env(REPORT_PARASITICS) eq "corner_spef"} {
    foreach corner $::env(CORNERS) {
        set spef $::env(REPORT_SPEF)_$corner.spef
        if {![file exists $spef]} {
            utl::error FLW 953 "no extraction for corner $corner: $spef"
        }
        read_spef -corner $corner $spef
    }
} elseif {$::env(REPORT_PARASITICS) eq "global_routing"} {
    if {![grt::have_routes]} {
        source $::env(FLOW_DIR_PROJECT)/fastroute.tcl
        global_route -allow_congestion
    }
    estimate_parasitics -global_routing
} else {
    utl::error FLW 951 "unknown REPORT_PARASITICS '$::env(REPORT_PARASITICS)', expected spef, corner_spef or global_routing"
}

# Budgets at the slow corner, in ns
set budget_corner slow
set insertion_budget [expr {$::env(CLOCK_INSERTION_NS) * 1e-9}]
set skew_budget [expr {$::env(CLOCK_SKEW_NS) * 1e-9}]
set sram_lead [expr {$::env(SRAM_LEAD_NS) * 1e-9}]
set sram_tolerance [expr {$::env(SRAM_LEAD_TOLERANCE_NS) * 1e-9}]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/clocks.txt w]
set failures 0

proc say {line} {
    puts $line
    puts $::summary $line
}

proc fail {line} {
    say "FAIL $line"
    incr ::failures
}

proc is_macro {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Clock arrival of the rising edge at a pin, {corner seconds}, midway between early and late as sign-off takes it
proc rise_arrivals {pin clock} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Registers by clock, with their arrival at every corner
set corners $::env(CORNERS)
if {$budget_corner ni $corners} {
    fail "no corner $budget_corner: the budgets cannot be judged at $corners"
}
sta::find_timing
foreach clock {clk_sample clk_fabric} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[is_macro $pin] ? "macros" : "registers"}]
        dict set arrivals $clock $kind [get_full_name $pin] [rise_arrivals $pin $clock]
    }
}

# Port registers from timing paths
# A register is a port register when a timed path runs from an input port to it, or from it to an output port.
set port_registers {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
foreach path $from_inputs {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "NULL"} {
        dict set port_registers [get_name $clock] [file dirname [get_full_name [get_property $path endpoint]]] input
    }
}
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
foreach path $to_outputs {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "NULL"} {
        dict set port_registers [get_name $clock] [file dirname [get_full_name [get_property $path startpoint]]] output
    }
}

# Insertion delay, skew, SRAM lead and port spread
say [format "%-10s %-5s %9s %8s %8s %8s %8s %9s %9s %6s %9s %9s" clock corner registers \
    min mean max skew "lead min" "lead max" ports "port min" "port max"]
foreach clock {clk_sample clk_fabric} {
    foreach corner $corners {
        set times {}
        set by_instance {}
        dict for {pin corner_times} [dict get $arrivals $clock registers] {
            if {[dict exists $corner_times $corner]} {
                lappend times [dict get $corner_times $corner]
                dict set by_instance [file dirname $pin] [dict get $corner_times $corner]
            }
        }
        if {![llength $times]} {
            fail "no arrivals: $clock has no propagated arrival at $corner"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]

        set offsets {}
        foreach instance [dict keys [dict get $port_registers $clock]] {
            if {[dict exists $by_instance $instance]} {
                lappend offsets [expr {[dict get $by_instance $instance] - $mean}]
            }
        }
        set leads {}
        set macro_arrivals [expr {[dict exists $arrivals $clock macros] ? [dict get $arrivals $clock macros] : {}}]
        dict for {pin corner_times} $macro_arrivals {
            if {[dict exists $corner_times $corner]} {
                lappend leads [list [expr {$mean - [dict get $corner_times $corner]}] $pin]
            }
        }
        set lead_values [lmap entry $leads { lindex $entry 0 }]
        say [format "%-10s %-5s %9d %8s %8s %8s %8s %9s %9s %6d %9s %9s" $clock $corner [llength $times] \
            [ns $earliest] [ns $mean] [ns $latest] [ns [expr {$latest - $earliest}]] \
            [expr {[llength $leads] ? [ns [tcl::mathfunc::min {*}$lead_values]] : "none"}] \
            [expr {[llength $leads] ? [ns [tcl::mathfunc::max {*}$lead_values]] : "none"}] \
            [llength $offsets] \
            [expr {[llength $offsets] ? [ns [tcl::mathfunc::min {*}$offsets]] : "none"}] \
            [expr {[llength $offsets] ? [ns [tcl::mathfunc::max {*}$offsets]] : "none"}]]

        if {$corner ne $budget_corner} {
            continue
        }
        if {$latest > $insertion_budget} {
            fail "insertion: $clock $corner: latest register at [ns $latest] ns, budget [ns $insertion_budget] ns"
        }
        if {$latest - $earliest > $skew_budget} {
            fail "skew: $clock $corner: registers spread over [ns [expr {$latest - $earliest}]] ns, budget [ns $skew_budget] ns"
        }
        foreach entry $leads {
            lassign $entry lead pin
            if {abs($lead - $sram_lead) > $sram_tolerance} {
                fail "lead: $clock $corner: $pin [ns $lead] ns ahead of the register mean,\
                    budget [ns $sram_lead] +/- [ns $sram_tolerance] ns"
            }
        }
    }
}

# Worst slack in the functional mode
say ""
say [format "%-8s %-5s %8s" check corner slack]
foreach {check side} {setup max hold min} {
    foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        say [format "%-8s %-5s %8s" $check $corner $slack]
    }
}
close $summary

if {$failures} {
    exit 1
}
