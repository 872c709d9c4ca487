# Timing model of one corner, functional mode

set corner $::env(VIEWS_CORNER)
set libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
read_spef $out/${design}_$corner.spef

# Port drivers stay out of the model, because write_timing_model counts a port's driving
# cell into every arc, the clock ports' too.
set stand_alone [open $out/${design}_func_$corner.sdc]
set model_sdc $out/logs/model_$corner.sdc
set model [open $model_sdc w]
foreach line [split [read $stand_alone] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $model $line
    }
}
close $stand_alone
close $model
read_sdc $model_sdc

if {![regexp {sg13g2_stdcell_(\w+)\.lib} $libs -> corner_name]} {
    utl::error FLW 981 "no standard cell Liberty among $libs"
}
write_timing_model -library_name ${design}_$corner_name $out/${design}_$corner.lib
