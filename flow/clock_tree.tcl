# Clock trunks from the west pins to the middle of the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [expr {int(250 * $dbu)}]
set clearance [expr {int(10 * $dbu)}]

# Macros and placement blockages that a trunk row must not cross
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}

# The row nearest the pin that runs clear to the middle: the pin's own, or one just past an obstacle's edge
proc trunk_row {pin_y x_low x_high} {
    upvar obstacles obstacles clearance clearance core core
    set candidates [list $pin_y]
    foreach box $obstacles {
        lappend candidates [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
    }
    set best ""
    foreach y $candidates {
        if {$y <= [$core yMin] || $y >= [$core yMax]} {
            continue
        }
        set clear 1
        foreach box $obstacles {
            if {[$box xMax] > $x_low && [$box xMin] < $x_high && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($y - $pin_y) < abs($best - $pin_y))} {
            set best $y
        }
    }
    if {$best eq ""} {
        utl::error FLW 940 "no clear row from the west edge to the middle of the strip"
    }
    return $best
}

# Trunks
# Each clock pin drives a chain of large buffers along a clear row to the middle of the strip,
# and the last one drives every sink that the pin drove.
foreach clock {clk_sample clk_fabric} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set pin_box [$port getBBox]
    set start_x [expr {[$core xMin] + $clearance}]
    set row [trunk_row [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $start_x $middle_x]
    set sinks [$port_net getITerms]
    set segments [expr {max(1, int(ceil(double($middle_x - $start_x) / $trunk_step)))}]

    set driven $port_net
    for {set index 0} {$index <= $segments} {incr index} {
        set buffer [odb::dbInst_create $block $trunk_master "${clock}_trunk_$index"]
        set x [expr {$start_x + ($middle_x - $start_x) * $index / $segments}]
        $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$row - [$trunk_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driven
        set driven [odb::dbNet_create $block "${clock}_trunk_$index"]
        $driven setSigType CLOCK
        [$buffer findITerm X] connect $driven
    }

    foreach sink $sinks {
        $sink disconnect
        $sink connect $driven
    }
    utl::info FLW 941 "$clock trunk: [expr {$segments + 1}] buffers at y [expr {$row / double($dbu)}] um\
        to x [expr {$middle_x / double($dbu)}] um, [llength $sinks] sinks"
}

# The tree builder finds the roots itself and passes along the trunk without buffering it again.
# Naming the tap and gated nets with -clk_nets instead left the gated branches unbalanced
# (CTS-0179), because its latency balancer then finds no clock for them.
