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

# Resizing first, one cell at a time on the worst failing path, each kept only where the path
# gains: the next larger drive of the same function, never a register or a clock cell, so that
# no clock pin changes and every net keeps its extracted wire. repair_timing is not used here,
# since it crashed in the global router's callbacks on this database (SIGSEGV, run 39), while
# replace_cell alone does not.
set registers {}
foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
}

proc endpoint_slack {endpoint} {
    set to [get_pins -quiet $endpoint]
    if {$to eq ""} {
        set to [get_ports $endpoint]
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $to -sort_by_slack] 0]
    return [get_property $path slack]
}

proc larger_masters {master} {
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> base size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} {
            lappend sizes $other
        }
    }
    return [lmap other [lsort -integer $sizes] { string cat ${base}_ $other }]
}

set resized 0
for {set round 0} {$round < 40} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -slack_max $margin -sort_by_slack] 0]
    if {$path eq ""} {
        break
    }
    # The path's pins are read by name before any replacement, since a path's points refer into
    # the timing graph, which replace_cell changes.
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set outputs {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend outputs [get_full_name $pin]
        }
    }
    set gained 0
    foreach output $outputs {
        set pin [get_pins -quiet $output]
        if {$pin eq ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $registers $name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]
            || [[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"
            || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
            continue
        }
        set master [get_property $cell ref_name]
        foreach larger [larger_masters $master] {
            replace_cell $cell $larger
            set new [endpoint_slack $endpoint]
            if {$new > $slack + 0.002} {
                utl::info FLW 924 [format "%s: %s to %s, endpoint slack %.3f to %.3f ns" $name $master $larger $slack $new]
                set slack $new
                set gained 1
                incr resized
                break
            }
            replace_cell $cell $master
        }
        if {$slack >= $margin} {
            break
        }
    }
    if {!$gained} {
        break
    }
}
utl::info FLW 942 "$resized cells resized on failing paths"

# Rebuffer chains on the paths still failing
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
