# Structure, crossing and scan entries of the level ambriza_raw

# AHB-Lite inputs that the slave ignores
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "The slave answers every transfer alone and ignores burst type, protection and locking, as the section AHB-Lite of the Ambriza-RAW interface states."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "Only htrans[1] tells a transfer from IDLE and BUSY. SEQ is handled like NONSEQ, so bit 0 is never needed."

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "Every register and log word is 32 bits wide and selected by haddr[11:2]. A read of any size returns the whole word, whatever haddr[1:0] holds."

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "The widest writable field is SYNC_PATTERN[23:0]. Bits 31:24 of every register are read-only zero, so their write data has nowhere to go."

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sample_n"]
to = ["u_sample_reset.stage1_q", "u_sample_reset.stage2_q"]
reason = "Sample reset port, asserted asynchronously and released through the two-flop reset synchronizer of the sample domain."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stage1_q", "u_fabric_reset.stage2_q"]
reason = "Fabric reset port, asserted asynchronously and released through the two-flop reset synchronizer of the fabric domain."

# Reset bypass in shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_sample_n", "rst_fabric_n"]
reason = "With scan_mode high the reset synchronizers pass their ports straight to the reset pins, so that a 0 shifted through a synchronizer never clears a domain. Both ports must stay high while a chain shifts, and the scan shift simulation covers that."

# Out-of-reset flags
[[crossing]]
scheme = "synchroniser"
from = ["sample_alive_q"]
to = ["u_sample_alive_sync.stage1_q"]
reason = "sample_alive, set after the sample reset, tells the fabric side that the lanes can answer."

[[crossing]]
scheme = "synchroniser"
from = ["fabric_alive_q"]
to = ["g_lane[*].u_lane.u_sample.u_alive_sync.stage1_q"]
reason = "fabric_alive, set after the fabric reset, tells each lane that its start queue is running."

# Lane control
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.lane_enable"]
to = ["g_lane[*].u_lane.u_sample.u_enable_sync.stage1_q"]
reason = "Lane enable bit, which firmware may write at any time, also low for a single fabric cycle. The start queue reads the bit itself: it queues starts only while the bit is 1 and closes a grading entry as not verified in every cycle in which the bit is 0. The sample side stops on the synchronized copy. A stopped aligner keeps a raised match request up until its answer, sends a not-verified result with count and energy 0 for a hit that it can no longer grade and for the codeword that it was grading, and raises no match request until both handshakes have closed. An entry that the queue makes grading, in whatever cycle and whatever the two copies of the bit show, is therefore closed by its result or by the bit read as 0, and a result for an entry closed already is acknowledged and dropped. Its tag cannot be used again before that result has crossed, because only a new match request makes an entry grading."

[[crossing]]
scheme = "synchroniser"
from = ["stats_phase", "u_registers.stats_phase"]
to = ["u_stats_window.u_phase_sync.stage1_q"]
reason = "Phase of the statistics window (the register file's stats_phase_q, which synthesis names after the port that it drives), a 3-bit Gray count that moves by one step at each write that opens or closes the window. Writes land at least one fabric cycle (10 ns) apart, well above the 6.9 ns bound on the path, so the synchronizer takes either the old or the new phase, and the stepper in u_stats_window walks through any phase that it missed."

# Match and result handshakes
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_sample.u_aligner.match_req", "g_lane[*].u_lane.u_sample.u_aligner.result_req"]
to = ["g_lane[*].u_lane.u_queue.u_request_sync.stage1_q"]
reason = "4-phase requests of the match and result handshakes. Each level is held until the acknowledge comes back."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_queue.match_ack"]
to = ["g_lane[*].u_lane.u_sample.u_match_ack_sync.stage1_q"]
reason = "4-phase acknowledge of the match handshake, held until the request falls."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_queue.result_ack"]
to = ["g_lane[*].u_lane.u_sample.u_result_ack_sync.stage1_q"]
reason = "4-phase acknowledge of the result handshake, held until the request falls."

# Lane status
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_sample.u_aligner.locked"]
to = ["g_lane[*].u_lane.u_status_sync.stage1_q"]
reason = "Lock level of each lane, read as status."

[[crossing]]
scheme = "synchroniser"
from = ["u_stats_window.report_out_q"]
to = ["u_window_sync.stage1_q"]
reason = "Frozen flag of the statistics window and the Gray phase that the sample side has reached. The phase moves by one step a sample cycle (6.9 ns), so its bits change one at a time, except as a sample reset ends, when it takes the register file's phase with the flag low and at least two cycles before the flag can rise. The register file believes the flag only with a closed phase equal to its own, which a flag and phase caught between two values never are: the flag falls as the phase steps into an open phase and rises as it steps into a closed one."

# Buffer write pointer
# Synthesis merges Gray bit 7 with bit 7 of the binary word address, which is the same
# value, so that register keeps the name ram_address.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_writer.write_word_gray", "g_lane[*].u_lane.u_writer.ram_address"]
to = ["g_lane[*].u_lane.u_sample.u_write_pointer_sync.stage1_q"]
reason = "Gray-coded word pointer of the buffer write port. It moves by one word after 16 transfers and also after the partial word of an idle flush, so with IDLE_LIMIT 1 it can move twice 20 ns apart. Each move changes one bit, and 20 ns is well above the 6.9 ns bound on the path, so the synchronizer takes either the old or the new pointer."

# Match answer
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_queue.match_hit", "g_lane[*].u_lane.u_queue.match_tag", "g_lane[*].u_lane.u_queue.match_start", "g_lane[*].u_lane.u_queue.match_len"]
reason = "The start queue loads hit, tag, start and length as it raises match_ack and holds them until the request falls. The aligner uses them only while its own request and the output of u_match_ack_sync are both high. A fabric reset clears them while the aligner may still take them, but it clears fabric_alive_q and the start queue too, so the aligner drops what it took within a few sample cycles, and no entry is left to take its result."

# Result
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_sample.u_aligner.result_tag", "g_lane[*].u_lane.u_sample.u_aligner.result_count", "g_lane[*].u_lane.u_sample.u_aligner.result_energy", "g_lane[*].u_lane.u_sample.u_aligner.result_complete", "g_lane[*].u_lane.u_sample.u_aligner.result_overrun"]
reason = "The result registers have no reset and load only at the edge at which the aligner raises result_req, so they hold from there until the next result. The next result is formed only once the synchronized acknowledge has fallen, which the start queue lets happen only after it has seen the request low. A sample reset clears result_req and the codeword held, so it forms no result, and the data stay as they were for the edges in which the start queue may still see the old request. The start queue takes the data, through the clock gate u_held_gate and the entry state enables, only while the result_req bit of u_request_sync is high."

# Lane settings
[[crossing]]
scheme = "qualified"
from = ["u_registers.sync_pattern", "u_registers.sync_mismatch", "u_registers.sync_window", "u_registers.error_threshold", "u_registers.error_limit", "u_registers.nco_step", "u_registers.loop_gains_q", "u_registers.tap_hold"]
to = ["g_lane[*].u_lane.u_sample.u_settings.*"]
reason = "The clock gate u_settings_gate runs only while the output of u_enable_sync is low. Firmware writes the settings before it sets the lane enable, so they are static while they are taken."

[[crossing]]
scheme = "qualified"
from = ["u_registers.tap_init"]
reason = "The taps load TAP_INIT once, at the edge at which the output of u_enable_sync rises and the lane starts. Firmware writes it before it sets the lane enable, so it is static then."

# Statistics reads
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_sample.u_stats.taken", "g_lane[*].u_lane.u_sample.u_stats.graded", "g_lane[*].u_lane.u_sample.u_stats.skipped", "g_lane[*].u_lane.u_sample.u_stats.ungraded"]
to = ["u_ahb.hrdata"]
reason = "The counters have no reset and change only when u_stats_window clears them as it steps into an open phase, or counts while the phase holds. Their last change comes one sample edge before the window's report shows the closed phase with the frozen flag. A sample reset clears the flag and leaves the counts as they were for at least four sample edges. The register file returns them only while the output of u_window_sync shows the flag set with the phase that the register file closed last, and 0 otherwise."

[[crossing]]
scheme = "qualified"
from = ["u_cycle_counter.valid_cycles"]
to = ["u_ahb.hrdata"]
reason = "The counter takes the window's controls at the same depth as the lanes and has no reset, as the lanes' counts. The register file returns it only while the output of u_window_sync shows the frozen flag with the phase that the register file closed last, and 0 otherwise."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin after floorplan and stitches the chains after global placement, which re-points each scan_out from its scan_in to a chain tail."
