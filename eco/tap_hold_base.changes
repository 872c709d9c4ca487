# Release 1.2 of the base: TAP_HOLD resets to 0x04 (Ambriza-RAW specification, section
# "Metal-only change"), on release 1.1's final database.
#
# The register bit tap_hold[1] was stored inverted in a flop that resets to 0. Its output
# (_0061_) feeds the scan link, the hold term of its next-state logic (_3779_/B) and, through
# the hold buffer hold31175 and the inverter _2018_, the net tap_hold[1] to the lanes and the
# read-back. From here the flop stores the bit true: a spare inverter turns the next-state
# logic's output (_0172_) round at D, the hold term moves to the output of _2018_, which now
# carries the bit inverted as the stored value used to be, and a spare inv_4 after _2018_
# drives the bit's loads.

# spares and new nets
use spare_b1_03_inv_0
use spare_b1_03_inv_2
net eco_tap_hold_1_d
net eco_tap_hold_1

# cuts
disconnect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D
disconnect spare_b1_03_inv_0/A
disconnect spare_b1_03_inv_2/A
disconnect u_registers/_3779_/B
disconnect place22285/A
disconnect g_lane\[0\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D
disconnect g_lane\[1\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D
disconnect u_registers/_3368_/A2

# new connections
connect spare_b1_03_inv_0/A u_registers/_0172_
connect spare_b1_03_inv_0/Y eco_tap_hold_1_d
connect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D eco_tap_hold_1_d
connect u_registers/_3779_/B tap_hold\[1\]
connect spare_b1_03_inv_2/A tap_hold\[1\]
connect spare_b1_03_inv_2/Y eco_tap_hold_1
connect place22285/A eco_tap_hold_1
connect g_lane\[0\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D eco_tap_hold_1
connect g_lane\[1\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D eco_tap_hold_1
connect u_registers/_3368_/A2 eco_tap_hold_1

# what stays
expect u_registers/tap_hold\[1\]$_DFFE_PN1P_/Q u_registers/_0061_
expect u_registers/hold31175/A u_registers/_0061_
expect u_registers/_2018_/A u_registers/net31174
expect u_registers/_2018_/Y tap_hold\[1\]
