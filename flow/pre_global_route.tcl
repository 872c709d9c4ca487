# Before global routing: antenna diodes beside every SRAM input and every gate that an SRAM
# output drives (flow/macro_diodes.tcl), legalized around the placed cells, with their supplies

source $::env(FLOW_DIR_PROJECT)/macro_diodes.tcl
set added [macro_diodes macro_diode]
detailed_placement
check_placement -verbose
macro_diodes_report $added
global_connect
