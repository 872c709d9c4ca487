# Sign-off of the level ambriza_raw_dropout, the final drop, from the patched copy that
# make dropout-source writes
include = ["signoff/ambriza_raw_dropout.limits.toml", "signoff/ambriza_raw.checks.toml"]
design = "build/dropout/src/design.json"
# The level is about 90,000 cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/1_2_yosys.v"
odb = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/6_final.odb"
gds = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/6_final.gds"

# The drop must close in the base's outline with the same pins in the same places.
[frozen]
start = "build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The final drop is an ECO on the base revision, which has been delivered: the chip keeps the base's outline, pin shapes and pin order, and the specification's section on the final drop asks for them unchanged."

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ambriza_raw.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ambriza_raw.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Crossings that the drop adds to the base's
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_sample.u_dropout.dropout_q"]
to = ["g_lane[*].u_lane.u_dropout_sync.stage1_q"]
reason = "Dropout level of each lane, read as LANE_STATUS bit 10 and used by the start queue to mark codewords that are never matched. A mark may come a fabric cycle early or late, which the reference model allows for."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_sample.u_aligner.result_dropout"]
reason = "The aligner loads the result's dropout bit with the rest of the result as it raises result_req and holds it until the acknowledge. The start queue takes it only while the result_req bit of u_request_sync is high."

[[crossing]]
scheme = "qualified"
from = ["u_registers.dropout_enable*", "u_registers.dropout_levels*"]
to = ["g_lane[*].u_lane.u_sample.u_settings.*"]
reason = "DROPOUT_ENABLE and DROPOUT_LEVELS are lane settings. The clock gate u_settings_gate runs only while the output of u_enable_sync is low, and firmware writes them before it sets the lane enable, so they are static while they are taken."

# Runs that only the coverage and mutant checks take: the base's three, on the drop's copy of
# the bench, and a mark window of five fabric cycles, which no run of the bench can have.
[[extra_bench]]
top = "ambriza_raw_tb"
files = ["build/dropout/src/tb/ambriza_raw_tb.sv"]
plusargs = ["+test=late_overrun", "+test=step_clamp", "+test=write_count", "+test=qualifier_window"]
