// Sample side of the statistics window, shared by every lane and the valid-cycle counter
//
// The register file sends the window's phase, a 3-bit Gray count of its openings and closings
// that is odd while the window is open. We step our own copy of it one phase a cycle until it
// matches, so a window that was closed and opened again before we saw it still clears the
// counts. Stepping into an open phase clears the counts, and the window then counts while the
// phase holds. Stepping into a closed phase freezes them. The phase reached and the frozen flag
// go back to the register file, which believes the flag only for the phase that it closed last.
module stats_window (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [2:0] phase,
    output logic       restart,
    output logic       counting,
    output logic       frozen,
    output logic [2:0] reached
);

    function automatic logic window_open(input logic [2:0] value);
        return ^value;
    endfunction

    function automatic logic [2:0] gray_step(input logic [2:0] value, input logic [2:0] increment);
        logic [2:0] count;
        count = {value[2], ^value[2:1], ^value} + increment;
        return count ^ (count >> 1);
    endfunction

    logic [2:0] phase_sync;
    logic [2:0] ready_q;
    logic [2:0] step_q;
    logic [2:0] step_next;
    logic       frozen_q;
    logic       restart_q;
    logic       counting_q;
    logic [3:0] report_q;
    logic [3:0] report_out_q;

    sync_bits #(
        .WIDTH(3)
    ) u_phase_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (phase),
        .q    (phase_sync)
    );

    // After a sample reset the synchronizer holds the register file's phase from the third
    // edge. Until then we copy it without acting, one phase short of an open window, so that a
    // window open across the reset clears and counts from here and a closed one stays unfrozen.
    assign step_next = gray_step(step_q, 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= '0;
            step_q <= '0;
            frozen_q <= 1'b0;
            restart_q <= 1'b0;
            counting_q <= 1'b0;
        end else begin
            ready_q <= {ready_q[1:0], 1'b1};
            restart_q <= ready_q[2] && (step_q != phase_sync) && window_open(step_next);
            counting_q <= ready_q[2] && (step_q == phase_sync) && window_open(step_q);
            if (!ready_q[2]) begin
                step_q <= window_open(phase_sync) ? gray_step(phase_sync, 3'd7) : phase_sync;
                frozen_q <= 1'b0;
            end else if (step_q != phase_sync) begin
                step_q <= step_next;
                frozen_q <= !window_open(step_next);
            end
        end
    end

    // The lanes take restart and counting one edge later, so their counts change last one edge
    // after a closing step. The report leaves one edge after that.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_q <= '0;
            report_out_q <= '0;
        end else begin
            report_q <= {frozen_q, step_q};
            report_out_q <= report_q;
        end
    end

    assign restart = restart_q;
    assign counting = counting_q;
    assign frozen = report_out_q[3];
    assign reached = report_out_q[2:0];

endmodule
