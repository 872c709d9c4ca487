// Sync mark detector on the signs of the interpolated samples
module lane_sync_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        y_negative,
    input  logic        y_valid,
    input  logic [23:0] sync_pattern,
    input  logic [4:0]  sync_mismatch,
    output logic        slices_valid,
    output logic        detect_next,
    output logic        detect
);

    logic [23:0] slices_q;
    logic [23:0] difference;
    logic [4:0]  distance;

    // slice history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slices_q <= '0;
            slices_valid <= 1'b0;
        end else if (!run) begin
            slices_q <= '0;
            slices_valid <= 1'b0;
        end else begin
            slices_valid <= y_valid;
            if (y_valid) begin
                slices_q <= {slices_q[22:0], ~y_negative};
            end
        end
    end

    // Hamming distance to the pattern
    assign difference = slices_q ^ sync_pattern;

    always_comb begin
        distance = '0;
        for (int k = 0; k < 24; k++) begin
            distance = distance + 5'(difference[k]);
        end
    end

    assign detect_next = slices_valid & (distance <= sync_mismatch);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect <= 1'b0;
        end else if (!run) begin
            detect <= 1'b0;
        end else begin
            detect <= detect_next;
        end
    end

endmodule
