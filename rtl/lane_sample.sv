// Sample-domain side of one lane. Each ADC sample is interpolated to the bit instants that
// the timing loop steers, compared with the sample expected from the written bits, and graded
// per codeword once the aligner has matched the codeword to its written bits. Everything that
// comes from the fabric domain passes a synchronizer here or is captured while the lane is
// disabled.
module lane_sample #(
    parameter int LANE = 0
) (
    input  logic        clk_sample,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        smp_valid,
    input  logic [5:0]  smp_data,
    input  logic        lane_enable,
    input  logic        fabric_alive,
    input  logic [23:0] cfg_sync_pattern,
    input  logic [4:0]  cfg_sync_mismatch,
    input  logic [7:0]  cfg_sync_window,
    input  logic [9:0]  cfg_error_threshold,
    input  logic [7:0]  cfg_error_limit,
    input  logic [12:0] cfg_nco_step,
    input  logic [3:0]  cfg_kp_shift,
    input  logic [3:0]  cfg_ki_shift,
    input  logic [3:0]  cfg_lms_shift,
    input  logic [4:0]  cfg_tap_hold,
    input  logic [49:0] cfg_tap_init,
    output logic        match_req,
    input  logic        match_ack,
    input  logic        match_hit,
    input  logic [3:0]  match_tag,
    input  logic [12:0] match_start,
    input  logic [12:0] match_len,
    output logic        result_req,
    input  logic        result_ack,
    output logic [3:0]  result_tag,
    output logic [7:0]  result_count,
    output logic [11:0] result_energy,
    output logic        result_complete,
    output logic        result_overrun,
    input  logic [7:0]  wr_word_gray,
    output logic        buf_read,
    output logic [7:0]  buf_addr,
    input  logic [31:0] buf_data,
    output logic        locked,
    input  logic        window_restart,
    input  logic        window_counting,
    output logic [19:0] stats_taken,
    output logic [19:0] stats_graded,
    output logic [19:0] stats_skipped,
    output logic [19:0] stats_ungraded
);

    // synchronized fabric inputs
    logic       enable_sync;
    logic       alive_sync;
    logic       match_ack_sync;
    logic       result_ack_sync;
    logic [7:0] write_pointer_sync;

    // enable and gated clocks
    logic run_q;
    logic run_delay_q;
    logic alive_q;
    logic lane_start;
    logic clk_datapath;
    logic clk_taps;
    logic clk_grader;
    logic clk_settings;

    // settings
    logic [23:0] sync_pattern;
    logic [4:0]  sync_mismatch;
    logic [7:0]  sync_window;
    logic [9:0]  error_threshold;
    logic [7:0]  error_limit;
    logic [12:0] nco_step;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [3:0]  lms_shift;
    logic [4:0]  tap_hold;

    // datapath
    logic               advance;
    logic               slot_enter;
    logic               slot_valid;
    logic signed [9:0]  y;
    logic               y_valid;
    logic               y_skip;
    logic [4:0]         phase;
    logic               phase_skip;
    logic signed [10:0] error;
    logic signed [7:0]  slope;
    logic [5:0]         bit_window_q;
    logic               slices_valid;
    logic               detect_next;
    logic               detect;
    logic [19:0]        energy;
    logic [7:0]         count;

    // alignment and feeder
    logic        fetch;
    logic [12:0] start;
    logic [12:0] length;
    logic        consume;
    logic        window_bit;
    logic        graded_next;
    logic        graded;
    logic        grader_clear;
    logic        feed_ready;
    logic        feed_bit;
    logic        feed_overrun;
    logic        feed_starved;

    sync_bits #(.WIDTH(1)) u_enable_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (lane_enable),
        .q    (enable_sync)
    );

    sync_bits #(.WIDTH(1)) u_alive_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (fabric_alive),
        .q    (alive_sync)
    );

    sync_bits #(.WIDTH(1)) u_match_ack_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (match_ack),
        .q    (match_ack_sync)
    );

    sync_bits #(.WIDTH(1)) u_result_ack_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (result_ack),
        .q    (result_ack_sync)
    );

    sync_bits #(.WIDTH(8)) u_write_pointer_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (wr_word_gray),
        .q    (write_pointer_sync)
    );

    // One register after the synchronizer lets the datapath clock run for the edge at which
    // the lane starts, so that it loads its start values from the settings just captured.
    // The alive bit takes the same delay. A fabric reset clears the enable as well, so the
    // aligner and the datapath then stop at the same edge.
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            run_delay_q <= 1'b0;
            alive_q <= 1'b0;
        end else begin
            run_q <= enable_sync;
            run_delay_q <= run_q;
            alive_q <= alive_sync;
        end
    end

    assign lane_start = enable_sync & ~run_q;

    // The gated clocks also run while the domain is in reset. In simulation a reset that is
    // already low at power-up has no falling edge, and a register behind a stopped clock would
    // keep its power-up value until the lane starts.
    clock_gate u_datapath_gate (
        .clk        (clk_sample),
        .enable     (enable_sync | run_q | run_delay_q | ~rst_n),
        .test_enable(scan_mode),
        .gclk       (clk_datapath)
    );

    clock_gate u_taps_gate (
        .clk        (clk_sample),
        .enable     (graded | lane_start | ~rst_n),
        .test_enable(scan_mode),
        .gclk       (clk_taps)
    );

    clock_gate u_grader_gate (
        .clk        (clk_sample),
        .enable     (graded | grader_clear | lane_start | ~rst_n),
        .test_enable(scan_mode),
        .gclk       (clk_grader)
    );

    clock_gate u_settings_gate (
        .clk        (clk_sample),
        .enable     (~enable_sync),
        .test_enable(scan_mode),
        .gclk       (clk_settings)
    );

    lane_settings u_settings (
        .clk                (clk_settings),
        .rst_n              (rst_n),
        .cfg_sync_pattern   (cfg_sync_pattern),
        .cfg_sync_mismatch  (cfg_sync_mismatch),
        .cfg_sync_window    (cfg_sync_window),
        .cfg_error_threshold(cfg_error_threshold),
        .cfg_error_limit    (cfg_error_limit),
        .cfg_nco_step       (cfg_nco_step),
        .cfg_kp_shift       (cfg_kp_shift),
        .cfg_ki_shift       (cfg_ki_shift),
        .cfg_lms_shift      (cfg_lms_shift),
        .cfg_tap_hold       (cfg_tap_hold),
        .sync_pattern       (sync_pattern),
        .sync_mismatch      (sync_mismatch),
        .sync_window        (sync_window),
        .error_threshold    (error_threshold),
        .error_limit        (error_limit),
        .nco_step           (nco_step),
        .kp_shift           (kp_shift),
        .ki_shift           (ki_shift),
        .lms_shift          (lms_shift),
        .tap_hold           (tap_hold)
    );

    lane_interpolator u_interpolator (
        .clk         (clk_datapath),
        .rst_n       (rst_n),
        .run         (run_q),
        .sample_valid(smp_valid),
        .sample      (smp_data),
        .phase       (phase),
        .phase_skip  (phase_skip),
        .advance     (advance),
        .slot_enter  (slot_enter),
        .slot_valid  (slot_valid),
        .y           (y),
        .y_valid     (y_valid),
        .y_skip      (y_skip)
    );

    // bit window (bit 0 is the oldest)
    always_ff @(posedge clk_datapath or negedge rst_n) begin
        if (!rst_n) begin
            bit_window_q <= '0;
        end else if (!run_q) begin
            bit_window_q <= '0;
        end else if (slot_enter) begin
            bit_window_q <= {window_bit, bit_window_q[5:1]};
        end
    end

    lane_expected u_expected (
        .clk      (clk_datapath),
        .tap_clk  (clk_taps),
        .rst_n    (rst_n),
        .run      (run_q),
        .y        (y),
        .y_valid  (y_valid),
        .bits     (bit_window_q),
        .tap_hold (tap_hold),
        .tap_init (cfg_tap_init),
        .lms_shift(lms_shift),
        .error    (error),
        .slope    (slope)
    );

    lane_timing_loop u_timing_loop (
        .clk       (clk_datapath),
        .rst_n     (rst_n),
        .run       (run_q),
        .advance   (advance),
        .graded    (graded),
        .error     (error),
        .slope     (slope),
        .nco_step  (nco_step),
        .kp_shift  (kp_shift),
        .ki_shift  (ki_shift),
        .phase     (phase),
        .phase_skip(phase_skip)
    );

    lane_sync_detector u_sync_detector (
        .clk          (clk_datapath),
        .rst_n        (rst_n),
        .run          (run_q),
        .y_negative   (y[9]),
        .y_valid      (y_valid),
        .sync_pattern (sync_pattern),
        .sync_mismatch(sync_mismatch),
        .slices_valid (slices_valid),
        .detect_next  (detect_next),
        .detect       (detect)
    );

    lane_grader u_grader (
        .clk            (clk_grader),
        .rst_n          (rst_n),
        .clear          (grader_clear | ~run_q),
        .error          (error),
        .error_threshold(error_threshold),
        .energy         (energy),
        .count          (count)
    );

    lane_aligner u_aligner (
        .clk            (clk_sample),
        .rst_n          (rst_n),
        .run            (run_q),
        .alive          (alive_q),
        .slot_enter     (slot_enter),
        .slot_valid     (slot_valid),
        .y_valid        (y_valid),
        .slices_valid   (slices_valid),
        .detect_next    (detect_next),
        .detect         (detect),
        .sync_window    (sync_window),
        .error_limit    (error_limit),
        .count          (count),
        .energy         (energy),
        .match_req      (match_req),
        .match_ack      (match_ack_sync),
        .match_hit      (match_hit),
        .match_tag      (match_tag),
        .match_start    (match_start),
        .match_len      (match_len),
        .result_req     (result_req),
        .result_ack     (result_ack_sync),
        .result_tag     (result_tag),
        .result_count   (result_count),
        .result_energy  (result_energy),
        .result_complete(result_complete),
        .result_overrun (result_overrun),
        .feed_ready     (feed_ready),
        .feed_bit       (feed_bit),
        .feed_overrun   (feed_overrun),
        .feed_starved   (feed_starved),
        .fetch          (fetch),
        .start          (start),
        .length         (length),
        .consume        (consume),
        .window_bit     (window_bit),
        .graded_next    (graded_next),
        .graded         (graded),
        .grader_clear   (grader_clear),
        .locked         (locked)
    );

    lane_bit_feeder u_bit_feeder (
        .clk               (clk_datapath),
        .rst_n             (rst_n),
        .run               (run_q),
        .fetch             (fetch),
        .start             (start),
        .length            (length),
        .consume           (consume),
        .write_pointer_gray(write_pointer_sync),
        .buf_read          (buf_read),
        .buf_addr          (buf_addr),
        .buf_data          (buf_data),
        .bit_out           (feed_bit),
        .ready             (feed_ready),
        .overrun           (feed_overrun),
        .starved           (feed_starved)
    );

    lane_stats u_stats (
        .clk            (clk_sample),
        .rst_n          (rst_n),
        .run            (run_q),
        .window_restart (window_restart),
        .window_counting(window_counting),
        .y_valid        (y_valid),
        .y_skip         (y_skip),
        .graded_next    (graded_next),
        .taken          (stats_taken),
        .graded         (stats_graded),
        .skipped        (stats_skipped),
        .ungraded       (stats_ungraded)
    );

endmodule
