# Known bad reset: the register behind gr_valid is left without reset

set block [ord::get_db_block]

# follow gr_valid back through its port buffer to the register
set net [[$block findBTerm gr_valid] getNet]
set register ""
for {set step 0} {$step < 8 && $register eq ""} {incr step} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm RESET_B] ne "NULL"} {
            set register $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}
if {$register eq ""} {
    utl::error FLW 952 "no register behind gr_valid"
}

# RESET_B tied high
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] bad_reset_tie]
set tie_net [odb::dbNet_create $block bad_reset_high]
[$tie findITerm L_HI] connect $tie_net
set reset [$register findITerm RESET_B]
$reset disconnect
$reset connect $tie_net
utl::info FLW 953 "reset of [$register getName] behind gr_valid tied high"
