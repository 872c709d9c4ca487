// Written-bit input register, shared by every lane, and the idle timer
module wb_distributor #(
    parameter int LANES = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               wb_valid,
    output logic               wb_ready,
    input  logic [2*LANES-1:0] wb_data,
    input  logic [LANES-1:0]   wb_start,
    input  logic [7:0]         idle_limit,
    output logic               transfer_valid,
    output logic [2*LANES-1:0] transfer_bits,
    output logic [LANES-1:0]   transfer_start,
    output logic               idle_flush
);

    logic [1:0]         restart_q;
    logic               ready_q;
    logic               accept;
    logic               valid_q;
    logic [2*LANES-1:0] bits_q;
    logic [LANES-1:0]   start_q;
    logic [7:0]         idle_count_q;
    logic [8:0]         idle_next;
    logic               flush_q;

    // wb_ready stays low for 4 cycles after the internal reset ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_q <= '0;
            ready_q <= 1'b0;
        end else begin
            if (restart_q != 2'd3) begin
                restart_q <= restart_q + 2'd1;
            end
            ready_q <= restart_q == 2'd3;
        end
    end

    assign wb_ready = ready_q;
    assign accept = wb_valid & ready_q;

    // transfer register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            bits_q <= '0;
            start_q <= '0;
        end else begin
            valid_q <= accept;
            if (accept) begin
                bits_q <= wb_data;
                start_q <= wb_start;
            end
        end
    end

    // Idle timer. The flush fires once, in the IDLE_LIMIT-th cycle without a
    // transfer. A limit of 0 never matches and so turns the flush off.
    assign idle_next = {1'b0, idle_count_q} + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count_q <= '0;
            flush_q <= 1'b0;
        end else begin
            flush_q <= !accept && (idle_next == {1'b0, idle_limit});
            if (accept) begin
                idle_count_q <= '0;
            end else if (idle_count_q != 8'hFF) begin
                idle_count_q <= idle_next[7:0];
            end
        end
    end

    assign transfer_valid = valid_q;
    assign transfer_bits = bits_q;
    assign transfer_start = start_q;
    assign idle_flush = flush_q;

endmodule
