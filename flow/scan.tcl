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

# Shared reset ties
# A register without a reset takes a flop whose RESET_B the floorplan's tie repair holds high
# through a tie cell of its own. We let one tiehi hold the resets of up to eight bits of the same
# register, as the spare islands' ties do, to keep the utilization rule.
set reset_ties [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            set load $iterm
        }
    }
    if {[[$load getMTerm] getName] ne "RESET_B"} {
        continue
    }
    set register [[$load getInst] getName]
    regexp {^(.*)\\?\[[0-9]+\\?\](.*)$} $register -> head tail
    if {[info exists head]} {
        set register $head$tail
        unset head tail
    }
    dict lappend reset_ties $register [list $inst $load]
}
set shared 0
dict for {register ties} $reset_ties {
    for {set first 0} {$first < [llength $ties]} {incr first 8} {
        set group [lrange $ties $first [expr {$first + 7}]]
        set kept [[[lindex $group 0 0] findITerm L_HI] getNet]
        foreach tie [lrange $group 1 end] {
            lassign $tie inst load
            set old [$load getNet]
            $load disconnect
            $load connect $kept
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr shared
        }
    }
}
utl::info FLW 922 "$shared reset tie cells removed, [dict size $reset_ties] registers share the rest"
