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
# Ties {inst load} in groups of up to eight: the first tie of each group drives every load of
# the group, and the others are removed. Returns the number removed.
proc share_ties {ties port} {
    set removed 0
    for {set first 0} {$first < [llength $ties]} {incr first 8} {
        set group [lrange $ties $first [expr {$first + 7}]]
        set kept [[[lindex $group 0 0] findITerm $port] getNet]
        foreach tie [lrange $group 1 end] {
            lassign $tie inst load
            set old [$load getNet]
            $load disconnect
            $load connect $kept
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr removed
        }
    }
    return $removed
}
set shared 0
dict for {register ties} $reset_ties {
    incr shared [share_ties $ties L_HI]
}
utl::info FLW 922 "$shared reset tie cells removed, [dict size $reset_ties] registers share the rest"

# Shared macro ties
# The tie repair gives every tied pin of a macro a tie cell of its own: 220 pins of each lane
# buffer (the unused port's data and enables, the test pins) and 141 of the log took 1,461
# tielo cells in run 37's drop. One tie cell holds up to eight neighbouring pins of the same
# macro at the same level, taken in the order of the pins along the macro's pin edge, which
# removes 1,337 tie cells, about 0.4 points of the utilization rule.
set macro_ties [dict create]
foreach inst [$block getInsts] {
    set tie_ports {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
    if {![dict exists $tie_ports [[$inst getMaster] getName]]} {
        continue
    }
    set tie_port [dict get $tie_ports [[$inst getMaster] getName]]
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            set load $iterm
        }
    }
    if {![[[$load getInst] getMaster] isBlock]} {
        continue
    }
    set pin_box [[lindex [[$load getMTerm] getMPins] 0] getBBox]
    dict lappend macro_ties [list [[$load getInst] getName] $tie_port] \
        [list [expr {[$pin_box xMin] + [$pin_box xMax]}] $inst $load]
}
set shared 0
dict for {key ties} $macro_ties {
    set ordered [lmap tie [lsort -integer -index 0 $ties] { lrange $tie 1 2 }]
    incr shared [share_ties $ordered [lindex $key 1]]
}
utl::info FLW 925 "$shared macro tie cells removed, [dict size $macro_ties] macro tie levels share the rest"
