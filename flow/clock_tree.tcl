# Clock trees before the tree builder: trunk, balanced fishbone spine and ribs
#
# Each clock runs from its west pin along a clear row to the middle of the strip (the trunk).
# From there a spine fans out east and west as a balanced binary tree of sg13g2_buf_16:
# every branch of a level has the same length and the same number of buffers, so each of the
# eight ribs sees the same insertion delay from the pin. Rib k drives every register and
# clock-gate input of its clock whose x lies in the k-th eighth of the core, and the tree
# builder clusters those sinks below the rib (at most 8 a cluster, IHP's fanout limit).
# The SRAM clock pins are taken off before the tree builder, which would give them a sparse
# tree of their own, and post_cts.tcl hangs each one on its band's rib through one buffer.
#
# Sourced by the flow inside a procedure: names shared with post_cts.tcl live in ::ambriza.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_step [expr {int(250 * $dbu)}]
set clearance [expr {int(10 * $dbu)}]
set ribs 8

# Macros and placement blockages that a buffer must stay clear of
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}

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

# One clock buffer at (x, y), driven by net, driving a new clock net. Cell and net names must
# differ, because a Verilog netlist cannot hold both under one name.
proc clock_buffer {name x y net} {
    upvar block block buffer_master buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    return $out
}

# A straight run of buffers from x0 to x1 on row y, one every 250 um at most, the last at x1
proc buffer_run {prefix x0 x1 y net segments} {
    upvar block block buffer_master buffer_master
    for {set index 1} {$index <= $segments} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $segments}]
        set net [clock_buffer "${prefix}_$index" $x $y $net]
    }
    return $net
}

# Clock gates: each sits at the middle of the registers it drives, so that its output wire
# is short and the tree builder's subtree starts beside it.
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_slgcp_1" && $master ne "sg13g2_lgcp_1"} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {![llength $loads]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {int($sum_x / [llength $loads])}]
    set y [expr {int($sum_y / [llength $loads])}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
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
    set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

    # SRAM clock pins come off the net; post_cts.tcl hangs them on the ribs.
    set registers {}
    foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend ::ambriza(macro_clock_pins) [list [[$sink getInst] getName] [[$sink getMTerm] getName] $clock]
            $sink disconnect
        } else {
            lappend registers $sink
        }
    }

    # Trunk: from the pin along the clear row nearest it to the middle of the strip
    set start_x [expr {[$core xMin] + $clearance}]
    set row [clear_row [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $start_x $middle_x]
    set segments [expr {max(1, int(ceil(double($middle_x - $start_x) / $buffer_step)))}]
    set net [clock_buffer "${clock}_trunk_0" $start_x $row $port_net]
    set net [buffer_run "${clock}_trunk" $start_x $middle_x $row $net $segments]
    set trunk_buffers [expr {$segments + 1}]

    # Spine: level L has 2^L nodes at the middles of the 2^L equal slices of the core. A node
    # sits on the clear row nearest the strip's middle; its branch runs along the parent's row,
    # then to its own. Branches of one level have equal length and equal buffer counts.
    set nodes [list [list $middle_x $row $net]]
    set spine_buffers 0
    for {set level 1} {(1 << $level) <= $ribs} {incr level} {
        set count [expr {1 << $level}]
        set span [expr {double($core_width) / (2 * $count)}]
        set segments [expr {max(1, int(ceil($span / $buffer_step)))}]
        set next {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $nodes [expr {$index / 2}]] parent_x parent_y parent_net
            set x [expr {int([$core xMin] + $span * (2 * $index + 1))}]
            set y [clear_row $middle_y [expr {$x - $clearance}] [expr {$x + $clearance}]]
            set node_net [buffer_run "${clock}_spine_${level}_${index}" $parent_x $x $y $parent_net $segments]
            incr spine_buffers $segments
            lappend next [list $x $y $node_net]
        }
        set nodes $next
    }

    # Ribs: each leaf of the spine drives the sinks of its eighth of the core.
    set counts {}
    for {set index 0} {$index < $ribs} {incr index} {
        lassign [lindex $nodes $index] x y net
        $net rename "${clock}_rib_$index"
        dict set counts $index 0
    }
    foreach sink $registers {
        set box [[$sink getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set index [expr {min($ribs - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
        $sink disconnect
        $sink connect [$block findNet "${clock}_rib_$index"]
        dict incr counts $index
    }
    utl::info FLW 941 "$clock: trunk of $trunk_buffers buffers at y [expr {$row / double($dbu)}] um,\
        spine of $spine_buffers buffers, ribs with [dict values $counts] sinks"
}
utl::info FLW 948 "[llength $::ambriza(macro_clock_pins)] SRAM clock pins set aside: $::ambriza(macro_clock_pins)"

# The tree builder finds the ribs itself: a net with one sink passes through, and the ribs'
# register sinks and clock gates get its clustered tree with latency balancing.
# Naming nets with -clk_nets instead left the gated branches unbalanced (CTS-0179).

# Legal positions for the gates and buffers placed here
detailed_placement
