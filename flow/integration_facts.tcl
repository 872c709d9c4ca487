# Outline, pins, supply shapes and macros of the final database, for the integration notes

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
set facts [open $::env(INTEGRATION_FACTS) w]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $facts "die\t[um [$die xMax]]\t[um [$die yMax]]"
puts $facts "core\t[um [$core xMin]]\t[um [$core yMin]]\t[um [$core xMax]]\t[um [$core yMax]]"

# Signal pins by edge, supply shapes by net
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$port getSigType] in {POWER GROUND}} {
                puts $facts "supply\t[$port getName]\t$layer\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } else {
                utl::error FLW 985 "pin [$port getName] does not touch the die edge"
            }
            puts $facts "pin\t[$port getName]\t[string tolower [$port getIoType]]\t$edge\t$layer\t[um $x]\t[um $y]"
        }
    }
}

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $facts "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[$inst getOrient]"
    }
}
close $facts
