# Register groups of the clock trees, their arrivals, and delay chains at their roots

set ::ambriza(gate_masters) {sg13g2_slgcp_1 sg13g2_lgcp_1}
if {![info exists ::ambriza(delay_cells)]} {
    set ::ambriza(delay_cells) 0
}

proc ::ambriza_single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Register clock pins below a root pin, through buffers only (a gate starts a group of its own)
proc ::ambriza_group_pins {root_iterm} {
    set inst [$root_iterm getInst]
    set master [[$inst getMaster] getName]
    set pins {}
    if {$master in $::ambriza(gate_masters)} {
        set front [list [[$inst findITerm GCLK] getNet]]
    } else {
        set front [list [::ambriza_single_output $inst]]
    }
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {[$load_master isBlock] || ([$load_master getName] in $::ambriza(gate_masters))} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$load getName]/CLK"
            } elseif {[string match sg13g2_buf_* [$load_master getName]] ||
                      [string match sg13g2_dlygate* [$load_master getName]] ||
                      [string match sg13g2_inv_* [$load_master getName]]} {
                lappend front [::ambriza_single_output $load]
            }
        }
    }
    return $pins
}

# Arrival of the rising clock edge at a pin at the slow corner, midway between early and late
# as sign-off takes it
proc ::ambriza_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow } [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Delay cells for a gap: a delay cell for each 0.6 ns, then a buffer for each 0.13 ns, as
# measured on global-route parasitics at the slow corner. A gap below half a buffer gets none.
proc ::ambriza_delay_cells {gap} {
    set cells [lrepeat [expr {int($gap / 0.6e-9)}] sg13g2_dlygate4sd3_1]
    set rest [expr {$gap - 0.6e-9 * [llength $cells]}]
    lappend cells {*}[lrepeat [expr {int(round($rest / 0.13e-9))}] sg13g2_buf_4]
    return $cells
}

# A chain of the cells ahead of a pin, placed beside the pin's instance
proc ::ambriza_add_delay {iterm cells prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach cell $cells {
        set name "${prefix}_$::ambriza(delay_cells)"
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name "${name}_net" \
            -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        incr ::ambriza(delay_cells)
    }
}

# Register groups below the ribs, as {root pins lead}: every clock gate's clock input and every
# buffer input on a rib roots the registers below it, and each SRAM clock pin is a group of its
# own, to be clocked the given lead ahead of its clock's registers
proc ::ambriza_clock_groups {sram_lead} {
    set block [ord::get_db_block]
    set gate_masters $::ambriza(gate_masters)

    set roots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $gate_masters} {
            lappend roots [$inst findITerm CLK]
        }
    }
    foreach clock {clk_sample clk_fabric} {
        for {set index 0} {[set rib [$block findNet "${clock}_rib_$index"]] ne "NULL"} {incr index} {
            foreach iterm [$rib getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
                    ![string match *_sram_* [[$iterm getInst] getName]]} {
                    lappend roots $iterm
                }
            }
        }
    }
    set groups {}
    foreach root $roots {
        set pins [::ambriza_group_pins $root]
        if {[llength $pins]} {
            lappend groups [list $root $pins 0.0]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match clk_*_sram_* [$inst getName]]} {
            continue
        }
        foreach iterm [[::ambriza_single_output $inst] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend groups [list [$inst findITerm A] \
                    [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $sram_lead]
            }
        }
    }
    return $groups
}

# Mean late arrival of each group of registers, as {root mean clock lead}
proc ::ambriza_group_means {groups} {
    sta::find_timing
    set means {}
    foreach group $groups {
        lassign $group root pins lead
        set times {}
        foreach pin $pins {
            set arrival [::ambriza_arrival $pin]
            if {$arrival ne ""} {
                lappend times $arrival
            }
        }
        if {[llength $times]} {
            set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
            lappend means [list $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $clock $lead]
        }
    }
    return $means
}

# Subgroups of the register groups: the registers below each buffer of a group's first stage.
# A gate drives its first stage through the strong buffer beside it.
proc ::ambriza_subgroups {groups} {
    set subgroups {}
    foreach group $groups {
        lassign $group root pins lead
        if {$lead != 0.0} {
            continue
        }
        set inst [$root getInst]
        if {[[$inst getMaster] getName] in $::ambriza(gate_masters)} {
            set inst [[lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] 0] getInst]
        }
        foreach iterm [[::ambriza_single_output $inst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                set child_pins [::ambriza_group_pins $iterm]
                if {[llength $child_pins]} {
                    lappend subgroups [list $iterm $child_pins 0.0]
                }
            }
        }
    }
    return $subgroups
}
