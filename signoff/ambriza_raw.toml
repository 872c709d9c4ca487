# Sign-off of the level ambriza_raw
include = ["signoff/ambriza_raw.limits.toml", "signoff/ambriza_raw.checks.toml"]
design = "design.json"
# The level is about 90,000 cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/ambriza_raw/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.gds"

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

# Runs that only the coverage and mutant checks take: two directed cases of the model and a run
# of 2^24 fabric cycles that takes the log counters past bit 23, far too long for gate level.
[[extra_bench]]
top = "ambriza_raw_tb"
files = ["tb/ambriza_raw_tb.sv"]
plusargs = ["+test=late_overrun", "+test=step_clamp", "+test=write_count"]
