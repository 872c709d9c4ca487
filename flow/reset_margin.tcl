# The fabric reset's least length against a stale statistics report, on a final database at the
# slow corner (make reset-margin; specification, "Statistics", and the interface's "Resets")
#
# With rst_fabric_n low at two fabric edges, the fabric side's u_window_sync can take a stale
# report of the sample side no earlier than fabric edge 4, five fabric cycles after the reset
# asserts, and the stale report is gone six sample cycles after the sample side sees the
# register file's phase at 0. In the RTL that leaves 5 x 10 ns - 6 x 6.944 ns = 8.33 ns. The
# layout takes from it:
#   reset  the reset's delay from its pin, through the register file's stats_phase (as its
#          clear), to the D pin of the sample side's first synchronizer stage (u_phase_sync),
#          with that stage's setup time, less the earliest clk_sample arrival at that stage
#   report the latest clk_sample arrival at u_stats_window's report_out_q, its clock to output
#          and path to the D pin of u_window_sync's first stage, with that stage's setup
#          time, less the earliest clk_fabric arrival there
# and the margin is what remains. Every figure is the worst bit's. The check fails if a path or
# a clock arrival is missing, or if the margin is not positive.

# RESET_LIBS, or the platform's slow corner
if {[info exists ::env(RESET_LIBS)]} {
    set libs $::env(RESET_LIBS)
} else {
    set libs $::env(SLOW_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESET_DB)
read_spef $::env(RESET_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(RESET_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The reset reaches stats_phase's outputs through its clear arc.
set sta_preset_clear_arcs_enabled 1
set_cmd_units -time ns
sta::find_timing

proc fail {message} {
    puts "reset_margin: FAIL: $message"
    exit 1
}

proc period {clock} {
    set clocks [get_clocks -quiet $clock]
    if {[llength $clocks] != 1} {
        fail "no clock $clock"
    }
    return [get_property $clocks period]
}

# Earliest (min) or latest (max) clock arrival at a register's clock pin, in ns
proc clock_arrival {pin_name side} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        fail "no pin $pin_name"
    }
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
    }
    $paths finish
    if {![llength $times]} {
        fail "no clock arrival at $pin_name"
    }
    set value [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    return [sta::time_sta_ui $value]
}

# Setup time of a register's D pin: the library's check on the worst path to it, read from the
# path report
proc setup_time {register} {
    set d [get_pins -quiet $register/D]
    if {[llength $d] != 1} {
        fail "no D pin on $register"
    }
    sta::redirect_string_begin
    report_checks -to $d -path_delay max -format full -digits 4
    set report [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $report -> setup]} {
        fail "no library setup time in the path report to $register/D"
    }
    return [expr {-$setup}]
}

proc registers_like {pattern count} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != $count} {
        fail "[llength $found] cells match $pattern, not $count"
    }
    return $found
}

set phase_sync [registers_like {u_stats_window/u_phase_sync/stage1_q*} 3]
set report_regs [registers_like {u_stats_window/report_out_q*} 4]
set window_sync [registers_like {u_window_sync/stage1_q*} 4]

# Reset path: pin to each phase synchronizer's D, through stats_phase's outputs
set reset_worst ""
foreach register $phase_sync {
    set name [get_full_name $register]
    # The synchronizer's D is the register file's phase, so a path from the reset pin to it runs
    # through a phase register's clear; the register is named from the path.
    set path [lindex [find_timing_paths -from [get_ports rst_fabric_n] -to [get_pins $name/D] \
        -path_delay max -unconstrained -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no path from rst_fabric_n to $name/D"
    }
    # The reset pin's arrival is 0 (its input delay), so the end's arrival is the delay.
    set points [get_property $path points]
    if {[get_property [lindex $points 0] arrival] != 0} {
        fail "the reset pin's arrival is [get_property [lindex $points 0] arrival] ns, not 0"
    }
    set through ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        if {[string match */RESET_B $pin]} {
            set through [get_full_name [get_cells -of_objects [get_property $point pin]]]
        }
    }
    if {![string match u_registers/* $through]} {
        fail "the path from rst_fabric_n to $name/D runs through no register file clear"
    }
    set delay [get_property [lindex $points end] arrival]
    set setup [setup_time $name]
    set clock [clock_arrival $name/CLK min]
    set total [expr {$delay + $setup - $clock}]
    puts [format "reset  %-44s through %s: path %.3f setup %.3f clk_sample %.3f: %.3f ns" $name $through $delay $setup $clock $total]
    if {$reset_worst eq "" || $total > $reset_worst} {
        set reset_worst $total
        set reset_parts [list $delay $setup $clock]
    }
}

# Report path: each report_out_q to its u_window_sync stage
set report_worst ""
foreach register $window_sync {
    set name [get_full_name $register]
    set path [lindex [find_timing_paths -from $report_regs -to [get_pins $name/D] -path_delay max \
        -unconstrained -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no path from report_out_q to $name/D"
    }
    # The path starts at the launching register's output, whose arrival counts its clock's late
    # arrival and its clock to output.
    set points [get_property $path points]
    set start [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    set arrival [get_property [lindex $points end] arrival]
    set launch [clock_arrival $start/CLK max]
    set delay [expr {$arrival - $launch}]
    set setup [setup_time $name]
    set clock [clock_arrival $name/CLK min]
    set total [expr {$arrival + $setup - $clock}]
    puts [format "report %-50s from %s: clk_sample %.3f path %.3f setup %.3f clk_fabric %.3f: %.3f ns" \
        $name $start $launch $delay $setup $clock $total]
    if {$report_worst eq "" || $total > $report_worst} {
        set report_worst $total
        set report_parts [list $launch $delay $setup $clock]
    }
}

set fabric [period clk_fabric]
set sample [period clk_sample]
set rtl [expr {5 * $fabric - 6 * $sample}]
set margin [expr {$rtl - $reset_worst - $report_worst}]
set out [open $::env(RESET_OUT) w]
puts $out [format "rtl_margin\t%.3f\t5 x %.3f - 6 x %.3f ns" $rtl $fabric $sample]
puts $out [format "reset\t%.3f\tpath %.3f, setup %.3f, clk_sample at the stage %.3f" $reset_worst {*}$reset_parts]
puts $out [format "report\t%.3f\tclk_sample at report_out_q %.3f, clock to output and path %.3f, setup %.3f, clk_fabric at the stage %.3f" $report_worst {*}$report_parts]
puts $out [format "margin\t%.3f" $margin]
close $out
puts [format "reset_margin: RTL %.3f ns, reset %.3f ns, report %.3f ns, margin %.3f ns" $rtl $reset_worst $report_worst $margin]
if {$margin <= 0} {
    fail [format "the margin is %.3f ns" $margin]
}
puts "reset_margin: PASS"
