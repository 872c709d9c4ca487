# Stand-alone constraints of one mode at one corner, from the project's constraints on the
# final database, with only that corner loaded

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DB)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}

# The project's constraints as sign-off reads them, with the tree built
set mode $::env(VIEWS_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(VIEWS_PROJECT_SDC)
set_propagated_clock [all_clocks]

# Port delays count from the register that at_mean_arrival picked for each clock at this
# corner, as a reference pin.
if {[llength $corners] != 1} {
    utl::error FLW 982 "stand-alone constraints take one corner, not: $corners"
}
set sdc $out/${design}_${mode}_$corners.sdc
write_sdc -no_timestamp -digits 6 $sdc.part
set part [open $sdc.part]
set body [read $part]
close $part
set stand_alone [open $sdc w]
puts $stand_alone "# $design constraints for mode $mode at corner $corners of revision $::env(VIEWS_REVISION), written by flow/views_sdc.tcl"
puts $stand_alone "# from [file tail $::env(VIEWS_PROJECT_SDC)] on the final database. Port delays count from the reference pins named in them."
puts -nonewline $stand_alone $body
close $stand_alone
file delete $sdc.part
