# Release 1.2 of the final drop: TAP_HOLD resets to 0x04 (Ambriza-RAW specification, section
# "Metal-only change"), on the drop's release 1.1 final database.
#
# The register bit tap_hold[1] was stored inverted in a flop that resets to 0, with the inverter
# _2113_ driving the bit to the lanes and the read-back. From here the flop stores the bit true:
# a spare inverter turns its next-state logic's output (_0233_) round at D, the flop drives the
# bit's net, and _2113_ moves behind it to drive the hold term (_4084_/B) and the scan link,
# which must still see the stored value inverted.

# spare and new net
use spare_b1_02_inv_0
net eco_tap_hold_1_d

# cuts
disconnect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D
disconnect u_registers/tap_hold\[1\]$_DFFE_PN1P_/Q
disconnect u_registers/_2113_/A
disconnect u_registers/_2113_/Y
disconnect spare_b1_02_inv_0/A

# new connections
connect spare_b1_02_inv_0/A u_registers/_0233_
connect spare_b1_02_inv_0/Y eco_tap_hold_1_d
connect u_registers/tap_hold\[1\]$_DFFE_PN1P_/D eco_tap_hold_1_d
connect u_registers/tap_hold\[1\]$_DFFE_PN1P_/Q tap_hold\[1\]
connect u_registers/_2113_/A tap_hold\[1\]
connect u_registers/_2113_/Y u_registers/_0065_

# the loads that stay where they were
expect u_registers/_4085_/Y u_registers/_0233_
expect u_registers/_4084_/B u_registers/_0065_
expect u_registers/_3489_/B2 tap_hold\[1\]
expect g_lane\[0\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D tap_hold\[1\]
expect g_lane\[1\].u_lane/u_sample/u_settings/tap_hold\[1\]$_DFF_PN0_/D tap_hold\[1\]
