# Own buffers for clock sinks far from their leaf buffer

# A leaf buffer can still serve a few registers apart from the rest of its group, for example
# across a channel. Sign-off allows 150 ps at the typical corner, and a leaf net over 0.15 ns
# at the slow corner on global-route parasitics has its sinks split into groups within 100 um.
set repeater_slew 0.15
set group_span 100.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::ambriza_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::ambriza_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    utl::error FLW 954 "no driver on [[$iterm getNet] getName]"
}

# Leaf nets: every net that reaches a register's clock pin
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict set leaf_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
    }
}

global_route -start_incremental
set added 0
set moved 0
set treated 0
foreach net [dict values $leaf_nets] {
    set driver ""
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$driver eq "" || $worst <= $repeater_slew} {
        continue
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock] || [string match sg13g2_*lgcp* [[$driver_inst getMaster] getName]]} {
        utl::warn FLW 955 "clock net [$net getName] has [format %.3f $worst] ns of slew behind [$driver_inst getName], left as it is"
        continue
    }
    incr treated

    # Groups of sinks within group_span of the group's first sink, in x order
    set groups {}
    set entries {}
    foreach sink $sinks {
        lassign [::ambriza_center [[$sink getInst] getBBox]] sx sy
        lappend entries [list $sx $sy $sink]
    }
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry sx sy sink
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] gx gy
            if {abs($sx - $gx) + abs($sy - $gy) <= $group_span} {
                lset groups $index end+1 $entry
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $entry]
        }
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set centroids [lmap group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            set sum_x [expr {$sum_x + [lindex $entry 0]}]
            set sum_y [expr {$sum_y + [lindex $entry 1]}]
        }
        list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }]

    # The leaf buffer goes to the largest group, and every other group gets an sg13g2_buf_8 at
    # its middle. That buffer hangs on the leaf buffer's input net while the net has fanout to
    # spare, so that its registers keep their number of stages.
    lassign [lindex $centroids 0] hx hy
    set master [$driver_inst getMaster]
    $driver_inst setLocation [expr {int($hx * $dbu) - [$master getWidth] / 2}] [expr {int($hy * $dbu) - [$master getHeight] / 2}]
    incr moved
    set feed [[$driver_inst findITerm A] getNet]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        lassign [lindex $centroids $index] cx cy
        # one name at a time: get_pins given a list of these escaped names finds none of them
        set pins {}
        foreach entry [lindex $groups $index] {
            set sink [lindex $entry 2]
            lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        }
        set name "clock_reach_$added"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $name -net_name "${name}_net" \
            -location [list $cx $cy]
        incr added
        # insert_buffer adds a number to the name, so the new cell is found as the sinks' driver.
        set buffer [::ambriza_driver [lindex $groups $index 0 2]]
        set feed_loads [llength [lmap iterm [$feed getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {$feed_loads < 8} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
        }
    }
    utl::info FLW 952 [format "%s: %.3f ns of slew, %d sinks in %d groups" [$net getName] \
        $worst [llength $sinks] [llength $groups]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 953 "$treated clock leaf nets over the slew bar: $moved leaf buffers moved, $added buffers added"
