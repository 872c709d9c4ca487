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
    logic ungraded_next;
    logic [19:0] graded_carry;
    logic [19:0] ungraded_carry;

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

    // The graded and ungraded counts add an increment that depends on the aligner's
    // graded_next, which arrives late in the cycle. Their carries come from a block of their
    // own, which synthesis keeps whole, so that the increment meets each bit at its last
    // gates and not at the head of the carry chain. Each sum is still count + increment.
    assign ungraded_next = y_valid & ~graded_next;

    stats_carry u_graded_carry (
        .count(graded),
        .carry(graded_carry)
    );

    stats_carry u_ungraded_carry (
        .count(ungraded),
        .carry(ungraded_carry)
    );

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
            graded <= graded ^ (graded_carry & {20{graded_next}});
            skipped <= skipped + {19'd0, y_skip};
            ungraded <= ungraded ^ (ungraded_carry & {20{ungraded_next}});
        end
    end

endmodule

// Carry into each bit of a count that adds 1: bit i is set when every lower bit is set
(* keep_hierarchy *)
module stats_carry (
    input  logic [19:0] count,
    output logic [19:0] carry
);

    always_comb begin
        carry[0] = 1'b1;
        for (int i = 1; i < 20; i++) begin
            carry[i] = carry[i - 1] & count[i - 1];
        end
    end

endmodule
