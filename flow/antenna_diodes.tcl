# Antenna diodes on the routed database after the ECO, as a pass of its own
#
# Each ECO pass repairs antennas once after its detailed routing (flow/eco_detail_route.tcl),
# and a net can still stand over the rule after it. This pass reads the router's antenna check,
# puts one sg13g2_antennanp beside every gate pin that the check names on a net over the rule,
# and puts one beside every SRAM input and every gate that an SRAM output drives that has
# none on its net within reach (flow/macro_diodes.tcl), on free sites, since the repairs after
# global routing move pins to new nets and add gates there; one that finds no free site within
# reach is reported and left to the strict antenna check on the GDS. It legalizes the new cells
# around the rest and gives the changed nets new guides, so that the pass's detailed routing
# (which repairs again) routes them; the clock nets' non-default rule needs the guides that
# guide_changed gives.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
source $::env(FLOW_DIR_PROJECT)/macro_diodes.tcl
load_routed antenna_diodes func

set block [ord::get_db_block]
set masters [cell_masters]
set before [net_pins]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report $::env(REPORTS_DIR)/antenna_diodes_check.log
set violations [check_antennas -report_file $report]
utl::info FLW 926 "$violations nets over the antenna rule before the diodes"

# Pins named under a violating net in the check's report
set pins {}
set net ""
set channel [open $report]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        continue
    }
    if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst_name pin_name]} {
        lappend pins [list $net $inst_name $pin_name]
    }
}
close $channel
if {$violations > 0 && [llength $pins] == 0} {
    utl::error FLW 927 "the antenna check counts $violations nets but its report names no pin"
}

set added 0
foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 928 "antenna pin $inst_name/$pin_name: no such instance"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_$added"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
}
utl::info FLW 929 "$added antenna diodes beside the gate pins of [llength [lsort -unique [lmap p $pins {lindex $p 0}]]] nets"
set macro_added [macro_diodes macro_diode_eco 1]

place_changed $masters
macro_diodes_report $macro_added 0
guide_changed $before
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
