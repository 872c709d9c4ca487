# Placement and routing of what a repair on the routed database changed

# The routed database ECO_DB with no constraints, then the project's constraints alone, in the
# sign-off mode given (or the flow's mode for none), and the extracted parasitics of each
# corner, scaled as sign-off scales them, with no estimate. Read over the flow's written copy,
# the two sets of reference-pin delays crashed OpenSTA in run 7's analysis. $stem names the
# empty constraints file.
proc load_routed {stem mode} {
    set empty [open $::env(RESULTS_DIR)/${stem}_empty.sdc w]
    close $empty
    load_design $::env(ECO_DB) ${stem}_empty.sdc
    if {$mode ne ""} {
        set ::SIGNOFF_MODE $mode
    }
    set ::clock_tree_built 1
    read_sdc $::env(TREE_SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
    }
}

# Each signal net's pins, with their cells' masters, locations and orientations
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set ends [lmap port [$net getBTerms] { $port getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}

# Each cell's master
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# New and resized cells are legalized around the rest, which stay where they were routed.
proc place_changed {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
            [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Every net whose pins differ from before loses its wires and gets new guides, so that the
# detailed router routes it again in the next session. Comparing pins, not cells, also catches
# pin swaps and removed buffers, whose own cells look unchanged. Global routing takes these
# nets alone and leaves the guides of the rest. Its incremental mode is not used: while it
# runs, the resizer builds buffer trees from the router's guides (RSZ-0074) and crashes on
# buffer removal.
#
# Nets with a non-default rule (the double-width clock trunks, spines and ribs) are routed
# again whole in every pass, changed or not. Run 12's routed ECO kept their wires and left 16 of
# them in pieces: the detailed router's incremental pass dropped parts of their wide segments
# and reported no violation. Routed afresh from new guides, as in the first detailed route,
# they come out whole; flow/check_routes.py fails the stage if one does not.
#
# A pass that changed no net leaves every wire as it is, the clock nets' too, so that its
# reroute moves no clock arrival (the final drop's late passes may find nothing to repair).
proc guide_changed {before} {
    set after [net_pins]
    set changed 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            incr changed
        }
    }
    if {$changed == 0} {
        utl::info FLW 974 "no net changed: every wire kept"
        return
    }
    set opened 0
    set wide 0
    dict for {name pins} $after {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr wide
        } elseif {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
        incr opened
    }
    utl::info FLW 972 "$opened nets get new guides: $wide with a non-default rule, the rest changed"
    if {$opened > 0} {
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    }
}
