# Parasitics of a routed database for each corner, in a session of their own

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) 5_1_grt.sdc

# The platform's setRC.tcl, which every stage sources for its estimates, sets the via
# resistances ten times below the technology LEF's, and the database keeps them. Extraction
# must see the LEF's values, as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules are nominal only. The slow corner takes 1.12 times their capacitance and the
# fast corner 0.88 times, resistance unchanged, which is sign-off's reading of max and min RC.
# adjust_rc scales from the extracted values each time, never from the last adjustment.
set scales {slow 1.12 fast 0.88}
foreach corner $::env(CORNERS) {
    if {![dict exists $scales $corner]} {
        utl::error FLW 980 "no capacitance scale for corner $corner"
    }
    set scale [dict get $scales $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)_$corner.spef
}
