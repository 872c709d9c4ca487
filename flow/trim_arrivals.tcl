# Clock arrival of every register at the slow corner (midway between early and late, as the
# trim takes it), with the cells of its clock path from the register back to the pin, on an ECO
# database and its extraction (make trim-arrivals). flow/trim_shift.py compares two such lists.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
source $::env(FLOW_DIR_PROJECT)/clock_groups.tcl
load_routed trim_arrivals func
sta::find_timing

set out [open $::env(ARRIVALS_FILE) w]
set count 0
foreach register [all_registers -edge_triggered] {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set arrival [::ambriza_arrival [get_full_name $clock_pin]]
    if {$arrival eq ""} {
        utl::error FLW 978 "[get_full_name $clock_pin]: no clock arrival at the slow corner"
    }
    set chain {}
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    while {$net ne "NULL" && [llength $chain] < 80} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain "[$inst getName]:[[$inst getMaster] getName]"
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    puts $out "[get_full_name $clock_pin] [format %.4f [expr {$arrival * 1e9}]] [join $chain ,]"
    incr count
}
close $out
utl::info FLW 979 "$count registers written to $::env(ARRIVALS_FILE)"
