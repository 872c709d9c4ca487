// One lane: sample side, buffer, write side, start queue and collection stage
module lane #(
    parameter int LANE = 0
) (
    input  logic        clk_sample,
    input  logic        clk_fabric,
    input  logic        sample_rst_n,
    input  logic        fabric_rst_n,
    input  logic        scan_mode,
    input  logic        smp_valid,
    input  logic [5:0]  smp_data,
    input  logic        transfer_valid,
    input  logic [1:0]  transfer_bits,
    input  logic        transfer_start,
    input  logic        idle_flush,
    input  logic [14:0] now,
    input  logic [13:0] gap_upper,
    input  logic [12:0] gap_lower,
    input  logic [14:0] expire_age,
    input  logic        sample_alive,
    input  logic        fabric_alive,
    input  logic        lane_enable,
    input  logic        window_restart,
    input  logic        window_counting,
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
    input  logic        east_valid,
    input  logic [31:0] east_record,
    output logic        east_ready,
    output logic        west_valid,
    output logic [31:0] west_record,
    input  logic        west_ready,
    output logic        locked,
    output logic        overflow,
    output logic [7:0]  overruns,
    output logic [19:0] stats_taken,
    output logic [19:0] stats_graded,
    output logic [19:0] stats_skipped,
    output logic [19:0] stats_ungraded
);

    logic        match_req;
    logic        match_ack;
    logic        match_hit;
    logic [3:0]  match_tag;
    logic [12:0] match_start;
    logic [12:0] match_len;
    logic        result_req;
    logic        result_ack;
    logic [3:0]  result_tag;
    logic [7:0]  result_count;
    logic [11:0] result_energy;
    logic        result_complete;
    logic        result_overrun;
    logic [7:0]  write_word_gray;
    logic        buffer_read;
    logic [7:0]  buffer_read_address;
    logic [31:0] buffer_read_data;
    logic        buffer_write;
    logic [7:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic [31:0] buffer_write_mask;
    logic [12:0] fill_address;
    logic        record_valid;
    logic [31:0] record;
    logic        record_ready;
    logic        sample_locked;

    // sample side
    lane_sample #(
        .LANE(LANE)
    ) u_sample (
        .clk_sample         (clk_sample),
        .rst_n              (sample_rst_n),
        .scan_mode          (scan_mode),
        .smp_valid          (smp_valid),
        .smp_data           (smp_data),
        .lane_enable        (lane_enable),
        .fabric_alive       (fabric_alive),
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
        .cfg_tap_init       (cfg_tap_init),
        .match_req          (match_req),
        .match_ack          (match_ack),
        .match_hit          (match_hit),
        .match_tag          (match_tag),
        .match_start        (match_start),
        .match_len          (match_len),
        .result_req         (result_req),
        .result_ack         (result_ack),
        .result_tag         (result_tag),
        .result_count       (result_count),
        .result_energy      (result_energy),
        .result_complete    (result_complete),
        .result_overrun     (result_overrun),
        .wr_word_gray       (write_word_gray),
        .buf_read           (buffer_read),
        .buf_addr           (buffer_read_address),
        .buf_data           (buffer_read_data),
        .locked             (sample_locked),
        .window_restart     (window_restart),
        .window_counting    (window_counting),
        .stats_taken        (stats_taken),
        .stats_graded       (stats_graded),
        .stats_skipped      (stats_skipped),
        .stats_ungraded     (stats_ungraded)
    );

    // buffer
    lane_buffer_ram u_buffer (
        .write_clk    (clk_fabric),
        .write_enable (buffer_write),
        .write_address(buffer_write_address),
        .write_data   (buffer_write_data),
        .write_mask   (buffer_write_mask),
        .read_clk     (clk_sample),
        .read_enable  (buffer_read),
        .read_address (buffer_read_address),
        .read_data    (buffer_read_data)
    );

    // write side
    lane_writer u_writer (
        .clk            (clk_fabric),
        .rst_n          (fabric_rst_n),
        .transfer_valid     (transfer_valid),
        .transfer_bits      (transfer_bits),
        .idle_flush     (idle_flush),
        .fill_address   (fill_address),
        .ram_write      (buffer_write),
        .ram_address    (buffer_write_address),
        .ram_data       (buffer_write_data),
        .ram_mask       (buffer_write_mask),
        .write_word_gray(write_word_gray)
    );

    // start queue
    start_queue #(
        .LANE(LANE)
    ) u_queue (
        .clk            (clk_fabric),
        .rst_n          (fabric_rst_n),
        .transfer_valid     (transfer_valid),
        .transfer_start     (transfer_start),
        .idle_flush     (idle_flush),
        .fill_address   (fill_address),
        .now            (now),
        .gap_upper      (gap_upper),
        .gap_lower      (gap_lower),
        .expire_age     (expire_age),
        .scan_mode      (scan_mode),
        .sample_alive   (sample_alive),
        .lane_enable    (lane_enable),
        .match_req      (match_req),
        .match_ack      (match_ack),
        .match_hit      (match_hit),
        .match_tag      (match_tag),
        .match_start    (match_start),
        .match_len      (match_len),
        .result_req     (result_req),
        .result_ack     (result_ack),
        .result_tag     (result_tag),
        .result_count   (result_count),
        .result_energy  (result_energy),
        .result_complete(result_complete),
        .result_overrun (result_overrun),
        .record_valid   (record_valid),
        .record         (record),
        .record_ready   (record_ready),
        .overflow       (overflow),
        .overruns       (overruns)
    );

    // collection chain
    collection_stage u_collection (
        .clk        (clk_fabric),
        .rst_n      (fabric_rst_n),
        .east_valid (east_valid),
        .east_record(east_record),
        .east_ready (east_ready),
        .own_valid  (record_valid),
        .own_record (record),
        .own_ready  (record_ready),
        .west_valid (west_valid),
        .west_record(west_record),
        .west_ready (west_ready)
    );

    // lane status into the fabric domain
    sync_bits #(
        .WIDTH(1)
    ) u_status_sync (
        .clk  (clk_fabric),
        .rst_n(fabric_rst_n),
        .d    (sample_locked),
        .q    (locked)
    );

endmodule
