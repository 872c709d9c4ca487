# Verilog netlist of a placed database for simulation

read_db $::env(SIM_DB)

# a known bad case edits the design in memory before it is written
if {[info exists ::env(SIM_EDIT)] && $::env(SIM_EDIT) ne ""} {
    source $::env(SIM_EDIT)
}

write_verilog $::env(SIM_NETLIST)
