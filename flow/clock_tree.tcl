# Clock trees: trunk, spine, ribs and the subtrees below them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set repeater_step [expr {int(900 * $dbu)}]
set clearance [expr {int(10 * $dbu)}]
set ribs 8
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
# Hook scripts are sourced inside a procedure, so names that post_cts.tcl and the procedures
# share live in ::ambriza.
set ::ambriza(tree_master) sg13g2_buf_16
set ::ambriza(leaf_master) sg13g2_buf_8

# One clock buffer at (x, y), driven by net, driving a new clock net. Cell and net names must
# differ, because a Verilog netlist cannot hold both under one name.
proc ::ambriza_clock_buffer {name master x y net} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation [expr {int($x) - [$cell getWidth] / 2}] [expr {int($y) - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    return $out
}

# The spare flops lose their dont_touch mark here, because this script, the leaf repeaters and
# the clock trim move and buffer register clock pins, and OpenDB refuses that on a dont_touch
# cell. With no timed path through them, no repair resizes them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 0
    }
}

# Macros, placement blockages and spare cells that a buffer must stay clear of. The spares are
# fixed, so a buffer placed on one would be pushed off it by the legalizer, by a different
# distance on each branch.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set ::ambriza(obstacles) $obstacles
set ::ambriza(clearance) $clearance
set ::ambriza(cut_cost) [expr {2 * $dbu}]

proc clear_at {x_low x_high y} {
    upvar obstacles obstacles clearance clearance core core
    if {$y <= [$core yMin] + $clearance || $y >= [$core yMax] - $clearance} {
        return 0
    }
    foreach box $obstacles {
        if {[$box xMax] + $clearance > $x_low && [$box xMin] - $clearance < $x_high &&
            $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            return 0
        }
    }
    return 1
}

# The row nearest y that is clear from x_low to x_high: y itself, or one just past an obstacle's edge
proc clear_row {y x_low x_high} {
    upvar obstacles obstacles clearance clearance core core dbu dbu
    set candidates [list $y]
    foreach box $obstacles {
        lappend candidates [expr {[$box yMin] - 2 * $clearance}] [expr {[$box yMax] + 2 * $clearance}]
    }
    set best ""
    foreach candidate $candidates {
        if {[clear_at $x_low $x_high $candidate] && ($best eq "" || abs($candidate - $y) < abs($best - $y))} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        utl::error FLW 940 "no clear row near y [expr {$y / double($dbu)}] from x $x_low to $x_high"
    }
    return $best
}

# The point itself, or the nearest one just outside the macro or blockage that covers it
proc clear_point {x y} {
    set obstacles $::ambriza(obstacles)
    set clearance $::ambriza(clearance)
    foreach box $obstacles {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set moves [list [list [expr {[$box xMin] - $x}] 0] [list [expr {[$box xMax] - $x}] 0] \
                            [list 0 [expr {[$box yMin] - $y}]] [list 0 [expr {[$box yMax] - $y}]]]
            set move [lindex [lsort -real -index 2 [lmap move $moves {
                list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
            }]] 0]
            set side_x [expr {[lindex $move 0] < 0 ? -1 : ([lindex $move 0] > 0 ? 1 : 0)}]
            set side_y [expr {[lindex $move 1] < 0 ? -1 : ([lindex $move 1] > 0 ? 1 : 0)}]
            return [list [expr {$x + [lindex $move 0] + $clearance * $side_x}] [expr {$y + [lindex $move 1] + $clearance * $side_y}]]
        }
    }
    return [list $x $y]
}

# A straight run of repeaters from x0 to x1 on row y, the last at x1
proc buffer_run {prefix x0 x1 y net segments} {
    for {set index 1} {$index <= $segments} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $segments}]
        set net [::ambriza_clock_buffer "${prefix}_$index" $::ambriza(tree_master) $x $y $net]
    }
    return $net
}

# Sinks are lists {x y iterm}, in database units.
proc sink_at {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Cuts points into count groups of at most capacity points each, every time across the longer
# side. The cut goes into the widest gap that leaves both sides enough groups, with a small
# cost for straying from an even split, so that registers on the two sides of a macro or a
# channel end up in different groups.
proc split_points {points count capacity} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set size [llength $sorted]
    set even [expr {$size * double($count / 2) / $count}]
    set best ""
    for {set index 1} {$index < $size} {incr index} {
        set left [expr {int(ceil(double($index) / $capacity))}]
        set right [expr {int(ceil(double($size - $index) / $capacity))}]
        if {$left + $right > $count} {
            continue
        }
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        set score [expr {$gap - $::ambriza(cut_cost) * abs($index - $even)}]
        if {$best eq "" || $score > $best} {
            set best $score
            set cut $index
            set first [expr {min($count - $right, max($left, int(round($count * double($index) / $size))))}]
        }
    }
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first $capacity] \
                   [split_points [lrange $sorted $cut end] [expr {$count - $first}] $capacity]]
}

# Stages needed below a driver for count sinks at a fanout of 8
proc stages_for {count} {
    set stages 0
    while {$count > 8 ** ($stages + 1)} {
        incr stages
    }
    return $stages
}

# Connects the sinks to net through exactly the given number of buffer stages. Each stage
# drives at most 8 loads, and each buffer sits at the middle of the sinks that it serves. A
# quarter of the capacity is left spare, so that the cuts can follow the gaps.
proc subtree {prefix points stages net} {
    if {$stages == 0} {
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    set capacity [expr {8 ** $stages}]
    set count [expr {min(8, int(ceil(1.25 * [llength $points] / $capacity)))}]
    set master [expr {$stages == 1 ? $::ambriza(leaf_master) : $::ambriza(tree_master)}]
    set index 0
    foreach group [split_points $points $count $capacity] {
        lassign [clear_point {*}[centroid $group]] x y
        set child [::ambriza_clock_buffer "${prefix}_$index" $master $x $y $net]
        subtree "${prefix}_$index" $group [expr {$stages - 1}] $child
        incr index
    }
}

# Clock gates: each sits at the middle of the registers it drives, so that its own subtree
# starts beside them.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $loads]} {
        continue
    }
    lassign [clear_point {*}[centroid [lmap load $loads { sink_at $load }]]] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    incr moved
}
utl::info FLW 947 "moved $moved clock gates to the middle of their registers"

set ::ambriza(macro_clock_pins) {}
set core_width [expr {[$core xMax] - [$core xMin]}]
set band_width [expr {double($core_width) / $ribs}]

foreach clock {clk_sample clk_fabric} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set pin_box [$port getBBox]

    # Sinks by rib: free registers and clock gates. SRAM clock pins are hung later.
    set free [lrepeat $ribs {}]
    set gates [lrepeat $ribs {}]
    set gated {}
    foreach sink [$port_net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend ::ambriza(macro_clock_pins) [list [$inst getName] [[$sink getMTerm] getName] $clock]
            continue
        }
        set point [sink_at $sink]
        set index [expr {min($ribs - 1, max(0, int(([lindex $point 0] - [$core xMin]) / $band_width)))}]
        if {[[$inst getMaster] getName] in $gate_masters} {
            lset gates $index end+1 $point
            set registers [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
                expr {[$load isInputSignal] ? [sink_at $load] : [continue]}
            }]
            foreach load $registers {
                set master [[[lindex $load 2] getInst] getMaster]
                if {[$master isBlock] || [$master getName] in $gate_masters} {
                    utl::error FLW 956 "[$inst getName] drives [[lindex $load 2] getInst] getName], which needs a tree of its own"
                }
            }
            lappend gated [list $inst $registers]
        } elseif {[[$sink getMTerm] getName] eq "CLK"} {
            lset free $index end+1 $point
        } else {
            utl::error FLW 957 "$clock reaches [$inst getName]/[[$sink getMTerm] getName], which is not a clock pin"
        }
    }
    foreach entry $::ambriza(macro_clock_pins) {
        lassign $entry inst_name pin_name pin_clock
        if {$pin_clock eq $clock} {
            [[$block findInst $inst_name] findITerm $pin_name] disconnect
        }
    }

    # Stages below the rib for each kind of sink, the same on every rib of the clock
    set free_stages 0
    set gate_stages 0
    for {set index 0} {$index < $ribs} {incr index} {
        set free_stages [expr {max($free_stages, [stages_for [llength [lindex $free $index]]])}]
        set gate_stages [expr {max($gate_stages, [stages_for [llength [lindex $gates $index]]])}]
    }
    set register_stages 0
    foreach entry $gated {
        set register_stages [expr {max($register_stages, [stages_for [llength [lindex $entry 1]]])}]
    }

    # Trunk: from the pin along the clear row nearest it to the middle of the strip
    set start_x [expr {[$core xMin] + $clearance}]
    set row [clear_row [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $start_x $middle_x]
    set segments [expr {max(1, int(ceil(double($middle_x - $start_x) / $repeater_step)))}]
    set net [::ambriza_clock_buffer "${clock}_trunk_0" $::ambriza(tree_master) $start_x $row $port_net]
    set net [buffer_run "${clock}_trunk" $start_x $middle_x $row $net $segments]
    set trunk_nets [list $port_net]
    for {set index 0} {$index <= $segments} {incr index} {
        lappend trunk_nets [$block findNet "${clock}_trunk_${index}_net"]
    }
    set trunk_buffers [expr {$segments + 1}]

    # Spine: level L has 2^L nodes at the middles of the 2^L equal slices of the core. A node
    # sits on the clear row nearest the strip's middle, and its branch runs along the parent's
    # row, then to its own.
    set nodes [list [list $middle_x $row $net]]
    set spine_buffers 0
    for {set level 1} {(1 << $level) <= $ribs} {incr level} {
        set count [expr {1 << $level}]
        set span [expr {double($core_width) / (2 * $count)}]
        set segments [expr {max(1, int(ceil($span / $repeater_step)))}]
        set next {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $nodes [expr {$index / 2}]] parent_x parent_y parent_net
            set x [expr {int([$core xMin] + $span * (2 * $index + 1))}]
            set y [clear_row $middle_y [expr {$x - $clearance}] [expr {$x + $clearance}]]
            set node_net [buffer_run "${clock}_spine_${level}_${index}" $parent_x $x $y $parent_net $segments]
            for {set segment 1} {$segment <= $segments} {incr segment} {
                lappend trunk_nets [$block findNet "${clock}_spine_${level}_${index}_${segment}_net"]
            }
            incr spine_buffers $segments
            lappend next [list $x $y $node_net $parent_net]
        }
        set nodes $next
    }

    # Ribs: each drives a subtree of its free registers and one of its clock gates.
    for {set index 0} {$index < $ribs} {incr index} {
        lassign [lindex $nodes $index] x y net feed
        $net rename "${clock}_rib_$index"
        set ::ambriza(feed,$clock,$index) $feed
        set points [lindex $free $index]
        if {[llength $points]} {
            lassign [clear_point {*}[centroid $points]] free_x free_y
            set root [::ambriza_clock_buffer "${clock}_rib_${index}_free" $::ambriza(tree_master) $free_x $free_y $net]
            subtree "${clock}_rib_${index}_free" $points $free_stages $root
        }
        set points [lindex $gates $index]
        if {[llength $points]} {
            lassign [clear_point {*}[centroid $points]] gate_x gate_y
            set root [::ambriza_clock_buffer "${clock}_rib_${index}_gates" $::ambriza(tree_master) $gate_x $gate_y $net]
            subtree "${clock}_rib_${index}_gates" $points $gate_stages $root
        }
    }

    # Gates: a strong buffer beside each gate, then its registers
    set number 0
    foreach entry $gated {
        lassign $entry inst registers
        set gate_net [[$inst findITerm GCLK] getNet]
        set box [$inst getBBox]
        set name "${clock}_gate_$number"
        set root [::ambriza_clock_buffer $name $::ambriza(tree_master) [$box xMax] [$box yMin] $gate_net]
        subtree $name $registers $register_stages $root
        incr number
    }

    set ::ambriza(trunk_nets,$clock) $trunk_nets
    utl::info FLW 941 "$clock: trunk of $trunk_buffers buffers at y [expr {$row / double($dbu)}] um,\
        spine of $spine_buffers buffers; below each rib [expr {$free_stages + 1}] stages to a free register,\
        [expr {$gate_stages + 1}] to a clock gate and [expr {$register_stages + 1}] from a gate to its registers;\
        ribs with [lmap points $free { llength $points }] free registers and [lmap points $gates { llength $points }] gates"
}

# SRAM clock pins
# Each hangs through one sg13g2_buf_8 just outside the macro on the net that feeds its slice's
# rib, so that the SRAM is clocked ahead of the registers of its clock. Its data inputs want
# about 0.9 ns of hold at the slow corner, and balance_clock.tcl sets the lead.
set hung 0
foreach entry $::ambriza(macro_clock_pins) {
    lassign $entry inst_name pin_name clock
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outside [expr {int(6 * $dbu)}]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
        set y [expr {[$macro_box yMin] - $outside}]
    } else {
        set y [expr {[$macro_box yMax] + $outside}]
    }
    set index [expr {min($ribs - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
    set net [::ambriza_clock_buffer "${clock}_sram_$hung" sg13g2_buf_8 $x $y $::ambriza(feed,$clock,$index)]
    $iterm connect $net
    incr hung
}
utl::info FLW 948 "hung $hung SRAM clock pins ahead of the ribs"

# Routing of the tree
# The global router keeps clock nets that reach no register or SRAM (buffer to buffer) on
# Metal4 and Metal5, and the trunk and spine get twice the width and spacing. Estimates before
# routing take Metal4's RC for clock nets to match: with the flow's general clock RC, which is
# four times as resistive, a 900 um repeater step reads 0.25 ns a stage where the routed wire
# gives about 0.15 ns.
set tech [ord::get_db_tech]
$block setMinLayerForClock [[$tech findLayer Metal4] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer Metal5] getRoutingLevel]
set_wire_rc -clock -layer Metal4
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach clock {clk_sample clk_fabric} {
    foreach net $::ambriza(trunk_nets,$clock) {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}

# Legal positions for the gates and buffers placed here
detailed_placement
