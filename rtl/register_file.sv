// Control and status registers, with the settings in clock-gated banks
//
// Settings sit in four banks, each on its own gated clock that only runs while firmware writes
// that bank. A read in the cycle after a write to the same register returns the new value, taken
// from hwdata, because the write lands in that same cycle. Statistics read as 0 until the sample
// side reports them frozen for the window that was closed last, which is what makes their
// crossing safe. A fabric reset leaves no window opened, so they read 0 until one opened after
// it has closed.
module register_file #(
    parameter int LANES = 6
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_mode,
    input  logic [8:0]          read_address,
    output logic [31:0]         read_data,
    input  logic                write_enable,
    input  logic [8:0]          write_address,
    input  logic [31:0]         write_data,
    input  logic [31:0]         write_count,
    input  logic [31:0]         lost_count,
    input  logic [31:0]         timestamp,
    input  logic                sample_alive,
    input  logic [LANES-1:0]    lane_locked,
    input  logic [LANES-1:0]    lane_overflow,
    input  logic [8*LANES-1:0]  lane_overruns,
    input  logic [20*LANES-1:0] lane_taken,
    input  logic [20*LANES-1:0] lane_graded,
    input  logic [20*LANES-1:0] lane_skipped,
    input  logic [20*LANES-1:0] lane_ungraded,
    input  logic                window_frozen,
    input  logic [2:0]          window_phase,
    input  logic [19:0]         valid_cycles,
    output logic [LANES-1:0]    lane_enable,
    output logic [2:0]          stats_phase,
    output logic [7:0]          idle_limit,
    output logic [13:0]         gap_upper,
    output logic [12:0]         gap_lower,
    output logic [14:0]         expire_age,
    output logic [23:0]         sync_pattern,
    output logic [4:0]          sync_mismatch,
    output logic [7:0]          sync_window,
    output logic [9:0]          error_threshold,
    output logic [7:0]          error_limit,
    output logic [12:0]         nco_step,
    output logic [3:0]          kp_shift,
    output logic [3:0]          ki_shift,
    output logic [3:0]          lms_shift,
    output logic [4:0]          tap_hold,
    output logic [49:0]         tap_init
);

    // word addresses
    localparam logic [8:0] ID_WORD = 9'h000;
    localparam logic [8:0] LANE_ENABLE_WORD = 9'h001;
    localparam logic [8:0] HEAD_GAP_WORD = 9'h002;
    localparam logic [8:0] GAP_TOLERANCE_WORD = 9'h003;
    localparam logic [8:0] CODEWORD_TIME_WORD = 9'h004;
    localparam logic [8:0] IDLE_LIMIT_WORD = 9'h005;
    localparam logic [8:0] SYNC_PATTERN_WORD = 9'h006;
    localparam logic [8:0] SYNC_MISMATCH_WORD = 9'h007;
    localparam logic [8:0] SYNC_WINDOW_WORD = 9'h008;
    localparam logic [8:0] ERROR_THRESHOLD_WORD = 9'h009;
    localparam logic [8:0] ERROR_LIMIT_WORD = 9'h00A;
    localparam logic [8:0] NCO_STEP_WORD = 9'h00B;
    localparam logic [8:0] LOOP_GAINS_WORD = 9'h00C;
    localparam logic [8:0] TAP_HOLD_WORD = 9'h00D;
    localparam logic [8:0] TAP_INIT0_WORD = 9'h00E;
    localparam logic [8:0] TAP_INIT1_WORD = 9'h00F;
    localparam logic [8:0] TAP_INIT2_WORD = 9'h010;
    localparam logic [8:0] TAP_INIT3_WORD = 9'h011;
    localparam logic [8:0] TAP_INIT4_WORD = 9'h012;
    localparam logic [8:0] WRITE_COUNT_WORD = 9'h018;
    localparam logic [8:0] LOST_COUNT_WORD = 9'h019;
    localparam logic [8:0] TIMESTAMP_WORD = 9'h01A;
    localparam logic [8:0] STATUS_WORD = 9'h01B;
    localparam logic [8:0] STATS_CONTROL_WORD = 9'h01C;
    localparam logic [8:0] STATS_STATUS_WORD = 9'h01D;
    localparam logic [8:0] STATS_VALID_CYCLES_WORD = 9'h01E;

    localparam logic [31:0] ID_VALUE = 32'h5241_5701;

    // statistics window phase
    function automatic logic window_open(input logic [2:0] phase);
        return ^phase;
    endfunction

    function automatic logic [2:0] gray_next(input logic [2:0] phase);
        logic [2:0] count;
        count = {phase[2], ^phase[2:1], ^phase} + 3'd1;
        return count ^ (count >> 1);
    endfunction

    logic [LANES-1:0] lane_enable_q;
    logic [7:0]       idle_limit_q;
    logic [2:0]       stats_phase_q;
    logic [12:0]      head_gap_q;
    logic [8:0]       gap_tolerance_q;
    logic [12:0]      codeword_time_q;
    logic [23:0]      sync_pattern_q;
    logic [4:0]       sync_mismatch_q;
    logic [7:0]       sync_window_q;
    logic [9:0]       error_threshold_q;
    logic [7:0]       error_limit_q;
    logic [12:0]      nco_step_q;
    logic [11:0]      loop_gains_q;
    logic [4:0]       tap_hold_q;
    logic [9:0]       tap_init_q [5];
    logic [13:0]      gap_upper_q;
    logic [12:0]      gap_lower_q;
    logic [14:0]      expire_age_q;

    logic started_q;
    logic control_write;
    logic alignment_write;
    logic detection_write;
    logic loop_write;
    logic control_clk;
    logic alignment_clk;
    logic detection_clk;
    logic loop_clk;

    // Bank clocks. The gates stay open until the first edge after reset, so that
    // a simulator that starts with the reset already low still loads the reset values.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q <= 1'b0;
        end else begin
            started_q <= 1'b1;
        end
    end

    assign control_write = !started_q || (write_enable && ((write_address == LANE_ENABLE_WORD)
        || (write_address == IDLE_LIMIT_WORD) || (write_address == STATS_CONTROL_WORD)));
    assign alignment_write = !started_q || (write_enable && ((write_address == HEAD_GAP_WORD)
        || (write_address == GAP_TOLERANCE_WORD) || (write_address == CODEWORD_TIME_WORD)));
    assign detection_write = !started_q || (write_enable && (write_address >= SYNC_PATTERN_WORD)
        && (write_address <= ERROR_LIMIT_WORD));
    assign loop_write = !started_q || (write_enable && (write_address >= NCO_STEP_WORD)
        && (write_address <= TAP_INIT4_WORD));

    clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_write),
        .test_enable(scan_mode),
        .gclk       (control_clk)
    );

    clock_gate u_alignment_gate (
        .clk        (clk),
        .enable     (alignment_write),
        .test_enable(scan_mode),
        .gclk       (alignment_clk)
    );

    clock_gate u_detection_gate (
        .clk        (clk),
        .enable     (detection_write),
        .test_enable(scan_mode),
        .gclk       (detection_clk)
    );

    clock_gate u_loop_gate (
        .clk        (clk),
        .enable     (loop_write),
        .test_enable(scan_mode),
        .gclk       (loop_clk)
    );

    // control bank
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable_q <= '0;
            idle_limit_q <= 8'd32;
            stats_phase_q <= '0;
        end else if (write_enable) begin
            if (write_address == LANE_ENABLE_WORD) begin
                lane_enable_q <= write_data[LANES-1:0];
            end
            if (write_address == IDLE_LIMIT_WORD) begin
                idle_limit_q <= write_data[7:0];
            end
            if ((write_address == STATS_CONTROL_WORD) && (write_data[0] != window_open(stats_phase_q))) begin
                stats_phase_q <= gray_next(stats_phase_q);
            end
        end
    end

    // alignment bank
    always_ff @(posedge alignment_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_gap_q <= '0;
            gap_tolerance_q <= '0;
            codeword_time_q <= '0;
        end else if (write_enable) begin
            if (write_address == HEAD_GAP_WORD) begin
                head_gap_q <= write_data[12:0];
            end
            if (write_address == GAP_TOLERANCE_WORD) begin
                gap_tolerance_q <= write_data[8:0];
            end
            if (write_address == CODEWORD_TIME_WORD) begin
                codeword_time_q <= write_data[12:0];
            end
        end
    end

    // detection bank
    always_ff @(posedge detection_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_pattern_q <= '0;
            sync_mismatch_q <= '0;
            sync_window_q <= 8'd64;
            error_threshold_q <= 10'd1023;
            error_limit_q <= 8'd255;
        end else if (write_enable) begin
            if (write_address == SYNC_PATTERN_WORD) begin
                sync_pattern_q <= write_data[23:0];
            end
            if (write_address == SYNC_MISMATCH_WORD) begin
                sync_mismatch_q <= write_data[4:0];
            end
            if (write_address == SYNC_WINDOW_WORD) begin
                sync_window_q <= write_data[7:0];
            end
            if (write_address == ERROR_THRESHOLD_WORD) begin
                error_threshold_q <= write_data[9:0];
            end
            if (write_address == ERROR_LIMIT_WORD) begin
                error_limit_q <= write_data[7:0];
            end
        end
    end

    // loop bank
    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_step_q <= 13'd1966;
            loop_gains_q <= 12'hA80;
            tap_hold_q <= 5'b00100;
            for (int tap = 0; tap < 5; tap++) begin
                tap_init_q[tap] <= '0;
            end
        end else if (write_enable) begin
            if (write_address == NCO_STEP_WORD) begin
                nco_step_q <= write_data[12:0];
            end
            if (write_address == LOOP_GAINS_WORD) begin
                loop_gains_q <= write_data[11:0];
            end
            if (write_address == TAP_HOLD_WORD) begin
                tap_hold_q <= write_data[4:0];
            end
            for (int tap = 0; tap < 5; tap++) begin
                if (write_address == TAP_INIT0_WORD + 9'(tap)) begin
                    tap_init_q[tap] <= write_data[9:0];
                end
            end
        end
    end

    // Window limits for the start queues, registered once here instead of in every lane.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_upper_q <= '0;
            gap_lower_q <= '0;
            expire_age_q <= '0;
        end else begin
            gap_upper_q <= {1'b0, head_gap_q} + {5'd0, gap_tolerance_q};
            gap_lower_q <= (head_gap_q > {4'd0, gap_tolerance_q}) ? head_gap_q - {4'd0, gap_tolerance_q} : 13'd0;
            expire_age_q <= {2'b0, head_gap_q} + {6'd0, gap_tolerance_q} + {2'b0, codeword_time_q};
        end
    end

    // The window's phase is a 3-bit Gray count of its openings and closings, odd while it is
    // open, so each write changes one bit as it crosses. The sample side steps its own copy
    // through every phase in turn and reports the phase it has reached with its frozen flag.
    // We believe the flag only for the phase that this side closed last, so a flag from an
    // earlier window never counts, however soon a window is closed and opened again. A fabric
    // reset restarts the phase at 0 while the sample side keeps its own, so no flag counts
    // until a window has been opened since the reset.
    logic window_opened_q;
    logic counts_frozen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_opened_q <= 1'b0;
        end else if (write_enable && (write_address == STATS_CONTROL_WORD) && write_data[0]) begin
            window_opened_q <= 1'b1;
        end
    end

    assign counts_frozen = window_opened_q && !window_open(stats_phase_q) && window_frozen
        && (window_phase == stats_phase_q);

    // read mux
    logic [31:0]      register_value;
    logic [31:0]      writable_mask;
    logic [2:0]       status_lane;
    logic [2:0]       stats_lane;
    logic [19:0]      stats_value;
    logic [31:0]      status_word;

    assign status_lane = read_address[2:0];
    assign stats_lane = read_address[4:2];

    always_comb begin
        status_word = '0;
        status_word[LANES-1:0] = lane_locked;
        status_word[8] = !sample_alive;
        status_word[9] = |lane_overflow;
    end

    always_comb begin
        stats_value = '0;
        if (32'(stats_lane) < LANES) begin
            case (read_address[1:0])
                2'd0: stats_value = lane_taken[20*stats_lane +: 20];
                2'd1: stats_value = lane_graded[20*stats_lane +: 20];
                2'd2: stats_value = lane_skipped[20*stats_lane +: 20];
                default: stats_value = lane_ungraded[20*stats_lane +: 20];
            endcase
            if (!counts_frozen) begin
                stats_value = '0;
            end
        end
    end

    always_comb begin
        register_value = '0;
        writable_mask = '0;
        case (read_address)
            ID_WORD: register_value = ID_VALUE;
            LANE_ENABLE_WORD: begin
                register_value[LANES-1:0] = lane_enable_q;
                writable_mask[LANES-1:0] = '1;
            end
            HEAD_GAP_WORD: begin
                register_value[12:0] = head_gap_q;
                writable_mask[12:0] = '1;
            end
            GAP_TOLERANCE_WORD: begin
                register_value[8:0] = gap_tolerance_q;
                writable_mask[8:0] = '1;
            end
            CODEWORD_TIME_WORD: begin
                register_value[12:0] = codeword_time_q;
                writable_mask[12:0] = '1;
            end
            IDLE_LIMIT_WORD: begin
                register_value[7:0] = idle_limit_q;
                writable_mask[7:0] = '1;
            end
            SYNC_PATTERN_WORD: begin
                register_value[23:0] = sync_pattern_q;
                writable_mask[23:0] = '1;
            end
            SYNC_MISMATCH_WORD: begin
                register_value[4:0] = sync_mismatch_q;
                writable_mask[4:0] = '1;
            end
            SYNC_WINDOW_WORD: begin
                register_value[7:0] = sync_window_q;
                writable_mask[7:0] = '1;
            end
            ERROR_THRESHOLD_WORD: begin
                register_value[9:0] = error_threshold_q;
                writable_mask[9:0] = '1;
            end
            ERROR_LIMIT_WORD: begin
                register_value[7:0] = error_limit_q;
                writable_mask[7:0] = '1;
            end
            NCO_STEP_WORD: begin
                register_value[12:0] = nco_step_q;
                writable_mask[12:0] = '1;
            end
            LOOP_GAINS_WORD: begin
                register_value[11:0] = loop_gains_q;
                writable_mask[11:0] = '1;
            end
            TAP_HOLD_WORD: begin
                register_value[4:0] = tap_hold_q;
                writable_mask[4:0] = '1;
            end
            TAP_INIT0_WORD: begin
                register_value[9:0] = tap_init_q[0];
                writable_mask[9:0] = '1;
            end
            TAP_INIT1_WORD: begin
                register_value[9:0] = tap_init_q[1];
                writable_mask[9:0] = '1;
            end
            TAP_INIT2_WORD: begin
                register_value[9:0] = tap_init_q[2];
                writable_mask[9:0] = '1;
            end
            TAP_INIT3_WORD: begin
                register_value[9:0] = tap_init_q[3];
                writable_mask[9:0] = '1;
            end
            TAP_INIT4_WORD: begin
                register_value[9:0] = tap_init_q[4];
                writable_mask[9:0] = '1;
            end
            WRITE_COUNT_WORD: register_value = write_count;
            LOST_COUNT_WORD: register_value = lost_count;
            TIMESTAMP_WORD: register_value = timestamp;
            STATUS_WORD: register_value = status_word;
            STATS_CONTROL_WORD: begin
                register_value[0] = window_open(stats_phase_q);
                writable_mask[0] = 1'b1;
            end
            STATS_STATUS_WORD: register_value[0] = counts_frozen;
            STATS_VALID_CYCLES_WORD: register_value[19:0] = counts_frozen ? valid_cycles : 20'd0;
            default: begin
                if ((read_address[8:3] == 6'b000100) && (32'(status_lane) < LANES)) begin
                    register_value[7:0] = lane_overruns[8*status_lane +: 8];
                    register_value[8] = lane_locked[status_lane];
                    register_value[9] = lane_overflow[status_lane];
                end else if (read_address[8:5] == 4'b0010) begin
                    register_value[19:0] = stats_value;
                end
            end
        endcase
    end

    // A read right behind a write to the same setting sees the written value.
    assign read_data = (write_enable && (write_address == read_address) && (writable_mask != 32'd0))
        ? (write_data & writable_mask) : register_value;

    assign lane_enable = lane_enable_q;
    assign stats_phase = stats_phase_q;
    assign idle_limit = idle_limit_q;
    assign gap_upper = gap_upper_q;
    assign gap_lower = gap_lower_q;
    assign expire_age = expire_age_q;
    assign sync_pattern = sync_pattern_q;
    assign sync_mismatch = sync_mismatch_q;
    assign sync_window = sync_window_q;
    assign error_threshold = error_threshold_q;
    assign error_limit = error_limit_q;
    assign nco_step = nco_step_q;
    assign kp_shift = loop_gains_q[3:0];
    assign ki_shift = loop_gains_q[7:4];
    assign lms_shift = loop_gains_q[11:8];
    assign tap_hold = tap_hold_q;
    assign tap_init = {tap_init_q[4], tap_init_q[3], tap_init_q[2], tap_init_q[1], tap_init_q[0]};

    // Counts taken as frozen must hold still while they are, whatever the sample side does
    // meanwhile, a sample reset included, because a read may take them at any edge.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_counts_held
        counts_held : assert property (
            @(posedge clk) disable iff (!rst_n)
            counts_frozen |-> $stable({lane_taken[20*lane +: 20], lane_graded[20*lane +: 20],
                                       lane_skipped[20*lane +: 20], lane_ungraded[20*lane +: 20]})
        );
    end

    valid_cycles_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        counts_frozen |-> $stable(valid_cycles)
    );

endmodule
