# Buffers next to the SRAM outputs that drive long wires
#
# Some lane buffer and log outputs reach up to 350 um to their first gate (run 9), and the
# macros' delay tables stop at 64 fF of load at the fast corner, which such a wire passes.
# Each output that reaches farther than 100 um gets a buffer just outside its pin edge, which
# then drives the wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 100.0
set step 3.0
set buffered 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }

        # Farthest load, Manhattan
        lassign [$iterm getAvgXY] found x y
        set far 0.0
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            lassign [$load getAvgXY] found load_x load_y
            set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
        }
        foreach port [$net getBTerms] {
            set port_box [$port getBBox]
            set far [expr {max($far, (abs([$port_box xCenter] - $x) + abs([$port_box yCenter] - $y)) / double($dbu))}]
        }
        if {$far <= $reach} {
            continue
        }

        # Out from the macro edge that holds the pin
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] / double($dbu) - $step}] [expr {$y / double($dbu)}]] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] / double($dbu) + $step}] [expr {$y / double($dbu)}]] \
            [list [expr {$y - [$box yMin]}] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu) - $step}]] \
            [list [expr {[$box yMax] - $y}] [expr {$x / double($dbu)}] [expr {[$box yMax] / double($dbu) + $step}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] gap buffer_x buffer_y

        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list $buffer_x $buffer_y] -buffer_name sram_out_buffer -net_name sram_out
        incr buffered
    }
}
utl::info FLW 981 "$buffered SRAM outputs reach farther than $reach um and have a buffer at the pin"
