# Known bad floorplan: lane 1 buffer turned to R0, lane 4 buffer moved 5 um east, wb_valid moved
# to the east edge, lane 0 piled into the east end of the band, and the spare islands of the
# band's middle row gone, with one input of another spare lifted from its tie

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {lane\\?\[1\\?\]} [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# The row rules still accept the moved buffer, so only the comparison with the good database
# can catch it.
set buffer [$block findInst {g_lane\[4\].u_lane/u_buffer/u_macro}]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 5 * $dbu}] $y
$buffer setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name wb_valid -layer Metal3 -pin_size {0.80 0.20} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]]

set core [$block getCoreArea]
set x [expr {[$core xMax] - 100 * $dbu}]
set y [expr {[$core yMin] + 300 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^g_lane\\?\[0\\?\]} [$inst getName]]} {
        $inst setLocation $x $y
    }
}

# Without the middle row an island lies about 196 um from a register between the outer rows.
foreach inst [$block getInsts] {
    if {[string match spare_b1_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
set spare [$block findInst spare_b0_03_nand2_0]
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect

write_db $::env(BAD_DB)
