// Four-tap interpolator with its sample window and coefficient register (stages 0 to 2)
module lane_interpolator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              run,
    input  logic              sample_valid,
    input  logic signed [5:0] sample,
    input  logic [4:0]        phase,
    input  logic              phase_skip,
    output logic              advance,
    output logic              slot_enter,
    output logic              slot_valid,
    output logic signed [9:0] y,
    output logic              y_valid,
    output logic              y_skip
);

    localparam logic [19:0] PHASE_ZERO = {3'd0, 7'd64, 7'd0, 3'd0};

    logic signed [5:0]  window_q [4];
    logic [19:0]        coefficient_q;
    logic               coefficient_skip_q;
    logic signed [9:0]  sum_q;
    logic               slot_skip_q;

    logic [19:0]        coefficient_next;
    logic signed [3:0]  outer_newest;
    logic signed [7:0]  inner_newer;
    logic signed [7:0]  inner_older;
    logic signed [3:0]  outer_oldest;
    logic signed [15:0] product_sum;

    lane_coefficients u_coefficients (
        .phase       (phase),
        .weights     (coefficient_next)
    );

    // sample window (stage 0)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                window_q[k] <= '0;
            end
        end else if (!run) begin
            advance <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                window_q[k] <= '0;
            end
        end else begin
            advance <= sample_valid;
            if (sample_valid) begin
                window_q[0] <= sample;
                for (int k = 1; k < 4; k++) begin
                    window_q[k] <= window_q[k-1];
                end
            end
        end
    end

    // coefficient register, loaded once per taken sample (stage 7)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_q <= PHASE_ZERO;
            coefficient_skip_q <= 1'b0;
        end else if (!run) begin
            coefficient_q <= PHASE_ZERO;
            coefficient_skip_q <= 1'b0;
        end else if (advance) begin
            coefficient_q <= coefficient_next;
            coefficient_skip_q <= phase_skip;
        end
    end

    assign slot_enter = advance & ~coefficient_skip_q;

    // products and sum (stage 1)
    // The four products are summed in one carry-save tree, and only the bits
    // that survive the scaling by 1/16 are registered. With 6-bit samples and these
    // weights the sum stays within +/-160 quarter steps, so the 10-bit saturation of y
    // never acts and is left out.
    assign outer_newest = {1'b0, coefficient_q[2:0]};
    assign inner_newer = {1'b0, coefficient_q[9:3]};
    assign inner_older = {1'b0, coefficient_q[16:10]};
    assign outer_oldest = {1'b0, coefficient_q[19:17]};
    assign product_sum = window_q[1] * inner_newer + window_q[2] * inner_older
                       - window_q[0] * outer_newest - window_q[3] * outer_oldest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_skip_q <= 1'b0;
        end else if (!run) begin
            slot_valid <= 1'b0;
            slot_skip_q <= 1'b0;
        end else begin
            slot_valid <= slot_enter;
            slot_skip_q <= advance & coefficient_skip_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
        end else if (!run) begin
            sum_q <= '0;
        end else begin
            sum_q <= product_sum[13:4];
        end
    end

    // y in quarter ADC steps (stage 2)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y_skip <= 1'b0;
        end else if (!run) begin
            y_valid <= 1'b0;
            y_skip <= 1'b0;
        end else begin
            y_valid <= slot_valid;
            y_skip <= slot_skip_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y <= '0;
        end else if (!run) begin
            y <= '0;
        end else begin
            y <= sum_q;
        end
    end

endmodule
