// Residual energy and error count of the codeword being graded (stage 4)
module lane_grader (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic signed [10:0] error,
    input  logic [9:0]         error_threshold,
    output logic [19:0]        energy,
    output logic [7:0]         count
);

    logic [10:0] magnitude;
    logic [20:0] square_row [11];
    logic [21:0] energy_sum;

    assign magnitude = error[10] ? 11'(-error) : 11'(error);

    // The squarer counts each cross product once at double weight. Row i holds m[i] at
    // 2^(2i) and m[i]*m[j] at 2^(i+j+1) for j > i, and the rows go into one tree with the
    // running energy.
    always_comb begin
        for (int i = 0; i < 11; i++) begin
            square_row[i] = {21{magnitude[i]}} & (((21'(magnitude) >> (i + 1)) << (2 * i + 2)) | (21'd1 << (2 * i)));
        end
        energy_sum = 22'(energy);
        for (int i = 0; i < 11; i++) begin
            energy_sum = energy_sum + 22'(square_row[i]);
        end
    end

    // The grader clock runs only for graded slots and for the clear, so no further enable
    // is needed here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy <= '0;
            count <= '0;
        end else if (clear) begin
            energy <= '0;
            count <= '0;
        end else begin
            if (energy_sum[21:20] != 2'b00) begin
                energy <= 20'hfffff;
            end else begin
                energy <= energy_sum[19:0];
            end
            if ((magnitude > 11'(error_threshold)) && (count != 8'd255)) begin
                count <= count + 8'd1;
            end
        end
    end

endmodule
