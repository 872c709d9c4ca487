# Spare-cell islands on the floorplan, before global placement
#
# Every island is fixed and dont_touch, so the placer works around it and no repair resizes,
# buffers or removes a spare. Sign-off holds every net to eight loads, so each tie cell takes at
# most eight spare inputs. The two spare flops are clocked from the ports, one in each domain,
# so that the clock trees take them as sinks: a flop with its clock tied off is an unclocked
# register, which the constraints check fails.

read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Island contents
# Each tie group is one tie cell and the spares whose inputs it holds. The flops' resets go to
# the tiehi, every other input to a tielo.
set gate_groups {
    {inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_4 buf_0 sg13g2_buf_4 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1}
    {nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 a21oi_0 sg13g2_a21oi_1}
    {o21ai_0 sg13g2_o21ai_1 mux2_0 sg13g2_mux2_1}
    {xor2_0 sg13g2_xor2_1 xnor2_0 sg13g2_xnor2_1 delay_0 sg13g2_dlygate4sd3_1 diode_0 sg13g2_antennanp}
    {flop_sample sg13g2_sdfrbpq_1 flop_fabric sg13g2_sdfrbpq_1}
}
set reset_pins {RESET_B}
set clock_nets [dict create \
    flop_sample [[$block findBTerm clk_sample] getNet] \
    flop_fabric [[$block findBTerm clk_fabric] getNet]]

set cells {}
set index 0
foreach group $gate_groups {
    dict set cells tielo_$index sg13g2_tielo
    incr index
    foreach {name master} $group {
        dict set cells $name $master
    }
}
dict set cells tiehi_0 sg13g2_tiehi

# Rows of the island
# The cells are dealt, widest first, to the shortest of three rows.
set island_rows 3
set row_cells [lrepeat $island_rows {}]
set row_widths [lrepeat $island_rows 0]
set by_width {}
dict for {name master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "spare cell master $master_name is not in the library"
    }
    lappend by_width [list $name $master [$master getWidth]]
}
foreach entry [lsort -integer -decreasing -index 2 $by_width] {
    set shortest 0
    for {set row 1} {$row < $island_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $entry]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $entry 2]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# Grid
# Columns every 175.2 um along the core and three rows in the band between the macro rows. The
# middle row sits 21 um above the band's centre line, clear of the clock trunks and the spine,
# which run between 424 and 441 um. The
# macro rows get one island per channel, and evenly spaced islands where the free stretch is wide.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set column_pitch [expr {int(175.2 * $dbu)}]
set column_offset [expr {int(87.6 * $dbu)}]
set columns [expr {($core_ux - $core_lx) / $column_pitch}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set core_mid [expr {($core_ly + $core_uy) / 2}]
set band_ly $core_ly
set band_uy $core_uy
foreach box $macros {
    if {[$box yMax] < $core_mid} {
        set band_ly [expr {max($band_ly, [$box yMax])}]
    } else {
        set band_uy [expr {min($band_uy, [$box yMin])}]
    }
}

set targets {}
set band_height [expr {$band_uy - $band_ly}]
set trunk_offset [expr {int(21 * $dbu)}]
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$band_ly + (2 * $row + 1) * $band_height / 6}]
    if {$row == 1} {
        set y [expr {$y + $trunk_offset}]
    }
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list b$row $column [expr {$core_lx + $column_offset + $column * $column_pitch}] $y]
    }
}

# Free stretches of a macro row, with the keep-outs along the macro sides taken off
proc free_stretches {row_ly row_uy} {
    set taken {}
    foreach box $::macros {
        if {[$box yMin] < $row_uy && [$box yMax] > $row_ly} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box yMin] <= $row_ly && [$box yMax] >= $row_uy} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set stretches {}
    set x $::core_lx
    foreach span [lsort -integer -index 0 $taken] {
        if {[lindex $span 0] > $x} {
            lappend stretches [list $x [lindex $span 0]]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $::core_ux} {
        lappend stretches [list $x $::core_ux]
    }
    return $stretches
}

set minimum_stretch [expr {60 * $dbu}]
foreach {name row_ly row_uy} [list s $core_ly $band_ly n $band_uy $core_uy] {
    set y [expr {($row_ly + $row_uy) / 2}]
    foreach stretch [free_stretches $row_ly $row_uy] {
        lassign $stretch x0 x1
        if {$x1 - $x0 < $minimum_stretch} {
            continue
        }
        if {$x1 - $x0 > 2 * $column_pitch} {
            set count [expr {int(round(double($x1 - $x0) / $column_pitch))}]
            for {set index 0} {$index < $count} {incr index} {
                set x [expr {$x0 + (2 * $index + 1) * ($x1 - $x0) / (2 * $count)}]
                set column [expr {int(round(double($x - $core_lx - $column_offset) / $column_pitch))}]
                lappend targets [list $name $column $x $y]
            }
        } else {
            set x [expr {($x0 + $x1) / 2}]
            set column [expr {int(round(double($x - $core_lx - $column_offset) / $column_pitch))}]
            lappend targets [list $name $column $x $y]
        }
    }
}

# Legal spots
# An island needs its three rows to run under its whole width, clear of macros, hard
# keep-outs and islands already placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach box $macros {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_orient {x0 x1 y} {
    if {![dict exists $::rows_at $y]} {
        return ""
    }
    foreach span [dict get $::rows_at $y] {
        lassign $span lx ux orient
        if {$x0 >= $lx && $x1 <= $ux} {
            return $orient
        }
    }
    return ""
}

proc spot_is_free {x y} {
    set x1 [expr {$x + $::island_width}]
    set y1 [expr {$y + $::island_rows * $::row_height}]
    for {set row 0} {$row < $::island_rows} {incr row} {
        if {[row_orient $x $x1 [expr {$y + $row * $::row_height}]] eq ""} {
            return 0
        }
    }
    foreach box $::obstacles {
        lassign $box lx ly ux uy
        if {$x < $ux && $x1 > $lx && $y < $uy && $y1 > $ly} {
            return 0
        }
    }
    return 1
}

set row_ly [tcl::mathfunc::min {*}[dict keys $rows_at]]

proc nearest_spot {cx cy} {
    set row_ly $::row_ly
    set x0 [expr {$cx - $::island_width / 2}]
    set x0 [expr {$x0 - ($x0 % $::site_width)}]
    set y0 [expr {$cy - $::island_rows * $::row_height / 2}]
    set y0 [expr {$row_ly + (($y0 - $row_ly) / $::row_height) * $::row_height}]
    for {set reach 0} {$reach < 400} {incr reach} {
        set best ""
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            foreach dx [list [expr {$reach - abs($dy)}] [expr {abs($dy) - $reach}]] {
                set x [expr {$x0 + $dx * $::site_width}]
                set y [expr {$y0 + $dy * $::row_height}]
                if {[spot_is_free $x $y]} {
                    return [list $x $y]
                }
            }
        }
    }
    return ""
}

# Islands
set spare_insts {}
set spare_nets {}
set islands 0
set spare_cells 0
set spare_area 0.0
foreach target $targets {
    lassign $target row_name column cx cy
    set prefix [format "spare_%s_%02d" $row_name $column]
    set spot [nearest_spot $cx $cy]
    if {$spot eq ""} {
        utl::error FLW 961 "no room for island $prefix near ([microns $cx], [microns $cy]) um"
    }
    lassign $spot x y
    lappend obstacles [list $x $y [expr {$x + $island_width}] [expr {$y + $island_rows * $row_height}]]

    set placed {}
    for {set row 0} {$row < $island_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        set orient [row_orient $x [expr {$x + $island_width}] $row_y]
        set cell_x $x
        foreach entry [lindex $row_cells $row] {
            lassign $entry name master width
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            dict set placed $name $inst
            set cell_x [expr {$cell_x + $width}]
            incr spare_cells
            set spare_area [expr {$spare_area + [microns $width] * [microns $row_height]}]
        }
    }

    # Ties
    # The nets are named apart from their tie cells, since a Verilog netlist cannot hold a cell
    # and a net of one name (run 29: sign-off found no parasitics on 432 such nets).
    set high [odb::dbNet_create $block ${prefix}_high]
    [[dict get $placed tiehi_0] findITerm L_HI] connect $high
    set tie_nets [list $high]
    set index 0
    foreach group $gate_groups {
        set low [odb::dbNet_create $block ${prefix}_low_$index]
        lappend tie_nets $low
        [[dict get $placed tielo_$index] findITerm L_LO] connect $low
        foreach {name master} $group {
            foreach iterm [[dict get $placed $name] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect [dict get $clock_nets $name]
                } else {
                    $iterm connect [expr {$pin in $reset_pins ? $high : $low}]
                }
            }
        }
        incr index
    }
    lappend spare_nets {*}$tie_nets
    lappend spare_insts {*}[dict values $placed]
    incr islands
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object [concat $spare_insts $spare_nets] {
    $object setDoNotTouch 1
}
utl::info FLW 962 [format "%d spare islands of %d cells, %.1f um wide: %d cells, %.0f um2" \
    $islands [dict size $cells] [microns $island_width] $spare_cells $spare_area]

write_db $::env(SPARE_DB_OUT)
