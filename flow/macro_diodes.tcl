# Antenna diodes at the edges of the SRAMs
#
# An SRAM's abstract has no metal of its own, so the router's antenna check and repair count
# only the top's wire on a net that crosses the SRAM's edge. The kit's rule sums, layer by
# layer, the metal that joins a gate below each layer, and counts a driver or a diode only
# from the metal that joins it there. On an SRAM input, the SRAM's own wire takes up to 41% of
# the limit before the top's wire is counted; on a gate that an SRAM output drives, the SRAM's
# driver is joined only through the layer of its pin and above. So every SRAM input gets an
# sg13g2_antennanp beside its pin, and every gate that an SRAM output drives gets one beside
# it, whatever the route: a diode that stands next to the pin is joined to it by the lowest
# metal of the route.
#
# Each such pin has a diode of its own, which carries the pin's name (property macro_diode_pin):
# macro_diodes gives each pin its own diode on its net within macro_diode_reach of its target,
# else the nearest there that the router's repair added and no other pin takes, and adds one
# where there is neither, so a second call adds only what a later repair made new (a pin moved
# to a new net, a gate added). It returns the new cells, placed at their targets and not yet
# legal: the caller legalizes them. flow/pre_global_route.tcl calls it before global routing,
# and the antenna pass after the ECO (flow/antenna_diodes.tcl) calls it again.

# A diode on the same net whose centre lies within this Manhattan distance of a pin's target
# counts as beside the pin (um). An SRAM input's target lies 9.5 um out from its edge, past the
# two rows that the floorplan keeps free along each pin edge for pin access (flow/floorplan.tcl).
set ::macro_diode_reach 25.0

proc macro_diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Centre of an instance's box, in database units
proc macro_diode_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin that a diode was made for, or "" for a diode of the router's repair
proc macro_diode_owner {inst} {
    set property [odb::dbStringProperty_find $inst macro_diode_pin]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

# The diode on the net within reach of (x, y) that serves the pin: the one made for it, else the
# nearest that was made for no pin and serves none yet; "" if there is none
proc macro_diode_free {net x y reach served what} {
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![macro_diode_is_diode $inst] || [dict exists $served [$inst getName]]} {
            continue
        }
        lassign [macro_diode_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > $reach} {
            continue
        }
        set owner [macro_diode_owner $inst]
        if {$owner eq $what} {
            return $inst
        }
        if {$owner eq "" && $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Every pin that needs a diode beside it: {net x y what}, with x and y the diode's target
# centre in database units. An SRAM input's target lies out from the SRAM edge that holds the
# pin, past the two free rows; a driven gate's target is its pin.
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [expr {round(9.5 * $dbu)}]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set what "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    utl::error FLW 949 "SRAM pin $what has no shape"
                }
                set edges [list \
                    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] gap target_x target_y
                lappend targets [list $net $target_x $target_y "input $what"]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock] || [macro_diode_is_diode $load_inst] ||
                        ![$load isInputSignal]} {
                        continue
                    }
                    lassign [$load getAvgXY] found x y
                    if {!$found} {
                        lassign [macro_diode_centre $load_inst] x y
                    }
                    lappend targets [list $net $x $y \
                        "gate [$load_inst getName]/[[$load getMTerm] getName] driven by $what"]
                }
            }
        }
    }
    return $targets
}

# The rows' sites, for placing the diodes: ::macro_diode_row(LEVEL) lists the row segments of
# each row level {x_min x_max orient} and ::macro_diode_taken(LEVEL,SITE) marks a site that a
# macro, a hard blockage, a fixed or firm cell or a diode holds, or, with every_cell, any cell.
# Sites count from the lowest row's origin in steps of the site width.
proc macro_diode_sites {every_cell} {
    set block [ord::get_db_block]
    array unset ::macro_diode_row
    array unset ::macro_diode_taken
    set rows [$block getRows]
    set first [lindex $rows 0]
    set ::macro_diode_pitch [[$first getSite] getWidth]
    set ::macro_diode_height [[$first getSite] getHeight]
    lassign [$first getOrigin] ::macro_diode_x0 ::macro_diode_y0
    foreach row $rows {
        lassign [$row getOrigin] x y
        set ::macro_diode_x0 [expr {min($x, $::macro_diode_x0)}]
        set ::macro_diode_y0 [expr {min($y, $::macro_diode_y0)}]
    }
    foreach row $rows {
        lassign [$row getOrigin] x y
        set box [$row getBBox]
        set level [expr {($y - $::macro_diode_y0) / $::macro_diode_height}]
        lappend ::macro_diode_row($level) [list [macro_diode_site [$box xMin]] \
            [expr {[macro_diode_site [$box xMax]] - 1}] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} ||
            [macro_diode_is_diode $inst] || ($every_cell && [$inst isPlaced])} {
            macro_diode_take [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            macro_diode_take [$blockage getBBox]
        }
    }
}

proc macro_diode_site {x} {
    return [expr {($x - $::macro_diode_x0) / $::macro_diode_pitch}]
}

# Every site that a box covers, in whole or in part
proc macro_diode_take {box} {
    set level_lo [expr {max(0, ([$box yMin] - $::macro_diode_y0) / $::macro_diode_height)}]
    set level_hi [expr {([$box yMax] - $::macro_diode_y0 - 1) / $::macro_diode_height}]
    set site_lo [macro_diode_site [$box xMin]]
    set site_hi [expr {([$box xMax] - $::macro_diode_x0 - 1) / $::macro_diode_pitch}]
    for {set level $level_lo} {$level <= $level_hi} {incr level} {
        if {![info exists ::macro_diode_row($level)]} {
            continue
        }
        for {set site $site_lo} {$site <= $site_hi} {incr site} {
            set ::macro_diode_taken($level,$site) 1
        }
    }
}

# The row orientation at a free run of width sites from site on, or "" if there is none
proc macro_diode_fits {level site width} {
    if {![info exists ::macro_diode_row($level)]} {
        return ""
    }
    foreach segment $::macro_diode_row($level) {
        lassign $segment lo hi orient
        if {$site >= $lo && $site + $width - 1 <= $hi} {
            for {set s $site} {$s < $site + $width} {incr s} {
                if {[info exists ::macro_diode_taken($level,$s)]} {
                    return ""
                }
            }
            return $orient
        }
    }
    return ""
}

# The nearest free place for a cell of width sites whose centre would be (x, y), within reach:
# {x y orient} of its origin, or "" if there is none. The place is taken.
proc macro_diode_slot {x y width reach} {
    set level_t [expr {int(floor(double($y - $::macro_diode_y0) / $::macro_diode_height))}]
    set site_t [expr {int(round(double($x - $::macro_diode_x0) / $::macro_diode_pitch - $width / 2.0))}]
    set best ""
    set best_cost [expr {$reach + 1}]
    set levels [expr {$reach / $::macro_diode_height + 1}]
    set sites [expr {$reach / $::macro_diode_pitch + 1}]
    for {set d 0} {$d <= $levels} {incr d} {
        foreach level [lsort -unique [list [expr {$level_t - $d}] [expr {$level_t + $d}]]] {
            set dy [expr {abs(($level + 0.5) * $::macro_diode_height + $::macro_diode_y0 - $y)}]
            if {$dy >= $best_cost} {
                continue
            }
            for {set ds 0} {$ds <= $sites} {incr ds} {
                if {$dy + $ds * $::macro_diode_pitch >= $best_cost} {
                    break
                }
                foreach site [lsort -unique [list [expr {$site_t - $ds}] [expr {$site_t + $ds}]]] {
                    set orient [macro_diode_fits $level $site $width]
                    if {$orient ne ""} {
                        set best_cost [expr {$dy + $ds * $::macro_diode_pitch}]
                        set best [list $level $site $orient]
                        break
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best level site orient
    for {set s $site} {$s < $site + $width} {incr s} {
        set ::macro_diode_taken($level,$s) 1
    }
    return [list [expr {$::macro_diode_x0 + $site * $::macro_diode_pitch}] \
        [expr {$::macro_diode_y0 + $level * $::macro_diode_height}] $orient]
}

# A diode for every pin that has none of its own within reach; names start with prefix. Each new
# diode takes the nearest free sites within reach of its target: with every_cell 0 among the
# macros, blockages, fixed cells and diodes alone, so that legalizing the placed cells around
# the new diodes (held where they are) makes room for them; with every_cell 1 among all cells.
# A diode with no such place is left at its target for the legalizer.
proc macro_diodes {prefix every_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 950 "no sg13g2_antennanp master"
    }
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    set reach [expr {round($::macro_diode_reach * $dbu)}]
    set targets [macro_diode_targets]
    macro_diode_sites $every_cell
    set width [expr {[$master getWidth] / $::macro_diode_pitch}]
    set added {}
    set served {}
    set index 0
    set unplaced 0
    foreach target $targets {
        lassign $target net x y what
        set diode [macro_diode_free $net $x $y $reach $served $what]
        if {$diode ne ""} {
            dict set served [$diode getName] 1
            continue
        }
        while {[$block findInst "${prefix}_$index"] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master "${prefix}_$index"]
        set slot [macro_diode_slot $x $y $width $reach]
        if {$slot eq ""} {
            $diode setLocation [expr {$x - $half_w}] [expr {$y - $half_h}]
            incr unplaced
        } else {
            lassign $slot slot_x slot_y orient
            $diode setOrient $orient
            $diode setLocation $slot_x $slot_y
        }
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode macro_diode_pin $what
        dict set served [$diode getName] 1
        lappend added [list $diode $x $y $what]
    }
    utl::info FLW 943 "[llength $targets] SRAM inputs and gates driven by SRAM outputs,\
        [llength $added] new diodes beside them, $unplaced without a free place within reach"
    return $added
}

# The new diodes held where they are while the placed cells are legalized around them
proc macro_diodes_legalize {added} {
    foreach entry $added {
        [lindex $entry 0] setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $added {
        [lindex $entry 0] setPlacementStatus PLACED
    }
    check_placement -verbose
}

# After legalization: how far each new diode stands from its target, and each that stands beyond
# reach, which is then not beside its pin; with fatal 1 such a diode fails the stage
proc macro_diodes_report {added fatal} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::macro_diode_reach * $dbu)}]
    set worst 0
    set worst_what ""
    set far 0
    foreach entry $added {
        lassign $entry diode x y what
        lassign [macro_diode_centre $diode] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_what $what
        }
        if {$distance > $reach} {
            incr far
            utl::warn FLW 984 [format "diode %s stands %.2f um from its target (%s)" \
                [$diode getName] [expr {$distance / double($dbu)}] $what]
        }
    }
    utl::info FLW 944 [format "%d new diodes legalized; farthest %.2f um from its target (%s)" \
        [llength $added] [expr {$worst / double($dbu)}] $worst_what]
    if {$far > 0 && $fatal} {
        utl::error FLW 970 "$far diodes stand farther than $::macro_diode_reach um from their pins"
    } elseif {$far > 0} {
        utl::warn FLW 970 "$far diodes stand farther than $::macro_diode_reach um from their pins"
    }
}
