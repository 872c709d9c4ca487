# Known bad scan netlist: the first flop of chain 5 loses its scan enable

set block [ord::get_db_block]
set chain 5

# follow scan_in through its port buffer to the first scan flop
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set head ""
while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            set head [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$head eq "" && $next eq ""} {
        utl::error FLW 950 "no scan flop behind scan_in\[$chain\]"
    }
    if {$head eq ""} {
        set net $next
    }
}

# SCE tied low, so the flop takes its functional input while the chain shifts
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_tie]
set tie_net [odb::dbNet_create $block bad_scan_enable]
[$tie findITerm L_LO] connect $tie_net
set enable [$head findITerm SCE]
$enable disconnect
$enable connect $tie_net
utl::info FLW 951 "scan enable of [$head getName] on chain $chain tied low"
