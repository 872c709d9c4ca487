# SRAM output buffers and scan chains by location, then supplies of the cells that placement added

# The buffers go in ahead of the chain edits, on fresh placement parasitics. Inserted after
# them, the first buffer stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
source $::env(FLOW_DIR_PROJECT)/macro_outputs.tcl

# The constraints time each chain's ports on its clock, so the split comes from them.
set channel [open $::env(CONSTRAINTS_FILE)]
set constraints [read $channel]
close $channel
if {![regexp -line {^set scan_chains ([0-9]+)$} $constraints -> scan_chains] ||
    ![regexp -line {^set sample_chains ([0-9]+)$} $constraints -> sample_chains]} {
    utl::error FLW 934 "no scan chain split in $::env(CONSTRAINTS_FILE)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 400
set band_height 20.0

# The cell output that drives a net, or the input port that does: {pin ITERM} or {port BTERM}
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# A single-input cell passes its net through (port buffers, clock buffers)
proc through_buffer {iterm} {
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    while {$pin ne "" && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lassign [net_driver [$pin getNet]] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind ne "pin"} {
            break
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        set pin [expr {$gate_clock ne "NULL" ? $gate_clock : [through_buffer $driver]}]
    }
    return unknown
}

# Flops by clock domain
# Spare flops stay out of the chains until a metal change puts one to use.
set domains {clk_sample {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_port $inst]
    if {![dict exists $domains $domain]} {
        utl::error FLW 930 "scan flop [$inst getName] is clocked from $domain, not from a clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $domain [list [$inst getName] $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Chain order
# Each domain is cut along the strip into slices of equal count, one chain a slice, and each
# slice is walked in 20 um bands up the strip, alternating direction, so that neighbours are
# close. A chain must not end on a synchronizer's first stage, so such a tail swaps inward.
set chains {}
foreach {domain first count} [list clk_sample 0 $sample_chains clk_fabric $sample_chains [expr {$scan_chains - $sample_chains}]] {
    set flops [lsort -real -index 2 [dict get $domains $domain]]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]
    # An overlong chain is stitched anyway, so that placement goes on, and the floorplan check fails it.
    if {$per_chain > $max_length} {
        utl::warn FLW 931 "$domain has [llength $flops] scan flops, more than $count chains of $max_length"
    }
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set ordered {}
        foreach flop $slice {
            set band [expr {int([lindex $flop 3] / $band_height)}]
            set key [expr {$band % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
            lappend ordered [list $band $key [lindex $flop 1] [lindex $flop 0]]
        }
        set ordered [lsort -real -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set order [lmap entry $ordered { lindex $entry 2 }]
        set last [expr {[llength $order] - 1}]
        for {set tail $last} {$tail > 0 && [string match *stage1_q* [[lindex $order $tail] getName]]} {incr tail -1} {}
        if {$tail != $last} {
            set order [linsert [lreplace $order $tail $tail] 0 [lindex $order $tail]]
        }
        dict set chains [expr {$first + $index}] $order
    }
}

# Stitching
# scan_in feeds the first flop, each Q feeds the next SCD, and the last Q takes over the
# scan_out gate input that the RTL tied to scan_in.
set made 0
dict for {chain order} $chains {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set sinks [lmap iterm [$in_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] == 1 && [through_buffer [lindex $sinks 0]] ne ""} {
        foreach pin [[[lindex $sinks 0] getInst] getITerms] {
            if {[$pin isOutputSignal]} {
                set in_net [$pin getNet]
            }
        }
    }
    lassign [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind out_driver
    while {$kind eq "pin" && [through_buffer $out_driver] ne ""} {
        lassign [net_driver [[through_buffer $out_driver] getNet]] kind out_driver
    }
    if {$kind ne "pin"} {
        utl::error FLW 935 "scan_out\[$chain\] has no driving gate"
    }
    set tail_pin ""
    foreach pin [[$out_driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $in_net} {
            set tail_pin $pin
        }
    }
    if {$tail_pin eq ""} {
        utl::error FLW 932 "no scan_out gate input on scan_in\[$chain\] for chain $chain"
    }
    $tail_pin disconnect
    set previous $in_net
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_$made"]
            $output connect $previous
            incr made
        }
    }
    $tail_pin connect $previous
}
set lengths [lmap {chain order} $chains { llength $order }]
utl::info FLW 933 "stitched [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Supplies
global_connect
