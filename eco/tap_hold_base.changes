# Release 1.2 of the base: TAP_HOLD resets to 0x04 (Ambriza-RAW specification, section
# "Metal-only change"), on release 1.1's final database.
#
# The register bit tap_hold[1] was stored inverted in a flop that resets to 0, with the inverter
# _2018_ driving the bit to the lanes and the read-back. From here the flop stores the bit true:
# a spare inverter turns its next-state logic's output (_0172_) round at D, the flop drives the
# bit's net, and _2018_ moves behind it to drive the hold term (_3779_/B) and the scan link,
# which must still see the stored value inverted.

# spare and new net
use spare_b1_03_inv_0
net eco_tap_hold_1_d

# cuts
disconnect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D
disconnect u_registers/tap_hold\[1\]$_DFFE_PN1P_/Q
disconnect u_registers/_2018_/A
disconnect u_registers/_2018_/Y
disconnect spare_b1_03_inv_0/A

# new connections
connect spare_b1_03_inv_0/A u_registers/_0172_
connect spare_b1_03_inv_0/Y eco_tap_hold_1_d
connect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D eco_tap_hold_1_d
connect u_registers/tap_hold\[1\]$_DFFE_PN1P_/Q tap_hold\[1\]
connect u_registers/_2018_/A tap_hold\[1\]
connect u_registers/_2018_/Y u_registers/_0061_

# the loads that stay where they were
expect u_registers/_3780_/Y u_registers/_0172_
expect u_registers/_3779_/B u_registers/_0061_
expect u_registers/_3368_/A2 tap_hold\[1\]
expect g_lane\[0\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D tap_hold\[1\]
expect g_lane\[1\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D tap_hold\[1\]
