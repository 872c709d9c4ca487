# Last setup repair on the routed database, in the functional mode, after the ECO's hold passes
#
# The hold passes after the late setup pass add buffers on data pins and route the clock nets
# again, which moves arrivals by a few tens of ps, and no pass after them times setup. On a
# path that still misses, the repair at global routing may have left a chain of rebuffer cells
# in series (each a buf_1 with one load), which costs about 0.1 ns a cell. This pass resizes
# cells on the failing paths with the registers held, so that no clock pin changes, and then
# takes such chains off the paths that still fail, where the hold slack through them stays
# above the margin.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl

load_routed final_setup func

set margin 0.05
set hold_margin 0.10

puts "before the final setup pass"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [cell_masters]
set before [net_pins]

# Resizing first, with the registers held. The repair only resizes here: its pin swaps and
# rebuffering call into the global router, which holds no routing in this session, and crashed
# it (SIGSEGV, run 39).
set held {}
foreach inst [all_registers] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![$db_inst isDoNotTouch]} {
        $db_inst setDoNotTouch 1
        lappend held $db_inst
    }
}
repair_timing -setup -setup_margin $margin -max_passes 200 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
foreach inst $held {
    $inst setDoNotTouch 0
}

# Rebuffer chains on the paths still failing. Nothing is repaired after their removal, since
# a cell change after remove_buffers also crashed the repair in the global router (run 39).
set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
utl::info FLW 936 "[llength $paths] endpoints still below 0 ns after resizing"
set chain {}
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[regexp {(^|/)rebuffer[0-9]+$} $name] && [regexp {^sg13g2_buf_} [get_property $cell ref_name]]
            && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
            dict set chain $name $pin
        }
    }
}

# A chain cell comes off only where the hold slack at its output, less its own delay, stays
# above the margin.
set removed {}
dict for {name pin} $chain {
    set input [get_pins $name/A]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set hold [get_property $pin slack_min]
    if {$hold - $delay > $hold_margin} {
        lappend removed $name
    } else {
        utl::info FLW 937 [format "%s kept: hold slack %.3f ns against its delay of %.3f ns" $name $hold $delay]
    }
}
if {[llength $removed] > 0} {
    set cells [get_cells $removed]
    if {[llength $cells] != [llength $removed]} {
        utl::error FLW 938 "rebuffer cells named but not found: [llength $removed] named, [llength $cells] found"
    }
    remove_buffers {*}$cells
}
utl::info FLW 939 "[llength $removed] rebuffer cells taken off failing paths"
puts "after the final setup pass, before routing"
report_worst_slack -max
report_worst_slack -min

place_changed $masters
guide_changed $before

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
