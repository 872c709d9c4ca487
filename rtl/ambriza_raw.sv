// Ambriza-RAW read-after-write verify slice
module ambriza_raw #(
    parameter int LANES = 6,
    parameter int N_SCAN = 24
) (
    input  logic               clk_sample,
    input  logic               clk_fabric,
    input  logic               rst_sample_n,
    input  logic               rst_fabric_n,
    input  logic               smp_valid,
    input  logic [6*LANES-1:0] smp_data,
    input  logic               wb_valid,
    output logic               wb_ready,
    input  logic [2*LANES-1:0] wb_data,
    input  logic [LANES-1:0]   wb_start,
    output logic               gr_valid,
    input  logic               gr_ready,
    output logic [31:0]        gr_data,
    input  logic               hsel,
    input  logic [11:0]        haddr,
    input  logic [1:0]         htrans,
    input  logic               hwrite,
    input  logic [2:0]         hsize,
    input  logic [2:0]         hburst,
    input  logic [3:0]         hprot,
    input  logic               hmastlock,
    input  logic               hready,
    input  logic [31:0]        hwdata,
    output logic               hreadyout,
    output logic               hresp,
    output logic [31:0]        hrdata,
    input  logic               scan_en,
    input  logic               scan_mode,
    input  logic [N_SCAN-1:0]  scan_in,
    output logic [N_SCAN-1:0]  scan_out
);

    // resets
    logic sample_rst_n;
    logic fabric_rst_n;

    reset_sync u_sample_reset (
        .clk      (clk_sample),
        .rst_in_n (rst_sample_n),
        .scan_mode(scan_mode),
        .rst_out_n(sample_rst_n)
    );

    reset_sync u_fabric_reset (
        .clk      (clk_fabric),
        .rst_in_n (rst_fabric_n),
        .scan_mode(scan_mode),
        .rst_out_n(fabric_rst_n)
    );

    // each domain tells the other that it is out of reset
    logic sample_alive_q;
    logic fabric_alive_q;
    logic sample_alive;

    always_ff @(posedge clk_sample or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            sample_alive_q <= 1'b0;
        end else begin
            sample_alive_q <= 1'b1;
        end
    end

    always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            fabric_alive_q <= 1'b0;
        end else begin
            fabric_alive_q <= 1'b1;
        end
    end

    sync_bits u_sample_alive_sync (
        .clk  (clk_fabric),
        .rst_n(fabric_rst_n),
        .d    (sample_alive_q),
        .q    (sample_alive)
    );

    // timestamp
    logic [31:0] timestamp_q;

    always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            timestamp_q <= '0;
        end else begin
            timestamp_q <= timestamp_q + 32'd1;
        end
    end

    // settings
    logic [LANES-1:0] lane_enable;
    logic [2:0]       stats_phase;
    logic [7:0]       idle_limit;
    logic [13:0]      gap_upper;
    logic [12:0]      gap_lower;
    logic [14:0]      expire_age;
    logic [23:0]      sync_pattern;
    logic [4:0]       sync_mismatch;
    logic [7:0]       sync_window;
    logic [9:0]       error_threshold;
    logic [7:0]       error_limit;
    logic [12:0]      nco_step;
    logic [3:0]       kp_shift;
    logic [3:0]       ki_shift;
    logic [3:0]       lms_shift;
    logic [4:0]       tap_hold;
    logic [49:0]      tap_init;

    // written bits
    logic               transfer_valid;
    logic [2*LANES-1:0] transfer_bits;
    logic [LANES-1:0]   transfer_start;
    logic               idle_flush;

    wb_distributor #(
        .LANES(LANES)
    ) u_distributor (
        .clk       (clk_fabric),
        .rst_n     (fabric_rst_n),
        .wb_valid  (wb_valid),
        .wb_ready  (wb_ready),
        .wb_data   (wb_data),
        .wb_start  (wb_start),
        .idle_limit(idle_limit),
        .transfer_valid(transfer_valid),
        .transfer_bits (transfer_bits),
        .transfer_start(transfer_start),
        .idle_flush(idle_flush)
    );

    // lanes, chained from the east end (LANES-1) to the west end (0)
    logic [LANES:0]        chain_valid;
    logic [31:0]           chain_record [LANES+1];
    logic [LANES:0]        chain_ready;
    logic [LANES-1:0]      lane_locked;
    logic [LANES-1:0]      lane_overflow;
    logic [8*LANES-1:0]    lane_overruns;
    logic [20*LANES-1:0]   lane_taken;
    logic [20*LANES-1:0]   lane_graded;
    logic [20*LANES-1:0]   lane_skipped;
    logic [20*LANES-1:0]   lane_ungraded;

    // statistics window on the sample side
    logic       window_restart;
    logic       window_counting;
    logic       window_frozen_raw;
    logic [2:0] window_phase_raw;

    stats_window u_stats_window (
        .clk     (clk_sample),
        .rst_n   (sample_rst_n),
        .phase   (stats_phase),
        .restart (window_restart),
        .counting(window_counting),
        .frozen  (window_frozen_raw),
        .reached (window_phase_raw)
    );

    assign chain_valid[LANES] = 1'b0;
    assign chain_record[LANES] = '0;

    for (genvar index = 0; index < LANES; index++) begin : g_lane
        lane #(
            .LANE(index)
        ) u_lane (
            .clk_sample         (clk_sample),
            .clk_fabric         (clk_fabric),
            .sample_rst_n       (sample_rst_n),
            .fabric_rst_n       (fabric_rst_n),
            .scan_mode          (scan_mode),
            .smp_valid          (smp_valid),
            .smp_data           (smp_data[6*index +: 6]),
            .transfer_valid         (transfer_valid),
            .transfer_bits          (transfer_bits[2*index +: 2]),
            .transfer_start         (transfer_start[index]),
            .idle_flush         (idle_flush),
            .now                (timestamp_q[14:0]),
            .gap_upper          (gap_upper),
            .gap_lower          (gap_lower),
            .expire_age         (expire_age),
            .sample_alive       (sample_alive),
            .fabric_alive       (fabric_alive_q),
            .lane_enable        (lane_enable[index]),
            .window_restart     (window_restart),
            .window_counting    (window_counting),
            .cfg_sync_pattern   (sync_pattern),
            .cfg_sync_mismatch  (sync_mismatch),
            .cfg_sync_window    (sync_window),
            .cfg_error_threshold(error_threshold),
            .cfg_error_limit    (error_limit),
            .cfg_nco_step       (nco_step),
            .cfg_kp_shift       (kp_shift),
            .cfg_ki_shift       (ki_shift),
            .cfg_lms_shift      (lms_shift),
            .cfg_tap_hold       (tap_hold),
            .cfg_tap_init       (tap_init),
            .east_valid         (chain_valid[index+1]),
            .east_record        (chain_record[index+1]),
            .east_ready         (chain_ready[index+1]),
            .west_valid         (chain_valid[index]),
            .west_record        (chain_record[index]),
            .west_ready         (chain_ready[index]),
            .locked             (lane_locked[index]),
            .overflow           (lane_overflow[index]),
            .overruns           (lane_overruns[8*index +: 8]),
            .stats_taken        (lane_taken[20*index +: 20]),
            .stats_graded       (lane_graded[20*index +: 20]),
            .stats_skipped      (lane_skipped[20*index +: 20]),
            .stats_ungraded     (lane_ungraded[20*index +: 20])
        );
    end

    // valid cycles and the window's report into the fabric domain
    logic        window_frozen;
    logic [2:0]  window_phase;
    logic [19:0] valid_cycles;

    sample_cycle_counter u_cycle_counter (
        .clk_sample     (clk_sample),
        .rst_n          (sample_rst_n),
        .smp_valid      (smp_valid),
        .window_restart (window_restart),
        .window_counting(window_counting),
        .valid_cycles   (valid_cycles)
    );

    sync_bits #(
        .WIDTH(4)
    ) u_window_sync (
        .clk  (clk_fabric),
        .rst_n(fabric_rst_n),
        .d    ({window_frozen_raw, window_phase_raw}),
        .q    ({window_frozen, window_phase})
    );

    // log and grade-record port
    logic        log_read;
    logic [7:0]  log_read_entry;
    logic [31:0] log_read_low;
    logic [31:0] log_capture_high;
    logic [31:0] write_count;
    logic [31:0] lost_count;

    log_controller u_log (
        .clk             (clk_fabric),
        .rst_n           (fabric_rst_n),
        .timestamp       (timestamp_q),
        .record_valid    (chain_valid[0]),
        .record          (chain_record[0]),
        .record_ready    (chain_ready[0]),
        .log_read        (log_read),
        .log_read_entry  (log_read_entry),
        .log_read_low    (log_read_low),
        .log_capture_high(log_capture_high),
        .gr_valid        (gr_valid),
        .gr_ready        (gr_ready),
        .gr_data         (gr_data),
        .write_count     (write_count),
        .lost_count      (lost_count)
    );

    // AHB-Lite and registers
    logic [8:0]  read_address;
    logic [31:0] read_data;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    ahb_slave u_ahb (
        .clk             (clk_fabric),
        .rst_n           (fabric_rst_n),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hready          (hready),
        .hwdata          (hwdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .read_address    (read_address),
        .read_data       (read_data),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .log_read        (log_read),
        .log_read_entry  (log_read_entry),
        .log_read_low    (log_read_low),
        .log_capture_high(log_capture_high)
    );

    register_file #(
        .LANES(LANES)
    ) u_registers (
        .clk            (clk_fabric),
        .rst_n          (fabric_rst_n),
        .scan_mode      (scan_mode),
        .read_address   (read_address),
        .read_data      (read_data),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_count    (write_count),
        .lost_count     (lost_count),
        .timestamp      (timestamp_q),
        .sample_alive   (sample_alive),
        .lane_locked    (lane_locked),
        .lane_overflow  (lane_overflow),
        .lane_overruns  (lane_overruns),
        .lane_taken     (lane_taken),
        .lane_graded    (lane_graded),
        .lane_skipped   (lane_skipped),
        .lane_ungraded  (lane_ungraded),
        .window_frozen  (window_frozen),
        .window_phase   (window_phase),
        .valid_cycles   (valid_cycles),
        .lane_enable    (lane_enable),
        .stats_phase    (stats_phase),
        .idle_limit     (idle_limit),
        .gap_upper      (gap_upper),
        .gap_lower      (gap_lower),
        .expire_age     (expire_age),
        .sync_pattern   (sync_pattern),
        .sync_mismatch  (sync_mismatch),
        .sync_window    (sync_window),
        .error_threshold(error_threshold),
        .error_limit    (error_limit),
        .nco_step       (nco_step),
        .kp_shift       (kp_shift),
        .ki_shift       (ki_shift),
        .lms_shift      (lms_shift),
        .tap_hold       (tap_hold),
        .tap_init       (tap_init)
    );

    // Scan outputs. The chains are stitched after synthesis, which re-points each tail.
    for (genvar chain = 0; chain < N_SCAN; chain++) begin : g_scan
        scan_out_gate u_scan_out (
            .scan_mode(scan_mode),
            .tail     (scan_in[chain]),
            .out      (scan_out[chain])
        );
    end

endmodule
