// Expected samples, residual and LMS taps (stages 2 to 4). The expected sample of a slot is the
// sum of the five taps, each negated where its written bit is 0, and we form it for the slot and
// for the next one. The residual then updates every tap that is not held, two cycles before the
// expected sample that uses it.
module lane_expected (
    input  logic               clk,
    input  logic               tap_clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic signed [9:0]  y,
    input  logic               y_valid,
    input  logic [5:0]         bits,
    input  logic [4:0]         tap_hold,
    input  logic [49:0]        tap_init,
    input  logic [3:0]         lms_shift,
    output logic signed [10:0] error,
    output logic signed [7:0]  slope
);

    logic signed [15:0] tap_q [5];
    logic signed [12:0] expected_q;
    logic signed [12:0] expected_next_q;
    logic signed [12:0] expected_previous_q;
    logic [4:0]         y_bits_q;
    logic [4:0]         error_bits_q;

    logic signed [9:0]  tap_level [5];
    logic signed [9:0]  term_now [5];
    logic signed [9:0]  term_next [5];
    logic signed [1:0]  carry_now [5];
    logic signed [1:0]  carry_next [5];
    logic signed [12:0] expected_sum;
    logic signed [12:0] expected_next_sum;
    logic signed [13:0] residual;
    logic signed [13:0] difference;
    logic signed [11:0] difference_scaled;
    logic               residual_high;
    logic               residual_low;
    logic               slope_high;
    logic               slope_low;
    logic signed [10:0] error_next;
    logic signed [11:0] negated_error;
    logic signed [17:0] raise_wide;
    logic signed [17:0] lower_wide;
    logic signed [17:0] raise_step;
    logic signed [17:0] lower_step;
    logic [18:0]        raise_select;
    logic [18:0]        lower_select;
    logic signed [17:0] raise_step_q;
    logic signed [17:0] lower_step_q;
    logic               raise_round_q;
    logic               lower_round_q;
    logic signed [17:0] tap_step [5];
    logic               tap_round [5];
    logic signed [19:0] tap_carry_sum [5];
    logic signed [18:0] tap_sum [5];
    logic               tap_high [5];
    logic               tap_low [5];

    // expected samples (stage 2)
    // A written 0 subtracts its tap. The tap is inverted and a carry of one is added.
    always_comb begin
        for (int j = 0; j < 5; j++) begin
            tap_level[j] = tap_q[j][15:6];
            term_now[j] = bits[4-j] ? tap_level[j] : ~tap_level[j];
            term_next[j] = bits[5-j] ? tap_level[j] : ~tap_level[j];
            carry_now[j] = {1'b0, ~bits[4-j]};
            carry_next[j] = {1'b0, ~bits[5-j]};
        end
    end

    assign expected_sum = term_now[0] + term_now[1] + term_now[2] + term_now[3] + term_now[4]
                        + carry_now[0] + carry_now[1] + carry_now[2] + carry_now[3] + carry_now[4];
    assign expected_next_sum = term_next[0] + term_next[1] + term_next[2] + term_next[3] + term_next[4]
                             + carry_next[0] + carry_next[1] + carry_next[2] + carry_next[3] + carry_next[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_q <= '0;
            expected_next_q <= '0;
            expected_previous_q <= '0;
            y_bits_q <= '0;
        end else if (!run) begin
            expected_q <= '0;
            expected_next_q <= '0;
            expected_previous_q <= '0;
            y_bits_q <= '0;
        end else begin
            expected_q <= expected_sum;
            expected_next_q <= expected_next_sum;
            y_bits_q <= bits[4:0];
            if (y_valid) begin
                expected_previous_q <= expected_q;
            end
        end
    end

    // residual and slope (stage 3)
    assign residual = y - expected_q;
    assign difference = expected_previous_q - expected_next_q;
    assign difference_scaled = difference[13:2];
    assign residual_high = ~residual[13] & (residual[12:10] != 3'b000);
    assign residual_low = residual[13] & (residual[12:10] != 3'b111);
    assign slope_high = ~difference_scaled[11] & (difference_scaled[10:7] != 4'b0000);
    assign slope_low = difference_scaled[11] & (difference_scaled[10:7] != 4'b1111);

    always_comb begin
        if (residual_high) begin
            error_next = 11'sd1023;
        end else if (residual_low) begin
            error_next = -11'sd1024;
        end else begin
            error_next = residual[10:0];
        end
    end

    // LMS steps (stage 3)
    // Every tap moves by +e or -e scaled by 64 / 2^lms_shift and rounded half up. Both steps
    // are shifted here from the next error and registered beside it, because the negation and
    // the shift ahead of the tap adders missed the sample clock at global route. The rounding bit
    // is the bit below the cut.
    assign negated_error = -error_next;
    assign raise_wide = {error_next[10], error_next, 6'd0};
    assign lower_wide = {negated_error, 6'd0};
    assign raise_step = raise_wide >>> lms_shift;
    assign lower_step = lower_wide >>> lms_shift;
    assign raise_select = {raise_wide, 1'b0} >> lms_shift;
    assign lower_select = {lower_wide, 1'b0} >> lms_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            slope <= '0;
            error_bits_q <= '0;
            raise_step_q <= '0;
            lower_step_q <= '0;
            raise_round_q <= 1'b0;
            lower_round_q <= 1'b0;
        end else if (!run) begin
            error <= '0;
            slope <= '0;
            error_bits_q <= '0;
            raise_step_q <= '0;
            lower_step_q <= '0;
            raise_round_q <= 1'b0;
            lower_round_q <= 1'b0;
        end else begin
            error_bits_q <= y_bits_q;
            error <= error_next;
            raise_step_q <= raise_step;
            lower_step_q <= lower_step;
            raise_round_q <= raise_select[0];
            lower_round_q <= lower_select[0];
            if (slope_high) begin
                slope <= 8'sd127;
            end else if (slope_low) begin
                slope <= -8'sd128;
            end else begin
                slope <= difference_scaled[7:0];
            end
        end
    end

    // LMS update (stage 4)
    // The rounding bit enters the tap adder as a carry through an extra low bit, which keeps
    // the adder at two operands.
    always_comb begin
        for (int j = 0; j < 5; j++) begin
            if (error_bits_q[4-j]) begin
                tap_step[j] = raise_step_q;
                tap_round[j] = raise_round_q;
            end else begin
                tap_step[j] = lower_step_q;
                tap_round[j] = lower_round_q;
            end
            tap_carry_sum[j] = {{3{tap_q[j][15]}}, tap_q[j], 1'b1} + {tap_step[j][17], tap_step[j], tap_round[j]};
            tap_sum[j] = tap_carry_sum[j][19:1];
            tap_high[j] = ~tap_sum[j][18] & (tap_sum[j][17:15] != 3'b000);
            tap_low[j] = tap_sum[j][18] & (tap_sum[j][17:15] != 3'b111);
        end
    end

    // The tap clock runs only at the start of the lane and for graded slots, so a running
    // lane needs no further enable here.

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 5; j++) begin
                tap_q[j] <= '0;
            end
        end else if (!run) begin
            for (int j = 0; j < 5; j++) begin
                tap_q[j] <= {tap_init[10*j +: 10], 6'd0};
            end
        end else begin
            for (int j = 0; j < 5; j++) begin
                if (tap_hold[j]) begin
                    tap_q[j] <= tap_q[j];
                end else if (tap_high[j]) begin
                    tap_q[j] <= 16'sd32767;
                end else if (tap_low[j]) begin
                    tap_q[j] <= -16'sd32768;
                end else begin
                    tap_q[j] <= tap_sum[j][15:0];
                end
            end
        end
    end

endmodule
