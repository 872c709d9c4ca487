# Sign-off of the level ambriza_raw_dropout, the final drop, from the patched copy that
# make dropout-source writes
include = ["signoff/ambriza_raw_dropout.limits.toml", "signoff/ambriza_raw.checks.toml"]
design = "build/dropout/src/design.json"
# The level is about 90,000 cells, so every tool gets three times its usual time.
patience = 3

# the design slew limit that the constraints set
[timing]
max_slew_ns = 1.0

[files]
synth = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/1_2_yosys.v"
odb = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/6_final.odb"
gds = "build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout/6_final.gds"

# The drop must close in the base's outline with the same pins in the same places.
[frozen]
start = "build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The final drop is an ECO on the base revision, which has been delivered: the chip keeps the base's outline, pin shapes and pin order, and the specification's section on the final drop asks for them unchanged."

# Feed points are the TopVia2 landings where the chip's TopMetal2 straps cross our TopMetal1
# stripes (Ambriza-RAW specification, section "Power grid"). VDD stripes at x = 61.0 + 75.6 k um
# meet the VDD straps at y = 55, 275, 495 and 715 um, and VSS stripes at x = 23.2 + 75.6 k um
# meet the VSS straps at y = 165, 385, 605 and 825 um.
[power]
sources.VDD = [
    ["TopMetal1", 61.0, 55.0], ["TopMetal1", 61.0, 275.0], ["TopMetal1", 61.0, 495.0], ["TopMetal1", 61.0, 715.0],
    ["TopMetal1", 136.6, 55.0], ["TopMetal1", 136.6, 275.0], ["TopMetal1", 136.6, 495.0], ["TopMetal1", 136.6, 715.0],
    ["TopMetal1", 212.2, 55.0], ["TopMetal1", 212.2, 275.0], ["TopMetal1", 212.2, 495.0], ["TopMetal1", 212.2, 715.0],
    ["TopMetal1", 287.8, 55.0], ["TopMetal1", 287.8, 275.0], ["TopMetal1", 287.8, 495.0], ["TopMetal1", 287.8, 715.0],
    ["TopMetal1", 363.4, 55.0], ["TopMetal1", 363.4, 275.0], ["TopMetal1", 363.4, 495.0], ["TopMetal1", 363.4, 715.0],
    ["TopMetal1", 439.0, 55.0], ["TopMetal1", 439.0, 275.0], ["TopMetal1", 439.0, 495.0], ["TopMetal1", 439.0, 715.0],
    ["TopMetal1", 514.6, 55.0], ["TopMetal1", 514.6, 275.0], ["TopMetal1", 514.6, 495.0], ["TopMetal1", 514.6, 715.0],
    ["TopMetal1", 590.2, 55.0], ["TopMetal1", 590.2, 275.0], ["TopMetal1", 590.2, 495.0], ["TopMetal1", 590.2, 715.0],
    ["TopMetal1", 665.8, 55.0], ["TopMetal1", 665.8, 275.0], ["TopMetal1", 665.8, 495.0], ["TopMetal1", 665.8, 715.0],
    ["TopMetal1", 741.4, 55.0], ["TopMetal1", 741.4, 275.0], ["TopMetal1", 741.4, 495.0], ["TopMetal1", 741.4, 715.0],
    ["TopMetal1", 817.0, 55.0], ["TopMetal1", 817.0, 275.0], ["TopMetal1", 817.0, 495.0], ["TopMetal1", 817.0, 715.0],
    ["TopMetal1", 892.6, 55.0], ["TopMetal1", 892.6, 275.0], ["TopMetal1", 892.6, 495.0], ["TopMetal1", 892.6, 715.0],
    ["TopMetal1", 968.2, 55.0], ["TopMetal1", 968.2, 275.0], ["TopMetal1", 968.2, 495.0], ["TopMetal1", 968.2, 715.0],
    ["TopMetal1", 1043.8, 55.0], ["TopMetal1", 1043.8, 275.0], ["TopMetal1", 1043.8, 495.0], ["TopMetal1", 1043.8, 715.0],
    ["TopMetal1", 1119.4, 55.0], ["TopMetal1", 1119.4, 275.0], ["TopMetal1", 1119.4, 495.0], ["TopMetal1", 1119.4, 715.0],
    ["TopMetal1", 1195.0, 55.0], ["TopMetal1", 1195.0, 275.0], ["TopMetal1", 1195.0, 495.0], ["TopMetal1", 1195.0, 715.0],
    ["TopMetal1", 1270.6, 55.0], ["TopMetal1", 1270.6, 275.0], ["TopMetal1", 1270.6, 495.0], ["TopMetal1", 1270.6, 715.0],
    ["TopMetal1", 1346.2, 55.0], ["TopMetal1", 1346.2, 275.0], ["TopMetal1", 1346.2, 495.0], ["TopMetal1", 1346.2, 715.0],
    ["TopMetal1", 1421.8, 55.0], ["TopMetal1", 1421.8, 275.0], ["TopMetal1", 1421.8, 495.0], ["TopMetal1", 1421.8, 715.0],
    ["TopMetal1", 1497.4, 55.0], ["TopMetal1", 1497.4, 275.0], ["TopMetal1", 1497.4, 495.0], ["TopMetal1", 1497.4, 715.0],
    ["TopMetal1", 1573.0, 55.0], ["TopMetal1", 1573.0, 275.0], ["TopMetal1", 1573.0, 495.0], ["TopMetal1", 1573.0, 715.0],
    ["TopMetal1", 1648.6, 55.0], ["TopMetal1", 1648.6, 275.0], ["TopMetal1", 1648.6, 495.0], ["TopMetal1", 1648.6, 715.0],
    ["TopMetal1", 1724.2, 55.0], ["TopMetal1", 1724.2, 275.0], ["TopMetal1", 1724.2, 495.0], ["TopMetal1", 1724.2, 715.0],
    ["TopMetal1", 1799.8, 55.0], ["TopMetal1", 1799.8, 275.0], ["TopMetal1", 1799.8, 495.0], ["TopMetal1", 1799.8, 715.0],
    ["TopMetal1", 1875.4, 55.0], ["TopMetal1", 1875.4, 275.0], ["TopMetal1", 1875.4, 495.0], ["TopMetal1", 1875.4, 715.0],
    ["TopMetal1", 1951.0, 55.0], ["TopMetal1", 1951.0, 275.0], ["TopMetal1", 1951.0, 495.0], ["TopMetal1", 1951.0, 715.0],
    ["TopMetal1", 2026.6, 55.0], ["TopMetal1", 2026.6, 275.0], ["TopMetal1", 2026.6, 495.0], ["TopMetal1", 2026.6, 715.0],
    ["TopMetal1", 2102.2, 55.0], ["TopMetal1", 2102.2, 275.0], ["TopMetal1", 2102.2, 495.0], ["TopMetal1", 2102.2, 715.0],
    ["TopMetal1", 2177.8, 55.0], ["TopMetal1", 2177.8, 275.0], ["TopMetal1", 2177.8, 495.0], ["TopMetal1", 2177.8, 715.0],
    ["TopMetal1", 2253.4, 55.0], ["TopMetal1", 2253.4, 275.0], ["TopMetal1", 2253.4, 495.0], ["TopMetal1", 2253.4, 715.0],
    ["TopMetal1", 2329.0, 55.0], ["TopMetal1", 2329.0, 275.0], ["TopMetal1", 2329.0, 495.0], ["TopMetal1", 2329.0, 715.0],
    ["TopMetal1", 2404.6, 55.0], ["TopMetal1", 2404.6, 275.0], ["TopMetal1", 2404.6, 495.0], ["TopMetal1", 2404.6, 715.0],
    ["TopMetal1", 2480.2, 55.0], ["TopMetal1", 2480.2, 275.0], ["TopMetal1", 2480.2, 495.0], ["TopMetal1", 2480.2, 715.0],
    ["TopMetal1", 2555.8, 55.0], ["TopMetal1", 2555.8, 275.0], ["TopMetal1", 2555.8, 495.0], ["TopMetal1", 2555.8, 715.0],
    ["TopMetal1", 2631.4, 55.0], ["TopMetal1", 2631.4, 275.0], ["TopMetal1", 2631.4, 495.0], ["TopMetal1", 2631.4, 715.0],
    ["TopMetal1", 2707.0, 55.0], ["TopMetal1", 2707.0, 275.0], ["TopMetal1", 2707.0, 495.0], ["TopMetal1", 2707.0, 715.0],
    ["TopMetal1", 2782.6, 55.0], ["TopMetal1", 2782.6, 275.0], ["TopMetal1", 2782.6, 495.0], ["TopMetal1", 2782.6, 715.0],
    ["TopMetal1", 2858.2, 55.0], ["TopMetal1", 2858.2, 275.0], ["TopMetal1", 2858.2, 495.0], ["TopMetal1", 2858.2, 715.0],
    ["TopMetal1", 2933.8, 55.0], ["TopMetal1", 2933.8, 275.0], ["TopMetal1", 2933.8, 495.0], ["TopMetal1", 2933.8, 715.0],
    ["TopMetal1", 3009.4, 55.0], ["TopMetal1", 3009.4, 275.0], ["TopMetal1", 3009.4, 495.0], ["TopMetal1", 3009.4, 715.0],
    ["TopMetal1", 3085.0, 55.0], ["TopMetal1", 3085.0, 275.0], ["TopMetal1", 3085.0, 495.0], ["TopMetal1", 3085.0, 715.0],
    ["TopMetal1", 3160.6, 55.0], ["TopMetal1", 3160.6, 275.0], ["TopMetal1", 3160.6, 495.0], ["TopMetal1", 3160.6, 715.0],
    ["TopMetal1", 3236.2, 55.0], ["TopMetal1", 3236.2, 275.0], ["TopMetal1", 3236.2, 495.0], ["TopMetal1", 3236.2, 715.0],
    ["TopMetal1", 3311.8, 55.0], ["TopMetal1", 3311.8, 275.0], ["TopMetal1", 3311.8, 495.0], ["TopMetal1", 3311.8, 715.0],
    ["TopMetal1", 3387.4, 55.0], ["TopMetal1", 3387.4, 275.0], ["TopMetal1", 3387.4, 495.0], ["TopMetal1", 3387.4, 715.0],
    ["TopMetal1", 3463.0, 55.0], ["TopMetal1", 3463.0, 275.0], ["TopMetal1", 3463.0, 495.0], ["TopMetal1", 3463.0, 715.0],
]
sources.VSS = [
    ["TopMetal1", 23.2, 165.0], ["TopMetal1", 23.2, 385.0], ["TopMetal1", 23.2, 605.0], ["TopMetal1", 23.2, 825.0],
    ["TopMetal1", 98.8, 165.0], ["TopMetal1", 98.8, 385.0], ["TopMetal1", 98.8, 605.0], ["TopMetal1", 98.8, 825.0],
    ["TopMetal1", 174.4, 165.0], ["TopMetal1", 174.4, 385.0], ["TopMetal1", 174.4, 605.0], ["TopMetal1", 174.4, 825.0],
    ["TopMetal1", 250.0, 165.0], ["TopMetal1", 250.0, 385.0], ["TopMetal1", 250.0, 605.0], ["TopMetal1", 250.0, 825.0],
    ["TopMetal1", 325.6, 165.0], ["TopMetal1", 325.6, 385.0], ["TopMetal1", 325.6, 605.0], ["TopMetal1", 325.6, 825.0],
    ["TopMetal1", 401.2, 165.0], ["TopMetal1", 401.2, 385.0], ["TopMetal1", 401.2, 605.0], ["TopMetal1", 401.2, 825.0],
    ["TopMetal1", 476.8, 165.0], ["TopMetal1", 476.8, 385.0], ["TopMetal1", 476.8, 605.0], ["TopMetal1", 476.8, 825.0],
    ["TopMetal1", 552.4, 165.0], ["TopMetal1", 552.4, 385.0], ["TopMetal1", 552.4, 605.0], ["TopMetal1", 552.4, 825.0],
    ["TopMetal1", 628.0, 165.0], ["TopMetal1", 628.0, 385.0], ["TopMetal1", 628.0, 605.0], ["TopMetal1", 628.0, 825.0],
    ["TopMetal1", 703.6, 165.0], ["TopMetal1", 703.6, 385.0], ["TopMetal1", 703.6, 605.0], ["TopMetal1", 703.6, 825.0],
    ["TopMetal1", 779.2, 165.0], ["TopMetal1", 779.2, 385.0], ["TopMetal1", 779.2, 605.0], ["TopMetal1", 779.2, 825.0],
    ["TopMetal1", 854.8, 165.0], ["TopMetal1", 854.8, 385.0], ["TopMetal1", 854.8, 605.0], ["TopMetal1", 854.8, 825.0],
    ["TopMetal1", 930.4, 165.0], ["TopMetal1", 930.4, 385.0], ["TopMetal1", 930.4, 605.0], ["TopMetal1", 930.4, 825.0],
    ["TopMetal1", 1006.0, 165.0], ["TopMetal1", 1006.0, 385.0], ["TopMetal1", 1006.0, 605.0], ["TopMetal1", 1006.0, 825.0],
    ["TopMetal1", 1081.6, 165.0], ["TopMetal1", 1081.6, 385.0], ["TopMetal1", 1081.6, 605.0], ["TopMetal1", 1081.6, 825.0],
    ["TopMetal1", 1157.2, 165.0], ["TopMetal1", 1157.2, 385.0], ["TopMetal1", 1157.2, 605.0], ["TopMetal1", 1157.2, 825.0],
    ["TopMetal1", 1232.8, 165.0], ["TopMetal1", 1232.8, 385.0], ["TopMetal1", 1232.8, 605.0], ["TopMetal1", 1232.8, 825.0],
    ["TopMetal1", 1308.4, 165.0], ["TopMetal1", 1308.4, 385.0], ["TopMetal1", 1308.4, 605.0], ["TopMetal1", 1308.4, 825.0],
    ["TopMetal1", 1384.0, 165.0], ["TopMetal1", 1384.0, 385.0], ["TopMetal1", 1384.0, 605.0], ["TopMetal1", 1384.0, 825.0],
    ["TopMetal1", 1459.6, 165.0], ["TopMetal1", 1459.6, 385.0], ["TopMetal1", 1459.6, 605.0], ["TopMetal1", 1459.6, 825.0],
    ["TopMetal1", 1535.2, 165.0], ["TopMetal1", 1535.2, 385.0], ["TopMetal1", 1535.2, 605.0], ["TopMetal1", 1535.2, 825.0],
    ["TopMetal1", 1610.8, 165.0], ["TopMetal1", 1610.8, 385.0], ["TopMetal1", 1610.8, 605.0], ["TopMetal1", 1610.8, 825.0],
    ["TopMetal1", 1686.4, 165.0], ["TopMetal1", 1686.4, 385.0], ["TopMetal1", 1686.4, 605.0], ["TopMetal1", 1686.4, 825.0],
    ["TopMetal1", 1762.0, 165.0], ["TopMetal1", 1762.0, 385.0], ["TopMetal1", 1762.0, 605.0], ["TopMetal1", 1762.0, 825.0],
    ["TopMetal1", 1837.6, 165.0], ["TopMetal1", 1837.6, 385.0], ["TopMetal1", 1837.6, 605.0], ["TopMetal1", 1837.6, 825.0],
    ["TopMetal1", 1913.2, 165.0], ["TopMetal1", 1913.2, 385.0], ["TopMetal1", 1913.2, 605.0], ["TopMetal1", 1913.2, 825.0],
    ["TopMetal1", 1988.8, 165.0], ["TopMetal1", 1988.8, 385.0], ["TopMetal1", 1988.8, 605.0], ["TopMetal1", 1988.8, 825.0],
    ["TopMetal1", 2064.4, 165.0], ["TopMetal1", 2064.4, 385.0], ["TopMetal1", 2064.4, 605.0], ["TopMetal1", 2064.4, 825.0],
    ["TopMetal1", 2140.0, 165.0], ["TopMetal1", 2140.0, 385.0], ["TopMetal1", 2140.0, 605.0], ["TopMetal1", 2140.0, 825.0],
    ["TopMetal1", 2215.6, 165.0], ["TopMetal1", 2215.6, 385.0], ["TopMetal1", 2215.6, 605.0], ["TopMetal1", 2215.6, 825.0],
    ["TopMetal1", 2291.2, 165.0], ["TopMetal1", 2291.2, 385.0], ["TopMetal1", 2291.2, 605.0], ["TopMetal1", 2291.2, 825.0],
    ["TopMetal1", 2366.8, 165.0], ["TopMetal1", 2366.8, 385.0], ["TopMetal1", 2366.8, 605.0], ["TopMetal1", 2366.8, 825.0],
    ["TopMetal1", 2442.4, 165.0], ["TopMetal1", 2442.4, 385.0], ["TopMetal1", 2442.4, 605.0], ["TopMetal1", 2442.4, 825.0],
    ["TopMetal1", 2518.0, 165.0], ["TopMetal1", 2518.0, 385.0], ["TopMetal1", 2518.0, 605.0], ["TopMetal1", 2518.0, 825.0],
    ["TopMetal1", 2593.6, 165.0], ["TopMetal1", 2593.6, 385.0], ["TopMetal1", 2593.6, 605.0], ["TopMetal1", 2593.6, 825.0],
    ["TopMetal1", 2669.2, 165.0], ["TopMetal1", 2669.2, 385.0], ["TopMetal1", 2669.2, 605.0], ["TopMetal1", 2669.2, 825.0],
    ["TopMetal1", 2744.8, 165.0], ["TopMetal1", 2744.8, 385.0], ["TopMetal1", 2744.8, 605.0], ["TopMetal1", 2744.8, 825.0],
    ["TopMetal1", 2820.4, 165.0], ["TopMetal1", 2820.4, 385.0], ["TopMetal1", 2820.4, 605.0], ["TopMetal1", 2820.4, 825.0],
    ["TopMetal1", 2896.0, 165.0], ["TopMetal1", 2896.0, 385.0], ["TopMetal1", 2896.0, 605.0], ["TopMetal1", 2896.0, 825.0],
    ["TopMetal1", 2971.6, 165.0], ["TopMetal1", 2971.6, 385.0], ["TopMetal1", 2971.6, 605.0], ["TopMetal1", 2971.6, 825.0],
    ["TopMetal1", 3047.2, 165.0], ["TopMetal1", 3047.2, 385.0], ["TopMetal1", 3047.2, 605.0], ["TopMetal1", 3047.2, 825.0],
    ["TopMetal1", 3122.8, 165.0], ["TopMetal1", 3122.8, 385.0], ["TopMetal1", 3122.8, 605.0], ["TopMetal1", 3122.8, 825.0],
    ["TopMetal1", 3198.4, 165.0], ["TopMetal1", 3198.4, 385.0], ["TopMetal1", 3198.4, 605.0], ["TopMetal1", 3198.4, 825.0],
    ["TopMetal1", 3274.0, 165.0], ["TopMetal1", 3274.0, 385.0], ["TopMetal1", 3274.0, 605.0], ["TopMetal1", 3274.0, 825.0],
    ["TopMetal1", 3349.6, 165.0], ["TopMetal1", 3349.6, 385.0], ["TopMetal1", 3349.6, 605.0], ["TopMetal1", 3349.6, 825.0],
    ["TopMetal1", 3425.2, 165.0], ["TopMetal1", 3425.2, 385.0], ["TopMetal1", 3425.2, 605.0], ["TopMetal1", 3425.2, 825.0],
    ["TopMetal1", 3500.8, 165.0], ["TopMetal1", 3500.8, 385.0], ["TopMetal1", 3500.8, 605.0], ["TopMetal1", 3500.8, 825.0],
]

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
from = ["g_lane[*].u_lane.u_sample.u_dropout.dropout"]
to = ["g_lane[*].u_lane.u_dropout_sync.stage1_q"]
reason = "Dropout level of each lane, read as LANE_STATUS bit 10 and used by the start queue to mark codewords that are never matched. A mark may come a fabric cycle early or late, which the reference model allows for."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_sample.u_aligner.result_dropout"]
reason = "The result's dropout bit has no reset and loads with the rest of the result only at the edge at which the aligner raises result_req, so it holds until the next result, which follows only after the handshake has closed, and a sample reset leaves it as it was. The start queue takes it only while the result_req bit of u_request_sync is high."

[[crossing]]
scheme = "qualified"
from = ["u_registers.dropout_enable*", "u_registers.dropout_levels*"]
to = ["g_lane[*].u_lane.u_sample.u_settings.*"]
reason = "DROPOUT_ENABLE and DROPOUT_LEVELS are lane settings. The clock gate u_settings_gate runs only while the output of u_enable_sync is low, and firmware writes them before it sets the lane enable, so they are static while they are taken."

# Runs that only the coverage and mutant checks take: the base's four, on the drop's copy of
# the bench, a mark window of five fabric cycles, which no run of the bench can have, and a
# measured block in every lane that meets ENTER exactly.
[[extra_bench]]
top = "ambriza_raw_tb"
files = ["build/dropout/src/tb/ambriza_raw_tb.sv"]
plusargs = ["+test=late_overrun", "+test=step_clamp", "+test=write_count", "+test=qualifier_window",
            "+test=qualifier_threshold", "+test=tap_hold_reset"]
