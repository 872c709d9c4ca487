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

# Grade log
# It stands at the west end of the north row, pins facing south into the band, so that the
# band runs unbroken from the west pins to the east end.
set log_master RM_IHPSG13_1P_256x64_c2_bm_bist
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
set log_width [expr {[[$log getMaster] getWidth] / double($dbu)}]
set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
set log_x $core_lx
set log_y [expr {$core_ly + floor(($core_uy - $log_height - $core_ly) / $row_height) * $row_height}]
place_macro -macro_name [$log getName] -location [list $log_x $log_y] -orientation R0 -exact
$log setPlacementStatus FIRM

# Row fit test
# Even lanes take the north row east of the log and odd lanes the south row, so lane pair p
# stands in column p. The columns are spaced evenly between the log and the east end, and
# every channel there must be at least 20 um.
set columns [expr {($lanes + 1) / 2}]
set columns_lx [expr {$log_x + $log_width}]
set span [expr {$core_ux - $columns_lx}]
set channel [expr {($span - $columns * $buffer_width) / ($columns + 1)}]
if {$channel < $min_channel} {
    utl::error FLW 903 [format "%d lane buffers east of the log leave the core: %.2f um left, the row needs %.2f um" \
        $columns $span [expr {$columns * $buffer_width + ($columns + 1) * $min_channel}]]
}

# Buffer rows
# North row R0 has its pins on the south edge, south row MX on the north edge, so both face the band.
set north_y [expr {$core_ly + floor(($core_uy - $buffer_height - $core_ly) / $row_height) * $row_height}]
set south_y $core_ly
foreach entry $buffers {
    lassign $entry lane inst
    set column [expr {$lane / 2}]
    set x [expr {$core_lx + round(($columns_lx - $core_lx + $channel + $column * ($buffer_width + $channel)) / $site_width) * $site_width}]
    if {$lane % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Cells are kept out of narrow channels between macros and at the row ends, where they
# would only block the wires that run through. A wider channel keeps a strip along each
# macro side and takes cells in its middle. A two-row strip along every pin edge leaves
# room for pin access.
set narrow_channel 60.0
set side_keepout 10.0
set pin_keepout [expr {2 * $row_height}]
proc keep_out {block dbu x1 y1 x2 y2} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set north_macros [list $log]
set south_macros {}
foreach entry $buffers {
    lassign $entry lane inst
    if {$lane % 2 == 0} {
        lappend north_macros $inst
    } else {
        lappend south_macros $inst
    }
}
foreach row {north south} {
    set edges [list $core_lx]
    foreach inst [set ${row}_macros] {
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
        if {$x2 - $x1 < $site_width} {
            continue
        }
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
utl::info FLW 905 [format "log at (%.2f, %.2f), %d lane buffers in %d columns east of it, channels %.2f um" \
    $log_x $log_y $lanes $columns $channel]
