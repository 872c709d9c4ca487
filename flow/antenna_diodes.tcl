# Antenna diodes on the routed database after the ECO, as a pass of its own
#
# Each ECO pass repairs antennas once after its detailed routing (flow/eco_detail_route.tcl).
# In run 38's base the last pass found one net over the rule (lane 0's scan-enable net to its
# settings and start-queue clock gates), inserted a diode, routed again and still left the net
# over it; sign-off failed it (ratio 245.76 on Metal3, at most 200). This pass reads the
# router's antenna check, puts one sg13g2_antennanp beside every gate pin that the check names
# on a net over the rule, legalizes the new cells around the rest, and gives the nets new
# guides, so that the pass's detailed routing (which repairs again) routes them. A plain
# detailed_route in a session of its own, tried first on that database, left 21 clock nets
# open, which the route check caught: the clock nets' non-default rule needs the guides that
# guide_changed gives.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR_PROJECT)/eco_route.tcl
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

place_changed $masters
guide_changed $before
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
