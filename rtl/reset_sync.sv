// Reset synchronizer with the shift-mode bypass
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In shift mode the port drives the reset tree directly, so a shifted 0 never clears a domain.
    sg13g2_mux2_1 u_bypass (
        .A0(stage2_q),
        .A1(rst_in_n),
        .S (scan_mode),
        .X (rst_out_n)
    );

endmodule
