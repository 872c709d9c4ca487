# A timing model as an integrator reads it: one cell whose pins are the abstract's

read_liberty $::env(VIEWS_LIBERTY)
set cells [get_lib_cells -quiet */$::env(VIEWS_CELL)]
if {[llength $cells] != 1} {
    error "$::env(VIEWS_LIBERTY) holds [llength $cells] cells named $::env(VIEWS_CELL)"
}
set cell [lindex $cells 0]

# Pin names bit by bit
set bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [[$members next] name]
        }
        $members finish
    } else {
        lappend bits [$port name]
    }
}
$ports finish

set lef [open $::env(VIEWS_LEF)]
set abstract [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $lef]] { set name }]]
close $lef
if {[lsort $bits] ne $abstract} {
    error "pins differ from the abstract's: [llength $bits] against [llength $abstract]"
}
set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} {
    error "$::env(VIEWS_LIBERTY) has no timing arcs"
}
puts "LIBERTY [file tail $::env(VIEWS_LIBERTY)]: cell [get_name $cell], [llength $bits] pins as in the abstract, $arcs timing arc sets"
