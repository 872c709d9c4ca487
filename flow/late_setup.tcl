# Setup repair on the routed database after the ECO's repairs (the final drop's late passes)
#
# The ECO's first repair times every net that it changes without wire until the next
# extraction. In run 16's final drop it read +0.024 ns after nine upsized cells and 19 pin
# swaps on lane 4's path from its settings through the sync detector to the aligner, whose
# match net runs 2.7 mm (0.584 pF, 961 ohm, 0.93 ns at the slow corner); once routed again the
# path was back at -0.226 ns, and nothing after that pass looked at setup.
#
# This pass starts from the extraction of the database after those repairs. On every path that
# misses the margin it splits each net whose driver lies more than LATE_SETUP_SPAN um from the
# path's load with repeaters (sg13g2_buf_8) spaced evenly on the line between them, each new
# net carrying its share of the extracted wire capacitance as a load. Then it repairs setup
# with the same margin, with the registers held, so that no clock pin changes. The retrim and
# the hold passes that follow start from a new extraction, and make final-timing reports the
# slack after the last reroute.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl

# The functional mode, as sign-off times it: the flow's mode leaves the scan enable free, and a
# trial on run 20's base found its worst paths there (scan enable to the flops, -0.93 ns), which
# sign-off does not time at this period.
load_routed late_setup func

set margin 0.15
set span [expr {$::env(LATE_SETUP_SPAN) * 1.0}]
set repeater sg13g2_buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "before the late setup pass"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [cell_masters]
set before [net_pins]

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        utl::error FLW 992 "no location for [get_full_name $pin]"
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Long nets on the failing paths: {driver pin, load pin}, each net once
set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
utl::info FLW 993 "[llength $paths] endpoints below the setup margin of $margin ns"
set splits {}
foreach path $paths {
    set points [get_property $path points]
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
        set from [get_property [lindex $points $i] pin]
        set to [get_property [lindex $points [expr {$i + 1}]] pin]
        if {[get_property $from direction] ne "output" || [get_property $to direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $from]
        set name [get_full_name $net]
        if {[dict exists $splits $name]} {
            continue
        }
        lassign [pin_xy $from] x1 y1
        lassign [pin_xy $to] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length <= $span} {
            continue
        }
        dict set splits $name [list $from $to $length [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e12}] \
            [expr {[$net wire_capacitance [sta::find_scene fast] min] * 1e12}] [get_property $path slack]]
    }
}

# Repeaters, from the load back to the driver, so that each new net drives the next one; each
# segment carries its share of the extracted wire (slow and fast, pF) as a load. Returns the
# new cells.
proc add_repeaters {from to count slow fast cell name} {
    lassign [pin_xy $from] x1 y1
    lassign [pin_xy $to] x2 y2
    set load $to
    set nets {}
    set insts {}
    for {set k $count} {$k >= 1} {incr k -1} {
        set f [expr {double($k) / ($count + 1)}]
        set x [expr {$x1 + $f * ($x2 - $x1)}]
        set y [expr {$y1 + $f * ($y2 - $y1)}]
        insert_buffer -buffer_cell $cell -load_pins [list $load] -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        set new_net [get_nets -of_objects $load]
        set inst [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
        lappend insts $inst
        lappend nets $new_net
        set load [get_pins [get_full_name $inst]/A]
    }
    foreach net $nets {
        set_load -max [expr {$slow / ($count + 1)}] $net
        set_load -min [expr {$fast / ($count + 1)}] $net
    }
    return $insts
}

set added {}
dict for {name split} $splits {
    lassign $split from to length slow fast slack
    set count [expr {int(ceil($length / $span)) - 1}]
    lappend added {*}[add_repeaters $from $to $count $slow $fast $repeater late_repeater]
    utl::info FLW 994 [format "%s: %.0f um from driver to load, %.3f pF of wire at slow, path slack %.3f ns: %d repeaters" \
        $name $length $slow $slack $count]
}
utl::info FLW 995 "[llength $added] repeaters on [dict size $splits] nets"

# Clock-gate enables
# repair_timing takes no clock gating check as an endpoint: in run 24's drop, lane 4's grader
# clock gate stood at +0.003 ns through this pass's repair with its margin of 0.05 ns, and
# lane 1's (+0.165 ns here) ended at -0.056 ns once the second trim had delayed the aligner
# registers that launch its enable. The enable's last stage there was an sg13g2_nand3_1 driving
# 56 fF of wire to the gate (0.75 ns, 0.78 ns of slew); the gate's clock comes 1.1 ns ahead of
# the registers' in the tree. With LATE_GATE_MARGIN set (the drop's), each clock gate whose
# enable path has less slack than that margin gets a buffer (sg13g2_buf_8) beside the driver of
# its enable, which then drives only the buffer; the buffer's net carries the extracted wire
# capacitance of the old net as a load.
set gate_buffers {}
if {[env_var_exists_and_non_empty LATE_GATE_MARGIN]} {
    set gate_margin $::env(LATE_GATE_MARGIN)
    set gate_paths [find_timing_paths -path_delay max -corner slow -slack_max $gate_margin \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $gate_paths {
        set end [get_property $path endpoint]
        set cell [get_cells -of_objects $end]
        if {[get_property $cell ref_name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1} ||
            ![string match */GATE [get_full_name $end]]} {
            continue
        }
        set net [get_nets -of_objects $end]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            utl::error FLW 975 "[get_full_name $end]: enable net [get_full_name $net] has [llength $driver] drivers"
        }
        if {[string match late_gate* [get_full_name [get_cells -of_objects $driver]]]} {
            continue
        }
        set slow [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e12}]
        set fast [expr {[$net wire_capacitance [sta::find_scene fast] min] * 1e12}]
        lassign [pin_xy $driver] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $end] -location [list $x $y] \
            -buffer_name late_gate -net_name late_gate_net
        set new_net [get_nets -of_objects $end]
        set_load -max $slow $new_net
        set_load -min $fast $new_net
        set inst [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
        lappend gate_buffers $inst
        utl::info FLW 976 [format "%s: enable path slack %.3f ns, driver %s (%s), %.3f pF of wire at slow: buffered" \
            [get_full_name $end] [get_property $path slack] [get_full_name $driver] \
            [get_property [get_cells -of_objects $driver] ref_name] $slow]
    }
    utl::info FLW 977 "[llength $gate_buffers] clock-gate enables below $gate_margin ns buffered"
}
set added [concat $added $gate_buffers]

# Long clock nets
# The drop places every lane's sync detector and statistics at the die's west edge, so the
# first net after each lane's datapath gate runs up to 2.4 mm to the first buffer of that
# subtree. In run 33's drop lane 4's (clk_sample_gate_7, a buf_16, to clk_sample_gate_7_0,
# 2.36 mm) reached that buffer at 1.000 ns of slew at the slow corner, and once the second
# trim left the net's wires alone (run 34) sign-off found 1.001 ns against the design's limit
# of 1.0 ns. So every clock load that sees more than 0.75 ns at the slow corner and lies more
# than LATE_SETUP_SPAN um from its driver gets repeaters (sg13g2_buf_16) on the line between
# them, as the data nets above but further apart; the second trim then balances the tree on
# the new wires. Nets with a non-default rule (trunks, spines, ribs) are left to the tree.
set clock_slew_target 0.75
# One repeater for each 1.25 mm: a trial on run 33's database with one for each 600 um put four
# on that 2.4 mm net, and the registers below it came out 0.12 ns later than before (2.964 ns),
# past the second trim's ceiling, while the gate's other branches, unloaded, came 0.34 ns earlier.
set clock_span 1250.0
set clock_repeaters {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
        continue
    }
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew eq "" || $slew <= $clock_slew_target} {
            continue
        }
        lassign [pin_xy $driver] x1 y1
        lassign [pin_xy $load] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length <= $span} {
            continue
        }
        set slow [expr {[$sta_net wire_capacitance [sta::find_scene slow] max] * 1e12}]
        set fast [expr {[$sta_net wire_capacitance [sta::find_scene fast] min] * 1e12}]
        lappend clock_repeaters [list $driver $load $length $slew $slow $fast]
    }
}
foreach repeat $clock_repeaters {
    lassign $repeat driver to length slew slow fast
    set count [expr {int(ceil($length / $clock_span)) - 1}]
    lappend added {*}[add_repeaters $driver $to $count $slow $fast sg13g2_buf_16 late_clock_repeater]
    utl::info FLW 959 [format "%s: clock load %.0f um from its driver %s at %.3f ns of slew: %d repeaters" \
        [get_full_name $to] $length [get_full_name $driver] $slew $count]
}
utl::info FLW 958 "[llength $clock_repeaters] clock loads over $clock_slew_target ns of slew and $span um from the driver get repeaters"

# Setup repair with the registers held and the repeaters kept
set held {}
foreach inst [concat [all_registers] $added] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![$db_inst isDoNotTouch]} {
        $db_inst setDoNotTouch 1
        lappend held $db_inst
    }
}
repair_timing -setup -setup_margin $margin -max_passes 200 -verbose
foreach inst $held {
    $inst setDoNotTouch 0
}
puts "after the late setup pass, before routing"
report_worst_slack -max
report_worst_slack -min

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
