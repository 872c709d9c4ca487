# Lane buffer rows, grade log and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set min_channel 20.0

# Lane buffers by lane number
set buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lane_pattern {lane\\?\[([0-9]+)\\?\]}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master} {
        continue
    }
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        utl::error FLW 901 "lane buffer [$inst getName] has no lane number in its name"
    }
    lappend buffers [list $lane $inst]
}
set buffers [lsort -integer -index 0 $buffers]
set lanes [llength $buffers]
if {$lanes < 6 || $lanes > 8} {
    utl::error FLW 902 "found $lanes lane buffers, expected 6 to 8"
}
set buffer_width [expr {[[[lindex $buffers 0 1] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[lindex $buffers 0 1] getMaster] getHeight] / double($dbu)}]

# Row fit test
# Even lanes take the north row and odd lanes the south row, so lane pair p stands in column p.
# The north row is the longer one, and every channel, including both row ends, must be at least 20 um.
set columns [expr {($lanes + 1) / 2}]
set core_width [expr {$core_ux - $core_lx}]
set channel [expr {($core_width - $columns * $buffer_width) / ($columns + 1)}]
if {$channel < $min_channel} {
    utl::error FLW 903 [format "a row of %d lane buffers leaves the core: the core is %.2f um wide, the row needs %.2f um" \
        $columns $core_width [expr {$columns * $buffer_width + ($columns + 1) * $min_channel}]]
}

# Buffer rows
# North row R0 has its pins on the south edge, south row MX on the north edge, so both face the band.
set north_y [expr {$core_ly + floor(($core_uy - $buffer_height - $core_ly) / $row_height) * $row_height}]
set south_y $core_ly
foreach entry $buffers {
    lassign $entry lane inst
    set column [expr {$lane / 2}]
    set x [expr {$core_lx + round(($channel + $column * ($buffer_width + $channel)) / $site_width) * $site_width}]
    if {$lane % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Grade log
# It lies along the band at the west end, pins facing south, with room for the west pins' buffers.
set log_master RM_IHPSG13_1P_256x64_c2_bm_bist
set log_west_gap 50.4
set band_ly [expr {$south_y + $buffer_height}]
set band_uy $north_y
set logs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $log_master} {
        lappend logs $inst
    }
}
if {[llength $logs] != 1} {
    utl::error FLW 904 "found [llength $logs] grade logs, expected one"
}
set log [lindex $logs 0]
set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
set log_x [expr {$core_lx + $log_west_gap}]
set log_y [expr {$core_ly + round((($band_ly + $band_uy - $log_height) / 2 - $core_ly) / $row_height) * $row_height}]
place_macro -macro_name [$log getName] -location [list $log_x $log_y] -orientation R0 -exact
$log setPlacementStatus FIRM

# Keep-outs
# Cells are kept out of narrow channels between buffers and at the row ends, where they
# would only block the wires that run through. A wider channel keeps a strip along each
# buffer side and takes cells in its middle. A two-row strip along every pin edge, and all
# round the log, leaves room for pin access.
set narrow_channel 60.0
set side_keepout 10.0
set pin_keepout [expr {2 * $row_height}]
proc keep_out {block dbu x1 y1 x2 y2} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach row {north south} {
    set edges [list $core_lx]
    foreach entry $buffers {
        lassign $entry lane inst
        if {($row eq "north") != ($lane % 2 == 0)} {
            continue
        }
        set box [$inst getBBox]
        lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        if {$row eq "north"} {
            set pin_y [expr {[$box yMin] / double($dbu)}]
            keep_out $block $dbu [expr {[$box xMin] / double($dbu)}] [expr {$pin_y - $pin_keepout}] \
                [expr {[$box xMax] / double($dbu)}] $pin_y
        } else {
            set pin_y [expr {[$box yMax] / double($dbu)}]
            keep_out $block $dbu [expr {[$box xMin] / double($dbu)}] $pin_y \
                [expr {[$box xMax] / double($dbu)}] [expr {$pin_y + $pin_keepout}]
        }
    }
    lappend edges $core_ux
    if {$row eq "north"} {
        set y1 $north_y
        set y2 $core_uy
    } else {
        set y1 $core_ly
        set y2 [expr {$south_y + $buffer_height}]
    }
    foreach {x1 x2} $edges {
        if {$x2 - $x1 < $narrow_channel} {
            keep_out $block $dbu $x1 $y1 $x2 $y2
        } else {
            if {$x1 > $core_lx} {
                keep_out $block $dbu $x1 $y1 [expr {$x1 + $side_keepout}] $y2
            }
            if {$x2 < $core_ux} {
                keep_out $block $dbu [expr {$x2 - $side_keepout}] $y1 $x2 $y2
            }
        }
    }
}
set box [$log getBBox]
keep_out $block $dbu [expr {[$box xMin] / double($dbu) - $pin_keepout}] [expr {[$box yMin] / double($dbu) - $pin_keepout}] \
    [expr {[$box xMax] / double($dbu) + $pin_keepout}] [expr {[$box yMax] / double($dbu) + $pin_keepout}]

utl::info FLW 905 [format "%d lane buffers in %d columns, channels %.2f um, log at (%.2f, %.2f)" \
    $lanes $columns $channel $log_x $log_y]
