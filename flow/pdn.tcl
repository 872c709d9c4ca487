# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 stripes, which are also the block's supply pins.
# TopMetal2 belongs to the chip grid and stays empty. Metal5 runs parallel to the rails, so
# a strap there would feed only the rail beneath it, and the logic area gets none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grids
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4 over the whole
# macro, so Metal5 straps across them reach every pin and meet the TopMetal1 stripes.
# A 30 um pitch leaves most of Metal5, the only signal layer over the macros, to wiring.
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    define_pdn_grid -name $master -macro -cells $master -grid_over_boundary -voltage_domains CORE
    add_pdn_stripe -grid $master -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
