# Scan flop replacement
# Every flop is swapped for its scan twin here, ahead of the power grid, because
# scan_replace crashes on this platform once the grid is built. The chains are
# stitched after global placement, when the flops have their locations.

set_dft_config -max_length 400 -clock_mixing no_mix
scan_replace

# Scan enables
# The enables are joined to scan_en now, so that placement and repair see the real
# fanout and the flow's constraints time it. The scan inputs stay open until stitching.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbp|dlh|dll)} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
        incr scan_flops
    }
}
if {[llength $plain_flops]} {
    utl::error FLW 920 "[llength $plain_flops] registers have no scan twin: [lrange $plain_flops 0 9]"
}
utl::info FLW 921 "$scan_flops scan flops enabled by scan_en"
