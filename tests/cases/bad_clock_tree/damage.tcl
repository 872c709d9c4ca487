# Known bad clock tree: delay cells ahead of one clock gate and the log's clock buffer

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc delay_ahead {pin count} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name "bad_delay_$::inserted" -net_name "bad_delay_net_$::inserted"
        incr ::inserted
    }
}
set inserted 0

set gate [$block findInst {g_lane\[2\].u_lane/u_sample/u_datapath_gate/u_cell}]
if {$gate eq "NULL"} {
    utl::error FLW 970 "no datapath clock gate in lane 2"
}
delay_ahead "[$gate getName]/CLK" 3

set log [$block findInst u_log/u_ram/u_macro]
if {$log eq "NULL"} {
    utl::error FLW 971 "no log SRAM"
}
foreach iterm [[[$log findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        delay_ahead "[[$iterm getInst] getName]/A" 1
    }
}

detailed_placement
write_db $::env(BAD_DB)
