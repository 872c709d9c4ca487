# Timing ECO on the routed database, in the flow's mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl

# The routed database in the flow's mode, with the extracted parasitics of each corner
# No estimate is made, so that a resized cell keeps its nets' extracted wires. A net that the
# repair rebuilds is timed without wire until it is extracted again, which the margins below
# and the shift-mode pass after routing allow for.
load_routed eco ""
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

set masters [cell_masters]
set before [net_pins]

# A net with its extracted wire capacitance in pF, at the slow corner for setup and the fast
# one for hold
proc extracted_wire {net} {
    list $net [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e12}] \
        [expr {[$net wire_capacitance [sta::find_scene fast] min] * 1e12}]
}

# Buffers at the SRAM outputs
set wires {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [get_nets [[$iterm getNet] getName]]
            dict set wires [get_full_name $net] [extracted_wire $net]
        }
    }
}
source $::env(FLOW_DIR_PROJECT)/macro_outputs.tcl

# Drivers near their limits
# repair_design judges a net by its placement estimate, which misses a wire that the router
# took around a macro (run 9: a clock gate enable 216 um from its driver, on 224 fF of wire).
# So every driver that the extracted parasitics show within 10% of its slew or capacitance
# limit becomes a sg13g2_buf_4 if it is a buffer, or else gets one at its pin.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 -no_line_splits
set checks [sta::redirect_string_end]
set drivers {}
foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit value] || $value <= 0.9 * $limit} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
        if {[llength [get_property $driver clocks]] == 0} {
            dict set drivers [get_full_name $driver] $driver
        }
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || ![dict exists $masters [$db_inst getName]]} {
        continue
    }
    if {[string match sg13g2_buf_* $cell]} {
        if {$cell in {sg13g2_buf_1 sg13g2_buf_2}} {
            replace_cell $inst sg13g2_buf_4
        }
    } else {
        set net [get_nets -of_objects $driver]
        dict set wires [get_full_name $net] [extracted_wire $net]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name long_wire_buffer -net_name long_wire
    }
    incr buffered
}
utl::info FLW 973 "$buffered drivers near their limits on extracted wires took a sg13g2_buf_4"

# A wire that a new buffer now drives loses its parasitics, although the buffer sits where its
# old driver was and the wire will be routed much as before. It keeps its extracted
# capacitance as a load, so that the repair times it.
foreach {net slow fast} [concat {*}[dict values $wires]] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 &&
        ![dict exists $masters [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]]} {
        set_load -max $slow $net
        set_load -min $fast $net
    }
}

# Repair with margins
# The changed nets are routed again after the repair, and their new wires differ from what it
# assumed, so every limit keeps some room: 10% on slew and capacitance, 150 ps on setup (the
# 100 ps that sign-off must show, and 50 ps for the reroute), and the flow's hold margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# The new and upsized buffers stay dont_touch through the timing repair, which would otherwise
# see no use for them and take them out again. They are released after it, because
# global_connect skips dont_touch cells. repair_design runs before: it stopped with RSZ-3006
# on a dont_touch load in run 15's final drop.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin 0.15 -max_passes 200 -verbose
puts "after the repair, before routing"
report_worst_slack -max
report_worst_slack -min
foreach inst $held {
    $inst setDoNotTouch 0
}

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
