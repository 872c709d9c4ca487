# CI checks on the placed database: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
set passed 0
set failed 0

proc verdict {ok rule detail} {
    upvar passed passed failed failed
    if {$ok} {
        puts "PASS $rule: $detail"
        incr passed
    } else {
        puts "FAIL $rule: $detail"
        incr failed
    }
}

# Constraints as committed, in this mode
# A name that matches nothing only warns in OpenSTA, so every warning or error while
# reading counts as a failure.
set ::env(SIGNOFF_MODE) $mode
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC)} message]
set read_log [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $read_log]
if {$read_error} {
    lappend complaints $message
}
verdict [expr {[llength $complaints] == 0}] "sdc_$mode" \
    [expr {[llength $complaints] ? [join $complaints "; "] : "read without warnings"}]

utl::redirectStringBegin
check_setup -verbose
set setup_log [split [string trim [utl::redirectStringEnd]] "\n"]
verdict [expr {[llength $setup_log] == 0}] "constrained_$mode" \
    [expr {[llength $setup_log] ? [join [lrange $setup_log 0 5] "; "] : "check_setup is clean"}]

if {$mode eq "func"} {
    # Macros: placed, inside the core, on the manufacturing grid, no overlap
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the [expr {double($grid) / $dbu}] um grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    verdict [expr {[llength $macros] > 0 && [llength $faults] == 0}] macros \
        [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros legal"}]

    # Supplies: every supply pin on a supply net, and each net's grid whole
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict [expr {[llength $open_pins] == 0}] supply_pins \
        [expr {[llength $open_pins] ? "[llength $open_pins] open, first [lrange $open_pins 0 4]" : "every supply pin on its net"}]
    # Before legalization the cells stand off the rails, so only the grid itself is checked.
    set site [[lindex [$block getRows] 0] getSite]
    set core [$block getCoreArea]
    set legal 1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE" && (([$box xMin] - [$core xMin]) % [$site getWidth] ||
            ([$box yMin] - [$core yMin]) % [$site getHeight])} {
            set legal 0
            break
        }
    }
    set grid_options [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        utl::redirectStringBegin
        set grid_error [catch {check_power_grid -net $net {*}$grid_options} message]
        set grid_log [utl::redirectStringEnd]
        set complaints [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) PSM-[0-9]+\].*$} $grid_log]
        if {$grid_error} {
            lappend complaints $message
        }
        verdict [expr {[llength $complaints] == 0}] "grid_$net" \
            [expr {[llength $complaints] ? [join [lrange $complaints 0 4] "; "] : "check_power_grid $grid_options is clean"}]
    }
}

puts "check_place: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
