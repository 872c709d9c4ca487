// Count of cycles with smp_valid high over the statistics window
module sample_cycle_counter (
    input  logic        clk_sample,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic        window_restart,
    input  logic        window_counting,
    output logic [19:0] valid_cycles
);

    logic       restart_q;
    logic       counting_q;
    logic [2:0] valid_delay_q;

    // delayed to the depth at which the lanes count their slots
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay_q <= '0;
        end else begin
            valid_delay_q <= {valid_delay_q[1:0], smp_valid};
        end
    end

    // window controls, taken at the same depth as in the lanes
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            restart_q <= 1'b0;
            counting_q <= 1'b0;
        end else begin
            restart_q <= window_restart;
            counting_q <= window_counting;
        end
    end

    // no reset, as for the lane counts
    always_ff @(posedge clk_sample) begin
        if (restart_q) begin
            valid_cycles <= '0;
        end else if (counting_q) begin
            valid_cycles <= valid_cycles + {19'd0, valid_delay_q[2]};
        end
    end

endmodule
