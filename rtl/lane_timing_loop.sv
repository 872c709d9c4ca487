// Timing loop (stages 4 to 6). The gradient of each graded slot drives a proportional-integral
// filter whose output is the NCO step, and the NCO gives the interpolator its phase. When the
// phase wraps, the next output slot is skipped.
module lane_timing_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               advance,
    input  logic               graded,
    input  logic signed [10:0] error,
    input  logic signed [7:0]  slope,
    input  logic [12:0]        nco_step,
    input  logic [3:0]         kp_shift,
    input  logic [3:0]         ki_shift,
    output logic [4:0]         phase,
    output logic               phase_skip
);

    localparam logic signed [19:0] INTEGRAL_MAX = 20'sd524287;
    localparam logic signed [19:0] INTEGRAL_MIN = -20'sd524288;

    logic signed [18:0] gradient;
    logic signed [18:0] integral_term_q;
    logic               integral_round_q;
    logic signed [18:0] proportional_term_q;
    logic               gradient_valid_q;
    logic signed [19:0] integral_q;
    logic [12:0]        step_q;
    logic [15:0]        accumulator_q;
    logic               pending_q;

    logic signed [18:0] integral_term;
    logic [19:0]        round_select;
    logic signed [1:0]  integral_round;
    logic signed [21:0] integral_carry_sum;
    logic signed [13:0] nominal_step;
    logic signed [20:0] integral_sum;
    logic signed [21:0] step_sum;
    logic               integral_high;
    logic               integral_low;
    logic               step_negative;
    logic               step_high;
    logic [16:0]        phase_sum;

    // timing gradient (stage 4)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_valid_q <= 1'b0;
        end else if (!run) begin
            gradient_valid_q <= 1'b0;
        end else begin
            gradient_valid_q <= graded;
        end
    end

    // The gradient is shifted by the loop gains before it is registered, because the shifts
    // ahead of the loop filter's adders missed the sample clock at global route. The integral
    // term rounds half up and the proportional term floors. The bit below the cut is the
    // rounding carry.
    assign gradient = error * slope;
    assign integral_term = gradient >>> ki_shift;
    assign round_select = {gradient, 1'b0} >> ki_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_term_q <= '0;
            integral_round_q <= 1'b0;
            proportional_term_q <= '0;
        end else if (!run) begin
            integral_term_q <= '0;
            integral_round_q <= 1'b0;
            proportional_term_q <= '0;
        end else begin
            integral_term_q <= integral_term;
            integral_round_q <= round_select[0];
            proportional_term_q <= gradient >>> kp_shift;
        end
    end

    // loop filter (stage 5)
    // The integrator adds the rounding carry through an extra low bit, and the step sum takes
    // it as an operand.
    assign integral_round = {1'b0, integral_round_q};
    assign nominal_step = {1'b0, nco_step};
    assign integral_carry_sum = {integral_q[19], integral_q, 1'b1} + {{2{integral_term_q[18]}}, integral_term_q, integral_round_q};
    assign integral_sum = integral_carry_sum[21:1];

    // The step is summed from the unsaturated integral in parallel. A saturated integral
    // is far outside 0..8191 whatever the proportional term, so it only pins the step.
    assign step_sum = nominal_step + integral_q + integral_term_q + integral_round + proportional_term_q;
    assign integral_high = ~integral_sum[20] & integral_sum[19];
    assign integral_low = integral_sum[20] & ~integral_sum[19];
    assign step_negative = step_sum[21];
    assign step_high = ~step_sum[21] & (step_sum[20:13] != 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_q <= '0;
            step_q <= '0;
        end else if (!run) begin
            integral_q <= '0;
            step_q <= nco_step;
        end else if (gradient_valid_q) begin
            if (integral_high) begin
                integral_q <= INTEGRAL_MAX;
                step_q <= 13'd8191;
            end else if (integral_low) begin
                integral_q <= INTEGRAL_MIN;
                step_q <= '0;
            end else begin
                integral_q <= integral_sum[19:0];
                if (step_negative) begin
                    step_q <= '0;
                end else if (step_high) begin
                    step_q <= 13'd8191;
                end else begin
                    step_q <= step_sum[12:0];
                end
            end
        end
    end

    // NCO (stage 6)
    assign phase_sum = accumulator_q + step_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_q <= '0;
            pending_q <= 1'b0;
            phase_skip <= 1'b0;
            phase <= '0;
        end else if (!run) begin
            accumulator_q <= '0;
            pending_q <= 1'b0;
            phase_skip <= 1'b0;
            phase <= '0;
        end else if (advance) begin
            if (pending_q) begin
                phase_skip <= 1'b1;
                pending_q <= 1'b0;
            end else begin
                phase_skip <= 1'b0;
                phase <= accumulator_q[15:11];
                accumulator_q <= phase_sum[15:0];
                pending_q <= phase_sum[16];
            end
        end
    end

endmodule
