# Writes the change file of release 1.2 (TAP_HOLD resets to 0x04) for one revision, from that
# revision's release 1.1 final database (make metal-changes; the drop: make dropout-metal-changes).
# Ambriza-RAW specification, section "Metal-only change", gives the edit; this script finds the
# names that the revision's flow gave the cells and nets around the register bit, since the
# flow's repairs (hold delays, buffers) name them differently in each revision and build.
#
# The bit tap_hold[1] is stored inverted in a flop that resets to 0. Its output feeds the scan
# link, the hold term of its own next-state logic and, through one or more buffers, an inverter
# that drives the net tap_hold[1] to the lanes and the read-back. The change makes the flop store
# the bit true: a spare inverter at D, the hold term moved to the inverter's output (which then
# carries the stored value inverted, as the flop's output used to), and a spare inv_4 after that
# inverter to drive the bit's loads. The scan link stays on the flop's output.
#
# Input: CHANGES_DB (database), CHANGES_OUT (file to write), CHANGES_REVISION (base or dropout).

read_db $::env(CHANGES_DB)
set block [ord::get_db_block]
set revision [expr {$::env(CHANGES_REVISION) eq "dropout" ? "final drop" : $::env(CHANGES_REVISION)}]

proc fail {message} {
    puts stderr "tap_hold_changes: $message"
    exit 1
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return [lsort -command compare_pins $result]
}

proc compare_pins {a b} {
    return [string compare [pin_name $a] [pin_name $b]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# The register bit
set flop [$block findInst {u_registers/tap_hold\[1\]$_DFFE_PN1P_}]
if {$flop eq "NULL"} {
    fail "no register u_registers/tap_hold\\\[1\\\]\$_DFFE_PN1P_ in $::env(CHANGES_DB)"
}
set d_net [[$flop findITerm D] getNet]
set q_net [[$flop findITerm Q] getNet]
set bit_net [$block findNet {tap_hold\[1\]}]
if {$d_net eq "NULL" || $q_net eq "NULL" || $bit_net eq "NULL"} {
    fail "the register's D, Q or the net tap_hold\\\[1\\\] is missing"
}

# The inverter that drives the bit, and the buffers between it and the flop
set inverter [driver $bit_net]
if {$inverter eq "NULL" || ![string match sg13g2_inv_* [master_of $inverter]]} {
    fail "tap_hold\\\[1\\\] is not driven by an inverter"
}
set chain {}
set net [[[$inverter getInst] findITerm A] getNet]
while {$net ne $q_net} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [master_of $source]]} {
        fail "between the register and the bit's inverter, [$net getName] is not driven by a buffer"
    }
    set chain [linsert $chain 0 [list [[$source getInst] findITerm A] $net]]
    set net [[[$source getInst] findITerm A] getNet]
    if {[llength $chain] > 4} {
        fail "more than four buffers between the register and the bit's inverter"
    }
}

# The register's other loads: the scan link (a scan data pin) and the hold term
set first_buffer [lindex $chain 0 0]
set hold_term {}
set scan_link {}
foreach load [loads $q_net] {
    if {$load eq $first_buffer || ($first_buffer eq "" && [$load getInst] eq [$inverter getInst])} {
        continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan_link $load
    } else {
        lappend hold_term $load
    }
}
if {[llength $hold_term] != 1 || [llength $scan_link] > 1} {
    fail "the register's output has [llength $hold_term] loads besides the buffers and the scan link, not one hold term"
}
set hold_term [lindex $hold_term 0]
set bit_loads [loads $bit_net]
if {[llength $bit_loads] == 0} {
    fail "tap_hold\\\[1\\\] has no load"
}

# The nearest island whose inv_0 and inv_2 (the inv_4) are free
set box [$flop getBBox]
set fx [expr {([$box xMin] + [$box xMax]) / 2.0}]
set fy [expr {([$box yMin] + [$box yMax]) / 2.0}]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_inv_0$} [$inst getName] -> island]} {
        continue
    }
    set free 1
    foreach name [list ${island}_inv_0 ${island}_inv_2] {
        set spare [$block findInst $name]
        if {$spare eq "NULL" || [[$spare findITerm Y] getNet] ne "NULL"} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set sbox [$inst getBBox]
    set distance [expr {hypot(([$sbox xMin] + [$sbox xMax]) / 2.0 - $fx, ([$sbox yMin] + [$sbox yMax]) / 2.0 - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $island
        set best_distance $distance
    }
}
if {$best eq ""} {
    fail "no island with a free inv_0 and inv_2"
}
set dbu [$block getDbUnitsPerMicron]

# The file
set flop_name [$flop getName]
set inverter_name [[$inverter getInst] getName]
set lines {}
lappend lines "# Release 1.2 of the $revision: TAP_HOLD resets to 0x04 (Ambriza-RAW specification,"
lappend lines "# section \"Metal-only change\"), on its release 1.1 final database."
lappend lines "# Generated by flow/tap_hold_changes.tcl (make [expr {$revision eq "base" ? "metal-changes" : "dropout-metal-changes"}]) from that database; do not edit."
lappend lines "#"
lappend lines "# The register bit tap_hold\[1\] was stored inverted in a flop that resets to 0. Its output"
lappend lines "# ([$q_net getName]) feeds the scan link, the hold term of its next-state logic ([pin_name $hold_term])"
lappend lines "# and, through [llength $chain] buffer(s) and the inverter $inverter_name, the net tap_hold\[1\] to the lanes"
lappend lines "# and the read-back. From here the flop stores the bit true: a spare inverter turns the"
lappend lines "# next-state logic's output ([$d_net getName]) round at D, the hold term moves to the output of"
lappend lines "# $inverter_name, which now carries the bit inverted as the stored value used to be, and a spare"
lappend lines "# inv_4 after $inverter_name drives the bit's loads. Island $best is [format %.1f [expr {$best_distance / $dbu}]] um from the register."
lappend lines ""
lappend lines "# spares and new nets"
lappend lines "use ${best}_inv_0"
lappend lines "use ${best}_inv_2"
lappend lines "net eco_tap_hold_1_d"
lappend lines "net eco_tap_hold_1"
lappend lines ""
lappend lines "# cuts"
lappend lines "disconnect $flop_name/D"
lappend lines "disconnect ${best}_inv_0/A"
lappend lines "disconnect ${best}_inv_2/A"
lappend lines "disconnect [pin_name $hold_term]"
foreach load $bit_loads {
    lappend lines "disconnect [pin_name $load]"
}
lappend lines ""
lappend lines "# new connections"
lappend lines "connect ${best}_inv_0/A [$d_net getName]"
lappend lines "connect ${best}_inv_0/Y eco_tap_hold_1_d"
lappend lines "connect $flop_name/D eco_tap_hold_1_d"
lappend lines "connect [pin_name $hold_term] [$bit_net getName]"
lappend lines "connect ${best}_inv_2/A [$bit_net getName]"
lappend lines "connect ${best}_inv_2/Y eco_tap_hold_1"
foreach load $bit_loads {
    lappend lines "connect [pin_name $load] eco_tap_hold_1"
}
lappend lines ""
lappend lines "# what stays"
lappend lines "expect $flop_name/Q [$q_net getName]"
foreach link $chain {
    lassign $link pin net
    lappend lines "expect [pin_name $pin] [[$pin getNet] getName]"
}
lappend lines "expect $inverter_name/A [[[[$inverter getInst] findITerm A] getNet] getName]"
lappend lines "expect $inverter_name/Y [$bit_net getName]"
if {[llength $scan_link]} {
    lappend lines "expect [pin_name [lindex $scan_link 0]] [$q_net getName]"
}

set channel [open $::env(CHANGES_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "tap_hold_changes: wrote $::env(CHANGES_OUT) (island $best, [llength $chain] buffer(s), [llength $bit_loads] loads of the bit)"
