# Floorplan and scan targets, checked on the placed database and the flow settings

# Revision
# The revision sets the utilization limit and whether the macros must match a base database.
set revision [expr {[info exists ::env(FLOORPLAN_REVISION)] ? $::env(FLOORPLAN_REVISION) : "unset"}]
set utilization_limits {base {50.0 1.0} dropout {54.5 1.0}}
if {![dict exists $utilization_limits $revision]} {
    puts "FAIL revision: FLOORPLAN_REVISION is $revision, expected base or dropout"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {ok rule detail} {
    upvar passed passed failed failed
    if {$ok} {
        puts "PASS $rule: $detail"
        incr passed
    } else {
        puts "FAIL $rule: $detail"
        incr failed
    }
}

proc microns {value} {
    upvar dbu dbu
    return [expr {double($value) / $dbu}]
}

# Flow settings, later files overriding earlier ones
set settings {}
foreach file $::env(FLOW_SETTINGS) {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_height 3.78

# Utilization
# Placed standard cells without tap, fill, decap and antenna cells, over the core less the
# macro footprints. The base's die is sized for 50%, and the point of margin covers the snapping
# of the die to rows and sites and the spread between placement runs. The drop keeps that die,
# so its target is the base's measured 50.45% grown by the drop's 8% of added logic.
# The spare islands are counted apart: the limit holds the design's own cells.
lassign [dict get $utilization_limits $revision] utilization_target utilization_margin
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set utilization_spares [expr {100.0 * ($cell_area + $spare_area) / $free_area}]
verdict [expr {$unplaced == 0 && $utilization <= $utilization_target + $utilization_margin}] utilization \
    [format "%.2f%% without spares (%.0f um2 of cells in %.0f um2), %s limit %.1f%% on that figure, %d cells unplaced; spares %.0f um2, %.2f%% with them" \
        $utilization $cell_area $free_area $revision [expr {$utilization_target + $utilization_margin}] $unplaced \
        $spare_area $utilization_spares]

# Die aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= 3.99 && $aspect <= 4.01}] die_aspect [format "%.4f (%.2f x %.2f um)" \
    $aspect [microns [$die dx]] [microns [$die dy]]]

# Macro rows and orientation
# Even lanes stand in the north row in R0 and odd lanes in the south row in MX, pins facing the band.
set buffers {}
set logs {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            if {[regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
                lappend buffers [list $lane $inst]
            } else {
                lappend buffers [list -1 $inst]
            }
        }
        RM_IHPSG13_1P_256x64_c2_bm_bist {
            lappend logs $inst
        }
    }
}
set faults {}
set rows {north {} south {}}
set band_ly $core_ly
set band_uy $core_uy
foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry lane inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$lane < 0} {
        lappend faults "[$inst getName] has no lane number"
    } elseif {$lane % 2 == 0} {
        if {$orient ne "R0" || [microns [$box yMax]] < $core_uy - $row_height} {
            lappend faults "lane $lane is $orient at y [microns [$box yMin]], not R0 at the north edge"
        }
        dict lappend rows north [list [microns [$box xMin]] [microns [$box xMax]]]
        set band_uy [expr {min($band_uy, [microns [$box yMin]])}]
    } else {
        if {$orient ne "MX" || [microns [$box yMin]] > $core_ly + $row_height} {
            lappend faults "lane $lane is $orient at y [microns [$box yMin]], not MX at the south edge"
        }
        dict lappend rows south [list [microns [$box xMin]] [microns [$box xMax]]]
        set band_ly [expr {max($band_ly, [microns [$box yMax]])}]
    }
}
if {[llength $buffers] < 6 || [llength $buffers] > 8} {
    lappend faults "[llength $buffers] lane buffers, expected 6 to 8"
}
set macro_rows $rows
if {[llength $logs] != 1} {
    lappend faults "[llength $logs] grade logs, expected one"
} else {
    set log [lindex $logs 0]
    set box [$log getBBox]
    set west_buffers [lsort -real [lmap span [dict get $rows north] {lindex $span 0}]]
    if {[$log getOrient] ne "R0" || [microns [$box yMax]] < $core_uy - $row_height ||
        [microns [$box xMin]] > $core_lx + $row_height ||
        ([llength $west_buffers] && [microns [$box xMax]] > [lindex $west_buffers 0])} {
        lappend faults [format "grade log is %s at (%.2f, %.2f), not R0 at the west end of the north row" \
            [$log getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
    dict lappend macro_rows north [list [microns [$box xMin]] [microns [$box xMax]]]
}
verdict [expr {[llength $faults] == 0}] orientation \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $buffers] lane buffers and the log face the band, log at the north row's west end"}]

# Macros against the base
# The drop must keep every macro of the base at its place and orientation, so the check reads
# the base's database beside this one and compares them instance by instance.
proc macro_places {block} {
    set dbu [$block getDbUnitsPerMicron]
    set places {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lassign [$inst getLocation] x y
            dict set places [$inst getName] [format "%s at (%.3f, %.3f) %s %s" [$master getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $places
}
set base_db_file [expr {[info exists ::env(FLOORPLAN_BASE_DB)] ? $::env(FLOORPLAN_BASE_DB) : ""}]
if {$base_db_file eq "" && $revision eq "base"} {
    puts "NOTE macros: not compared, the base revision is checked without a base database"
} elseif {$base_db_file eq ""} {
    verdict 0 macros "no base database (FLOORPLAN_BASE_DB) to compare the $revision revision with"
} elseif {![file isfile $base_db_file]} {
    verdict 0 macros "base database $base_db_file does not exist"
} else {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_db_file
    set base_places [macro_places [[$base_db getChip] getBlock]]
    odb::dbDatabase_destroy $base_db
    set places [macro_places $block]
    set faults {}
    dict for {name place} $base_places {
        if {![dict exists $places $name]} {
            lappend faults "$name is missing"
        } elseif {[dict get $places $name] ne $place} {
            lappend faults "$name is [dict get $places $name], base $place"
        }
    }
    dict for {name place} $places {
        if {![dict exists $base_places $name]} {
            lappend faults "$name ($place) is not in the base"
        }
    }
    verdict [expr {[llength $faults] == 0}] macros \
        [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[dict size $places] macros as in $base_db_file"}]
}

# Channels between macros and at the row ends
# A macro may stand flush with the core's edge. Every other gap must be at least 20 um.
# The pin rules below count channels between lane buffers only, as the pin script does.
set faults {}
set channels {}
set macro_channels {}
set narrowest 1e9
foreach row {north south} {
    foreach {kind spans} [list buffers [dict get $rows $row] macros [dict get $macro_rows $row]] {
        set edges [list $core_lx]
        foreach span [lsort -real -index 0 $spans] {
            lappend edges {*}$span
        }
        lappend edges $core_ux
        set index 0
        foreach {x1 x2} $edges {
            if {$kind eq "buffers"} {
                dict set channels $row $index [list $x1 $x2]
                incr index
                continue
            }
            set width [expr {$x2 - $x1}]
            if {$width < 0.01 && ($x1 <= $core_lx + 0.01 || $x2 >= $core_ux - 0.01)} {
                continue
            }
            set narrowest [expr {min($narrowest, $width)}]
            if {$width < 20.0} {
                lappend faults [format "%s channel %d is %.2f um" $row $index $width]
            }
            dict set macro_channels $row $index [list $x1 $x2]
            incr index
        }
    }
}
verdict [expr {[llength $faults] == 0}] channels \
    [expr {[llength $faults] ? [join $faults "; "] : [format "narrowest %.2f um, at least 20 um" $narrowest]}]

# Keep-outs
# Every narrow channel, a strip along each buffer side in a wider channel, and a two-row
# strip along every buffer pin edge must lie under a hard placement blockage, and no
# standard cell may stand there.
set narrow_channel 60.0
set side_keepout 10.0
set keep_outs {}
foreach row {north south} {
    if {$row eq "north"} {
        set y1 $band_uy
        set y2 $core_uy
    } else {
        set y1 $core_ly
        set y2 $band_ly
    }
    dict for {index span} [dict get $macro_channels $row] {
        lassign $span x1 x2
        if {$x2 - $x1 < $narrow_channel} {
            lappend keep_outs [list "$row channel $index" $x1 $y1 $x2 $y2]
            continue
        }
        if {$x1 > $core_lx} {
            lappend keep_outs [list "$row channel $index west side" $x1 $y1 [expr {$x1 + $side_keepout}] $y2]
        }
        if {$x2 < $core_ux} {
            lappend keep_outs [list "$row channel $index east side" [expr {$x2 - $side_keepout}] $y1 $x2 $y2]
        }
    }
    foreach span [dict get $macro_rows $row] {
        if {$row eq "north"} {
            set pin_y $band_uy
            if {[info exists log] && abs([lindex $span 0] - [microns [[$log getBBox] xMin]]) < 0.01} {
                set pin_y [microns [[$log getBBox] yMin]]
            }
            lappend keep_outs [list "pin edge at x [lindex $span 0]" [lindex $span 0] [expr {$pin_y - 2 * $row_height}] [lindex $span 1] $pin_y]
        } else {
            lappend keep_outs [list "pin edge at x [lindex $span 0]" [lindex $span 0] $band_ly [lindex $span 1] [expr {$band_ly + 2 * $row_height}]]
        }
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set faults {}
set tolerance 0.01
foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx1 by1 bx2 by2
        if {$bx1 <= $x1 + $tolerance && $by1 <= $y1 + $tolerance && $bx2 >= $x2 - $tolerance && $by2 >= $y2 - $tolerance} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend faults "$name has no blockage"
    }
}
# Cells are judged once they are legalized, because global placement only spreads them
# by density and leaves some over the blockage edges.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set intruders 0
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $site_height} {
        set legal 0
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach keep_out $keep_outs {
        lassign $keep_out name x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr intruders
            break
        }
    }
}
if {!$legal} {
    puts "NOTE keep_outs: placement not legalized yet, $intruders cell centres over keep-outs not judged"
} elseif {$intruders} {
    lappend faults "$intruders cells inside keep-outs"
}
verdict [expr {[llength $faults] == 0}] keep_outs \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[llength $keep_outs] keep-outs blocked[expr {$legal ? { and empty} : {}}]"}]

# Cell density per slice of the strip
# Standard-cell area over the free row area of each slice, free meaning outside macros and
# hard blockages. The placer spreads cells to PLACE_DENSITY, so a slice well above it has more
# logic than its area can take.
set slices 12
set density_limit 65.0
set macro_boxes {}
foreach inst [concat [lmap entry $buffers {lindex $entry 1}] $logs] {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set slice_width [expr {($core_ux - $core_lx) / $slices}]
set slice_free [lrepeat $slices 0.0]
set slice_cells [lrepeat $slices 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx1 [microns [$box xMin]]
    set rx2 [microns [$box xMax]]
    set ry1 [microns [$box yMin]]
    set ry2 [microns [$box yMax]]
    set blocked {}
    foreach other [concat $macro_boxes $blockages] {
        lassign $other bx1 by1 bx2 by2
        if {$by1 < $ry2 - 0.01 && $by2 > $ry1 + 0.01 && $bx1 < $rx2 && $bx2 > $rx1} {
            lappend blocked [list [expr {max($bx1, $rx1)}] [expr {min($bx2, $rx2)}]]
        }
    }
    set free {}
    set x $rx1
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span bx1 bx2
        if {$bx1 > $x} {
            lappend free [list $x $bx1]
        }
        set x [expr {max($x, $bx2)}]
    }
    if {$x < $rx2} {
        lappend free [list $x $rx2]
    }
    foreach span $free {
        lassign $span fx1 fx2
        for {set slice 0} {$slice < $slices} {incr slice} {
            set sx1 [expr {$core_lx + $slice * $slice_width}]
            set length [expr {min($fx2, $sx1 + $slice_width) - max($fx1, $sx1)}]
            if {$length > 0} {
                lset slice_free $slice [expr {[lindex $slice_free $slice] + $length * ($ry2 - $ry1)}]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set slice [expr {int(([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_lx) / $slice_width)}]
    set slice [expr {min(max($slice, 0), $slices - 1)}]
    lset slice_cells $slice [expr {[lindex $slice_cells $slice] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set densest 0.0
set faults {}
for {set slice 0} {$slice < $slices} {incr slice} {
    set sx1 [expr {$core_lx + $slice * $slice_width}]
    set free [lindex $slice_free $slice]
    set density [expr {$free > 0 ? 100.0 * [lindex $slice_cells $slice] / $free : 0.0}]
    puts [format "NOTE density: slice %2d, x %7.1f to %7.1f um, %8.0f um2 of cells in %8.0f um2, %5.1f%%" \
        $slice $sx1 [expr {$sx1 + $slice_width}] [lindex $slice_cells $slice] $free $density]
    set densest [expr {max($densest, $density)}]
    if {$density > $density_limit} {
        lappend faults [format "slice %d at x %.0f um holds %.1f%%" $slice $sx1 $density]
    }
}
verdict [expr {[llength $faults] == 0}] density \
    [expr {[llength $faults] ? [join $faults "; "] : [format "densest of %d slices %.1f%%, limit %.0f%%" $slices $densest $density_limit]}]

# Lane logic against its buffer
# A report only: the ports between a lane's logic and its buffer have the 10 ns write side
# and the 2-cycle read, so the offset costs wire, not a cycle.
set lane_x {}
set lane_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
        continue
    }
    set box [$inst getBBox]
    dict incr lane_cells $lane
    dict set lane_x $lane [expr {([dict exists $lane_x $lane] ? [dict get $lane_x $lane] : 0.0) + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry lane inst
    if {$lane < 0 || ![dict exists $lane_cells $lane]} {
        continue
    }
    set box [$inst getBBox]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centroid [expr {[dict get $lane_x $lane] / [dict get $lane_cells $lane]}]
    puts [format "NOTE lane %d: %d cells, centroid x %.0f um, buffer centre x %.0f um, offset %+.0f um" \
        $lane [dict get $lane_cells $lane] $centroid $centre [expr {$centroid - $centre}]]
}

# Pin sides
# Written bits in the north row's central channel, samples on the south edge in the channel
# east of their lane pair, everything else on the west edge, nothing on the east edge.
set lanes [llength $buffers]
set north_count [dict size [dict get $channels north]]
set central [expr {($north_count - 1) / 2}]
set south_count [dict size [dict get $channels south]]
set faults {}
set counts {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    set boxes [expr {[llength $pins] ? [[lindex $pins 0] getBoxes] : {}}]
    if {[llength $boxes] == 0} {
        lappend faults "$name is not placed"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        lappend faults "$name is not on the die edge"
        continue
    }
    dict incr counts $side
    set span {}
    if {[string match wb_* $name]} {
        set expected north
        set span [dict get $channels north $central]
    } elseif {$name eq "smp_valid"} {
        set expected south
        set span [dict get $channels south [expr {min($central, $south_count - 1)}]]
    } elseif {[regexp {^smp_data\[([0-9]+)\]$} $name -> bit]} {
        set expected south
        set pair [expr {$bit / 12}]
        set span [dict get $channels south [expr {min($pair + 1, $south_count - 1)}]]
    } else {
        set expected west
    }
    if {$side ne $expected} {
        lappend faults "$name on the $side edge, expected $expected"
    } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
        lappend faults [format "%s at x %.2f is outside its channel %.2f to %.2f" $name $x {*}$span]
    } elseif {$side eq "west" && ($y < $band_ly || $y > $band_uy)} {
        lappend faults [format "%s at y %.2f is outside the band" $name $y]
    }
    set expected_layer [expr {$side in {north south} ? "Metal2" : "Metal3"}]
    if {$layer ne $expected_layer} {
        lappend faults "$name is on $layer, expected $expected_layer"
    }
}
if {[dict get $counts east]} {
    lappend faults "[dict get $counts east] pins on the east edge"
}
verdict [expr {[llength $faults] == 0}] pins \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east 0"}]

# Routing layers
# Signals stay on Metal1 to Metal5, the grid's top is TopMetal1, and TopMetal2 carries nothing.
set faults {}
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set min_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
if {$max_layer ne "Metal5"} {
    lappend faults "MAX_ROUTING_LAYER is $max_layer"
}
if {$min_layer ni {Metal1 Metal2}} {
    lappend faults "MIN_ROUTING_LAYER is $min_layer"
}
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend faults "supply pin [$bterm getName] on $layer"
                }
            } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend faults "signal pin [$bterm getName] on $layer"
            }
        }
    }
}
if {$top_shapes} {
    lappend faults "$top_shapes shapes on TopMetal2"
}
verdict [expr {[llength $faults] == 0}] layers \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "signals $min_layer to $max_layer, supply pins on TopMetal1, TopMetal2 empty"}]

# Spare islands
# Every island holds the same cells, fixed and, but for the flops that the clock tree takes,
# dont_touch. An unused spare has each input on a
# tie cell's net (resets on a tiehi, clocks on a clock net, the rest on a tielo), no tie net
# carries more than eight pins, and every register lies within 150 um of an island's centre.
set spare_reach 150.0
set island_cells {}
set island_boxes {}
set faults {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> island]} {
        continue
    }
    dict incr island_cells $island
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] lx ly ux uy
        set corners [list [expr {min($lx, [lindex $corners 0])}] [expr {min($ly, [lindex $corners 1])}] \
            [expr {max($ux, [lindex $corners 2])}] [expr {max($uy, [lindex $corners 3])}]]
    }
    dict set island_boxes $island $corners
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch] && [$inst findITerm CLK] eq "NULL"} {
        lappend faults "[$inst getName] is not dont_touch"
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {L_LO L_HI}} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getName]
                }
            }
        }
        if {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
                lappend faults "[$inst getName]/CLK is on no clock net"
            }
        } elseif {$driver ne $tie} {
            lappend faults "[$inst getName]/$pin is on [expr {$driver eq "" ? "no driver" : $driver}], not a $tie"
        } elseif {[llength [$net getITerms]] > 9} {
            lappend faults "tie net [$net getName] carries [expr {[llength [$net getITerms]] - 1}] pins"
        }
    }
}
set island_sizes [lsort -unique [dict values $island_cells]]
if {[dict size $island_cells] == 0} {
    lappend faults "no spare island"
} elseif {[llength $island_sizes] != 1} {
    lappend faults "islands hold [join $island_sizes {, }] cells, not one count"
}
set centres [lmap {island corners} $island_boxes {
    lassign $corners lx ly ux uy
    list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}]
set farthest 0.0
set farthest_register ""
set registers 0
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_register [$inst getName]
        }
    }
}
if {$farthest > $spare_reach} {
    lappend faults [format "%s lies %.1f um from the nearest island, more than %.0f um" $farthest_register $farthest $spare_reach]
}
verdict [expr {[llength $faults] == 0}] spares \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : [format "%d islands of %s cells, %.0f um2; %d registers within %.1f um of an island (%s farthest)" \
        [dict size $island_cells] $island_sizes $spare_area $registers $farthest $farthest_register]}]

# Scan chains
# Each chain runs from scan_in through the flops' SCD pins to its scan_out gate, holds at
# most 400 flops, and stays in one clock domain.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[$inst findITerm SCD] eq "NULL" && [llength $inputs] == 1} {
                return [driver_of [lindex $inputs 0]]
            }
            return [list inst $inst]
        }
    }
    return {}
}
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver_of $pin]
        if {[lindex $source 0] eq "port"} {
            return [lindex $source 1]
        }
        if {[lindex $source 0] ne "inst"} {
            return unknown
        }
        set pin [[lindex $source 1] findITerm CLK]
        if {$pin eq "NULL"} {
            return unknown
        }
    }
    return unknown
}
set scan_flops {}
set next {}
set heads {}
set stitched 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} {
        continue
    }
    set source [driver_of $scan_input]
    if {[string match spare_* [$inst getName]] && [lindex $source 0] eq "inst" &&
        [[[lindex $source 1] getMaster] getName] eq "sg13g2_tielo"} {
        continue
    }
    lappend scan_flops $inst
    switch [lindex $source 0] {
        port {
            dict set heads [lindex $source 1] $inst
            incr stitched
        }
        inst {
            dict set next [lindex $source 1] $inst
            incr stitched
        }
    }
}
if {$stitched == 0} {
    puts "NOTE chains: not stitched yet, [llength $scan_flops] scan flops with open scan inputs"
} else {
    set faults {}
    set longest 0
    set chained 0
    dict for {port head} $heads {
        set length 0
        set domains {}
        set inst $head
        while {$inst ne "" && $length <= [llength $scan_flops]} {
            incr length
            set domain [clock_root $inst]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
        }
        incr chained $length
        set longest [expr {max($longest, $length)}]
        if {$length > 400} {
            lappend faults "$port chain holds $length flops"
        }
        if {[llength $domains] != 1} {
            lappend faults "$port chain mixes [join $domains {, }]"
        }
    }
    if {$chained != [llength $scan_flops]} {
        lappend faults "[expr {[llength $scan_flops] - $chained}] scan flops on no chain"
    }
    verdict [expr {[llength $faults] == 0}] chains \
        [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[dict size $heads] chains, longest $longest flops, one domain each"}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
