# Placement and routing of what a repair on the routed database changed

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
proc guide_changed {before} {
    set opened 0
    set wide 0
    dict for {name pins} [net_pins] {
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
