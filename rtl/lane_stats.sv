// Slot statistics of one lane, counted as each slot leaves stage 2
module lane_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        stats_run,
    input  logic        y_valid,
    input  logic        y_skip,
    input  logic        graded_next,
    output logic        frozen,
    output logic [19:0] taken,
    output logic [19:0] graded,
    output logic [19:0] skipped,
    output logic [19:0] ungraded
);

    logic running_q;
    logic count_now;

    // The window opens on the rising edge of the synchronized run bit and freezes on its
    // falling edge. The valid-cycle counter uses the same rule at the same depth.
    assign count_now = stats_run & running_q & run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            frozen <= 1'b0;
        end else begin
            running_q <= stats_run;
            if (stats_run && !running_q) begin
                frozen <= 1'b0;
            end else if (!stats_run && running_q) begin
                frozen <= 1'b1;
            end
        end
    end

    // Counts, with no reset. The fabric side reads them for up to two of its edges after a
    // sample reset has cleared frozen, so they change only as a window opens or counts.
    always_ff @(posedge clk) begin
        if (stats_run && !running_q) begin
            taken <= '0;
            graded <= '0;
            skipped <= '0;
            ungraded <= '0;
        end else if (count_now) begin
            taken <= taken + {19'd0, y_valid | y_skip};
            graded <= graded + {19'd0, graded_next};
            skipped <= skipped + {19'd0, y_skip};
            ungraded <= ungraded + {19'd0, y_valid & ~graded_next};
        end
    end

endmodule
