// Slot statistics of one lane, counted as each slot leaves stage 2
module lane_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        window_restart,
    input  logic        window_counting,
    input  logic        y_valid,
    input  logic        y_skip,
    input  logic        graded_next,
    output logic [19:0] taken,
    output logic [19:0] graded,
    output logic [19:0] skipped,
    output logic [19:0] ungraded
);

    logic restart_q;
    logic counting_q;
    logic count_now;
    logic taken_next;
    logic ungraded_next;
    logic [19:0] taken_carry;
    logic [19:0] graded_carry;
    logic [19:0] skipped_carry;
    logic [19:0] ungraded_carry;

    // window controls from u_stats_window, taken here at the same depth as the cycle counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_q <= 1'b0;
            counting_q <= 1'b0;
        end else begin
            restart_q <= window_restart;
            counting_q <= window_counting;
        end
    end

    assign count_now = counting_q & run;

    // The aligner's graded_next and the counting enable arrive late in the cycle. Each count
    // takes its carries from a block of its own, which synthesis keeps whole, so that the
    // increment meets each bit at its last gates and not at the head of the carry chain.
    assign taken_next = count_now & (y_valid | y_skip);
    assign ungraded_next = count_now & y_valid & ~graded_next;

    stats_carry u_taken_carry (
        .count(taken),
        .carry(taken_carry)
    );

    stats_carry u_graded_carry (
        .count(graded),
        .carry(graded_carry)
    );

    stats_carry u_skipped_carry (
        .count(skipped),
        .carry(skipped_carry)
    );

    stats_carry u_ungraded_carry (
        .count(ungraded),
        .carry(ungraded_carry)
    );

    // Counts, with no reset. The fabric side reads them for up to two of its edges after a
    // sample reset has cleared the window's frozen flag, so they change only as a window opens
    // or counts.
    always_ff @(posedge clk) begin
        if (restart_q) begin
            taken <= '0;
            graded <= '0;
            skipped <= '0;
            ungraded <= '0;
        end else begin
            taken <= taken ^ (taken_carry & {20{taken_next}});
            graded <= graded ^ (graded_carry & {20{count_now & graded_next}});
            skipped <= skipped ^ (skipped_carry & {20{count_now & y_skip}});
            ungraded <= ungraded ^ (ungraded_carry & {20{ungraded_next}});
        end
    end

endmodule
