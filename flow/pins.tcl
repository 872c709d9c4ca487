# Pins by edge, in the order of pin_order.txt
# Written bits stand on the north edge in the north row's central channel, each lane
# pair's samples on the south edge in the channel east of its pair, everything else
# on the west edge within the band. The east edge has no pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set vertical_pitch 0.48
set horizontal_pitch 0.42
set pin_clearance 2.0

# Lane count and macro rows, from the placed lane buffers
set north_edges {}
set south_edges {}
set band_ly 0.0
set band_uy $die_uy
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        lappend north_edges $x1 $x2
        set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
    } else {
        lappend south_edges $x1 $x2
        set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
    }
}
set lanes [expr {([llength $north_edges] + [llength $south_edges]) / 2}]
set north_channels [concat $core_lx [lsort -real $north_edges] $core_ux]
set south_channels [concat $core_lx [lsort -real $south_edges] $core_ux]

# Pins spread evenly over a span of one edge, on the layer's track grid
proc spread_pins {names layer side low high pitch fixed} {
    set count [llength $names]
    set step [expr {$count > 1 ? floor(($high - $low) / ($count - 1) / $pitch) * $pitch : 0.0}]
    if {$count > 1 && $step < 2 * $pitch} {
        utl::error FLW 910 [format "%d pins do not fit in %.2f um on the %s edge" $count [expr {$high - $low}] $side]
    }
    set start [expr {ceil((($low + $high - $step * ($count - 1)) / 2) / $pitch) * $pitch}]
    set position $start
    foreach name $names {
        if {$name ne ""} {
            if {$side in {north south}} {
                place_pin -pin_name $name -layer $layer -location [list $position $fixed] -pin_size {0.20 0.80} -force_to_die_boundary
            } else {
                place_pin -pin_name $name -layer $layer -location [list $fixed $position] -pin_size {0.80 0.20} -force_to_die_boundary
            }
        }
        set position [expr {$position + $step}]
    }
}

# Pin order
set order_file [file join [file dirname [info script]] pin_order.txt]
set groups {}
set channel [open $order_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set names [lassign $line side group]
    dict set groups $side.$group [lmap name $names {expr {$name eq "-" ? "" : $name}}]
}
close $channel
set listed {}
dict for {key names} $groups {
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 911 "pin order names $name, which the design does not have"
        }
        if {[dict exists $listed $name]} {
            utl::error FLW 912 "pin order names $name twice"
        }
        dict set listed $name 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        utl::error FLW 913 "pin [$bterm getName] is missing from the pin order"
    }
}

# North edge: written bits in the north row's central channel
set central [expr {([llength $north_channels] / 2 - 1) / 2}]
set low [expr {[lindex $north_channels [expr {2 * $central}]] + $pin_clearance}]
set high [expr {[lindex $north_channels [expr {2 * $central + 1}]] - $pin_clearance}]
spread_pins [dict get $groups north.written_bits] Metal2 north $low $high $vertical_pitch $die_uy

# South edge: samples, lane pair p in the channel east of column p
set south_count [expr {[llength $south_channels] / 2}]
for {set pair 0} {2 * $pair < $lanes} {incr pair} {
    set channel [expr {min($pair + 1, $south_count - 1)}]
    set low [expr {[lindex $south_channels [expr {2 * $channel}]] + $pin_clearance}]
    set high [expr {[lindex $south_channels [expr {2 * $channel + 1}]] - $pin_clearance}]
    spread_pins [dict get $groups south.samples_pair$pair] Metal2 south $low $high $vertical_pitch 0.0
}

# West edge: everything else, south to north within the band
spread_pins [dict get $groups west.all] Metal3 west [expr {$band_ly + $pin_clearance}] [expr {$band_uy - $pin_clearance}] $horizontal_pitch 0.0
