# Die and core from the utilization rule

# Placed standard-cell area after scan insertion and placement repair, without tap,
# fill, decap and antenna cells, as the placement of run 3 measured it (1,180,583 um2).
set cell_area 1180583.0

set utilization 0.50
set die_aspect 4.0
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Macro footprints, from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

# The cells fill half of what the macros leave, and the die is 4:1.
set core_area [expr {$cell_area / $utilization + $macro_area}]
set a 4.0
set b [expr {2.0 * ($die_aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($die_aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 900 [format "core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros, die aspect %.4f" \
    $core_width $core_height $cell_area $macro_area [expr {$die_width / $die_height}]]
