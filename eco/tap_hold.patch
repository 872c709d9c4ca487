Release 1.2 of the base, TAP_HOLD reset to 0x04 (only g2 held), as a patch on the frozen
base's rtl/, model/, tb/ and design.json. make metal-source applies it to a copy in
build/metal/src, and the patched model writes every case there, with tap_hold_reset added.
Ambriza-RAW specification, section "Metal-only change", describes the change.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "ambriza_raw",
   "files": [
-    "rtl/ahb_slave.sv",
-    "rtl/ambriza_raw.sv",
-    "rtl/clock_gate.sv",
-    "rtl/collection_stage.sv",
-    "rtl/lane.sv",
-    "rtl/lane_aligner.sv",
-    "rtl/lane_bit_feeder.sv",
-    "rtl/lane_buffer_ram.sv",
-    "rtl/lane_coefficients.sv",
-    "rtl/lane_expected.sv",
-    "rtl/lane_grader.sv",
-    "rtl/lane_interpolator.sv",
-    "rtl/lane_sample.sv",
-    "rtl/lane_settings.sv",
-    "rtl/lane_stats.sv",
-    "rtl/lane_sync_detector.sv",
-    "rtl/lane_timing_loop.sv",
-    "rtl/lane_writer.sv",
-    "rtl/log_controller.sv",
-    "rtl/log_ram.sv",
-    "rtl/register_file.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sample_cycle_counter.sv",
-    "rtl/scan_out_gate.sv",
-    "rtl/start_queue.sv",
-    "rtl/sync_bits.sv",
-    "rtl/wb_distributor.sv"
+    "build/metal/src/rtl/ahb_slave.sv",
+    "build/metal/src/rtl/ambriza_raw.sv",
+    "build/metal/src/rtl/clock_gate.sv",
+    "build/metal/src/rtl/collection_stage.sv",
+    "build/metal/src/rtl/lane.sv",
+    "build/metal/src/rtl/lane_aligner.sv",
+    "build/metal/src/rtl/lane_bit_feeder.sv",
+    "build/metal/src/rtl/lane_buffer_ram.sv",
+    "build/metal/src/rtl/lane_coefficients.sv",
+    "build/metal/src/rtl/lane_expected.sv",
+    "build/metal/src/rtl/lane_grader.sv",
+    "build/metal/src/rtl/lane_interpolator.sv",
+    "build/metal/src/rtl/lane_sample.sv",
+    "build/metal/src/rtl/lane_settings.sv",
+    "build/metal/src/rtl/lane_stats.sv",
+    "build/metal/src/rtl/lane_sync_detector.sv",
+    "build/metal/src/rtl/lane_timing_loop.sv",
+    "build/metal/src/rtl/lane_writer.sv",
+    "build/metal/src/rtl/log_controller.sv",
+    "build/metal/src/rtl/log_ram.sv",
+    "build/metal/src/rtl/register_file.sv",
+    "build/metal/src/rtl/reset_sync.sv",
+    "build/metal/src/rtl/sample_cycle_counter.sv",
+    "build/metal/src/rtl/scan_out_gate.sv",
+    "build/metal/src/rtl/start_queue.sv",
+    "build/metal/src/rtl/sync_bits.sv",
+    "build/metal/src/rtl/wb_distributor.sv"
   ],
   "inc": [],
   "clocks": [
@@ -57,11 +57,11 @@
   "bench": {
     "top": "ambriza_raw_tb",
     "files": [
-      "tb/ambriza_raw_tb.sv"
+      "build/metal/src/tb/ambriza_raw_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/metal/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -80,7 +80,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/lane_model.py",
+  "model": "build/metal/src/model/lane_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist"
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -98,9 +98,10 @@
 
 def register_writes(registers, cycle, enable):
     # settings first and the enable last, four fabric cycles apart
+    order = tuple(address for address in SETTINGS_ORDER if address in registers)
     writes = [(cycle + 4 * k, address, registers[address])
-              for k, address in enumerate(SETTINGS_ORDER)]
-    writes.append((cycle + 4 * len(SETTINGS_ORDER), sm.LANE_ENABLE, enable))
+              for k, address in enumerate(order)]
+    writes.append((cycle + 4 * len(order), sm.LANE_ENABLE, enable))
     return writes
 
 
@@ -544,6 +545,18 @@
     return scenario("step_clamp", 14000, bursts, seed, registers=registers)
 
 
+# tap_hold_reset: traffic as in the workload, with every setting written but TAP_HOLD, so that
+# the lanes adapt under its reset value. TAP_HOLD is also read once the traffic starts.
+def case_tap_hold_reset():
+    seed = 32
+    rng = np.random.default_rng(seed)
+    bursts = [session(rng, WRITE_START_NS, 10, POSTAMBLE_BITS)]
+    registers = base_registers()
+    del registers[sm.TAP_HOLD]
+    registers[sm.LANE_ENABLE] = (1 << LANES) - 1
+    return scenario("tap_hold_reset", 16000, bursts, seed, registers=registers)
+
+
 BUILDERS = {
     "workload": case_workload,
     "sample_reset": case_sample_reset,
@@ -558,6 +571,7 @@
     "buffer_limits": case_buffer_limits,
     "late_overrun": case_late_overrun,
     "step_clamp": case_step_clamp,
+    "tap_hold_reset": case_tap_hold_reset,
 }
 
 
@@ -579,6 +593,7 @@
 ADDRESS_VALID_CYCLES = 0x078
 ADDRESS_LANE_STATUS = 0x080
 ADDRESS_LANE_TAKEN = 0x100
+RESET_READ_CYCLE = 1
 
 
 def arrival_windows(built, records):
@@ -594,6 +609,12 @@
     return windows
 
 
+def reset_reads(built):
+    # settings that the case never writes
+    return [(RESET_READ_CYCLE, address, 0xFFFFFFFF, sm.RESET_VALUES[address])
+            for address in SETTINGS_ORDER if address not in built.registers]
+
+
 def status_reads(built, outcomes):
     # STATUS where every bit that is checked holds still for STATUS_SETTLE cycles either side
     clocks = built.clocks
@@ -675,8 +696,9 @@
 
     sample_reset = built.sample_reset or (0, 0)
     fabric_reset = built.fabric_reset or (0, 0)
-    reads = status_reads(built, outcomes) + end_reads(built, outcomes)
-    meta = [built.sample_cycles, built.fabric_cycles, len(SETTINGS_ORDER) + 1 + len(built.writes),
+    reads = reset_reads(built) + status_reads(built, outcomes) + end_reads(built, outcomes)
+    initial = register_writes(built.registers, 0, built.registers[sm.LANE_ENABLE])
+    meta = [built.sample_cycles, built.fabric_cycles, len(initial) + len(built.writes),
             len(records), built.flags, built.stats_window[0], built.stats_window[1],
             int(T0_NS), sample_reset[0], sample_reset[1], fabric_reset[0], fabric_reset[1],
             built.hold_window[0], built.hold_window[1], len(reads), len(built.more_sample_resets)]
@@ -685,7 +707,6 @@
         write_lines(os.path.join(folder, "sample_resets.hex"),
                     [f"{(start << 32) | length:016x}" for start, length in built.more_sample_resets])
 
-    initial = register_writes(built.registers, 0, built.registers[sm.LANE_ENABLE])
     regs = [(0, address, data) for _, address, data in initial] + list(built.writes)
     write_lines(os.path.join(folder, "regs.hex"),
                 [f"{(cycle << 44) | (address << 32) | (data & 0xFFFFFFFF):016x}"
diff --git a/model/system_model.py b/model/system_model.py
--- a/model/system_model.py
+++ b/model/system_model.py
@@ -27,7 +27,7 @@
 RESET_VALUES = {
     LANE_ENABLE: 0, HEAD_GAP: 0, GAP_TOLERANCE: 0, CODEWORD_TIME: 0, IDLE_LIMIT: 32,
     SYNC_PATTERN: 0, SYNC_MISMATCH: 0, SYNC_WINDOW: 64, ERROR_THRESHOLD: 1023,
-    ERROR_LIMIT: 255, NCO_STEP: 1966, LOOP_GAINS: 0x0A80, TAP_HOLD: 0b00110,
+    ERROR_LIMIT: 255, NCO_STEP: 1966, LOOP_GAINS: 0x0A80, TAP_HOLD: 0b00100,
     TAP_INIT[0]: 0, TAP_INIT[1]: 0, TAP_INIT[2]: 0, TAP_INIT[3]: 0, TAP_INIT[4]: 0,
 }
 
diff --git a/model/tap_hold.py b/model/tap_hold.py
--- a/model/tap_hold.py
+++ b/model/tap_hold.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-# Long run of one lane with only g2 held and with TAP_HOLD at its reset value (review case S6)
+# Long run of one lane with only g2 held (the reset value) and with g1 and g2 held (review case S6)
 
 import argparse
 import sys
@@ -17,7 +17,7 @@
 NOISE_LSB = 1.0
 SEED = 41
 ANSWER_CYCLES = 6
-HOLDS = ((0b00100, "g2 held"), (0b00110, "reset value, g1 and g2 held"))
+HOLDS = ((0b00100, "reset value, g2 held"), (0b00110, "g1 and g2 held, the reset value before release 1.2"))
 
 
 # The lane notes when each slot is interpolated, so that its sampling instant can be set against
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -225,7 +225,7 @@
         if (!rst_n) begin
             nco_step_q <= 13'd1966;
             loop_gains_q <= 12'hA80;
-            tap_hold_q <= 5'b00110;
+            tap_hold_q <= 5'b00100;
             for (int tap = 0; tap < 5; tap++) begin
                 tap_init_q[tap] <= '0;
             end
diff --git a/tb/ambriza_raw_tb.sv b/tb/ambriza_raw_tb.sv
--- a/tb/ambriza_raw_tb.sv
+++ b/tb/ambriza_raw_tb.sv
@@ -483,7 +483,7 @@
 
     task automatic load_case();
         string folder;
-        folder = {"tests/cases/", test_name, "/"};
+        folder = {"build/metal/src/tests/cases/", test_name, "/"};
         for (int i = 0; i < 16; i++)
             meta[i] = '1;
         $readmemh({folder, "meta.hex"}, meta);
@@ -1432,7 +1432,7 @@
             '{12'h028, 32'h0000_00FF, 32'h0000_00FF},
             '{12'h02C, 32'h0000_1FFF, 32'h0000_07AE},
             '{12'h030, 32'h0000_0FFF, 32'h0000_0A80},
-            '{12'h034, 32'h0000_001F, 32'h0000_0006},
+            '{12'h034, 32'h0000_001F, 32'h0000_0004},
             '{12'h038, 32'h0000_03FF, 32'h0000_0000},
             '{12'h03C, 32'h0000_03FF, 32'h0000_0000},
             '{12'h040, 32'h0000_03FF, 32'h0000_0000},
