# Netlists, LEF abstract and parasitics of the final database

source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)

# Netlists
# The one without supply pins leaves out fill, tap and other cells with no logic.
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# LEF abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Parasitics
# The flow's database holds a tenth of the kit's via resistances, so the kit's values from
# its technology LEF go back in before extraction, as for sign-off's parasitics.
set tech_lef [open $::env(VIEWS_TECH_LEF)]
set tech_text [read $tech_lef]
close $tech_lef
set cuts 0
foreach {match layer body} [regexp -all -inline {LAYER (\S+)\s+TYPE\s+CUT ;(.*?)END \1} $tech_text] {
    if {[regexp {RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    }
}
if {$cuts == 0} {
    utl::error FLW 980 "no cut resistance in $::env(VIEWS_TECH_LEF)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
