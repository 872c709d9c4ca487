// Static lane settings, captured from the fabric registers while the lane is disabled
module lane_settings (
    input  logic        clk,
    input  logic        rst_n,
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
    output logic [23:0] sync_pattern,
    output logic [4:0]  sync_mismatch,
    output logic [7:0]  sync_window,
    output logic [9:0]  error_threshold,
    output logic [7:0]  error_limit,
    output logic [12:0] nco_step,
    output logic [3:0]  kp_shift,
    output logic [3:0]  ki_shift,
    output logic [3:0]  lms_shift,
    output logic [4:0]  tap_hold
);

    // The settings cross without synchronizers. They are static while captured, and the
    // enable that stops the capture comes through a synchronizer of its own. The clock runs
    // only while the lane is disabled. The initial taps are not kept here because the taps
    // load them as the lane starts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_pattern <= '0;
            sync_mismatch <= '0;
            sync_window <= '0;
            error_threshold <= '0;
            error_limit <= '0;
            nco_step <= '0;
            kp_shift <= '0;
            ki_shift <= '0;
            lms_shift <= '0;
            tap_hold <= '0;
        end else begin
            sync_pattern <= cfg_sync_pattern;
            sync_mismatch <= cfg_sync_mismatch;
            sync_window <= cfg_sync_window;
            error_threshold <= cfg_error_threshold;
            error_limit <= cfg_error_limit;
            nco_step <= cfg_nco_step;
            kp_shift <= cfg_kp_shift;
            ki_shift <= cfg_ki_shift;
            lms_shift <= cfg_lms_shift;
            tap_hold <= cfg_tap_hold;
        end
    end

endmodule
