# Before global routing: antenna diodes beside every SRAM input and every gate that an SRAM
# output drives (flow/macro_diodes.tcl), each on free sites near its pin with the placed cells
# legalized around them, and their supplies. A second call gives a diode of its own to each
# gate that the legalizer moved away from its diode. A diode that stands beyond reach of its
# target fails the stage.

source $::env(FLOW_DIR_PROJECT)/macro_diodes.tcl
set added [macro_diodes macro_diode 0]
macro_diodes_legalize $added
set moved [macro_diodes macro_diode 1]
macro_diodes_legalize $moved
macro_diodes_report [concat $added $moved] 1
global_connect
