// Count of cycles with smp_valid high over the statistics window
module sample_cycle_counter (
    input  logic        clk_sample,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic        stats_run,
    output logic        stats_frozen,
    output logic [19:0] valid_cycles
);

    logic       run_sync;
    logic       running_q;
    logic [2:0] valid_delay_q;

    sync_bits #(
        .WIDTH(1)
    ) u_run_sync (
        .clk  (clk_sample),
        .rst_n(rst_n),
        .d    (stats_run),
        .q    (run_sync)
    );

    // delayed to the depth at which the lanes count their slots
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay_q <= '0;
        end else begin
            valid_delay_q <= {valid_delay_q[1:0], smp_valid};
        end
    end

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            stats_frozen <= 1'b0;
        end else begin
            running_q <= run_sync;
            if (run_sync && !running_q) begin
                stats_frozen <= 1'b0;
            end else if (!run_sync && running_q) begin
                stats_frozen <= 1'b1;
            end
        end
    end

    // no reset, as for the lane counts
    always_ff @(posedge clk_sample) begin
        if (run_sync && !running_q) begin
            valid_cycles <= '0;
        end else if (run_sync && running_q) begin
            valid_cycles <= valid_cycles + {19'd0, valid_delay_q[2]};
        end
    end

endmodule
