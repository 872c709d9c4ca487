// Codeword starts of one lane, from the written bits to the grade record
//
// Every start takes the next index of a ring of 10 entries and keeps it until it retires in order
// as a record, so the index is also the tag of a match. The match and expiry rules only look at
// the two oldest queued starts. The oldest is held in a register, and the others wait in a buffer
// of 9 that is written once per start and read at its oldest place. Registers that load once per
// start or answer take their own clock gate in place of a hold multiplexer.
module start_queue #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        transfer_valid,
    input  logic        transfer_start,
    input  logic        idle_flush,
    input  logic [12:0] fill_address,
    input  logic [14:0] now,
    input  logic [13:0] gap_upper,
    input  logic [12:0] gap_lower,
    input  logic [14:0] expire_age,
    input  logic        sample_alive,
    input  logic        lane_enable,
    input  logic        match_req,
    output logic        match_ack,
    output logic        match_hit,
    output logic [3:0]  match_tag,
    output logic [12:0] match_start,
    output logic [12:0] match_len,
    input  logic        result_req,
    output logic        result_ack,
    input  logic [3:0]  result_tag,
    input  logic [7:0]  result_count,
    input  logic [11:0] result_energy,
    input  logic        result_complete,
    input  logic        result_overrun,
    output logic        record_valid,
    output logic [31:0] record,
    input  logic        record_ready,
    output logic        overflow,
    output logic [7:0]  overruns
);

    localparam int DEPTH = 10;
    localparam int LATER = DEPTH - 1;
    localparam logic [3:0] LAST = 4'd9;
    localparam logic [3:0] LATER_LAST = 4'd8;
    localparam logic [2:0] LANE_NUMBER = 3'(LANE);

    // handshake synchronizers
    logic match_req_sync;
    logic result_req_sync;

    sync_bits #(
        .WIDTH(2)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({result_req, match_req}),
        .q    ({result_req_sync, match_req_sync})
    );

    // oldest queued start
    logic [14:0] head_stamp_q;
    logic [12:0] head_address_q;

    // later queued starts, the next one at later_read_q
    logic [14:0] later_stamp_q   [LATER];
    logic [12:0] later_address_q [LATER];
    logic [3:0]  later_pad_q     [LATER];
    logic [3:0]  later_read_q;
    logic [3:0]  later_write_q;
    logic [3:0]  later_read_next;
    logic [3:0]  later_write_next;
    logic [14:0] next_stamp;
    logic [12:0] next_address;
    logic [3:0]  next_pad;

    // ring of entries
    logic [DEPTH-1:0] grading_q;
    logic [DEPTH-1:0] unverified_q;
    logic [3:0]  head_slot_q;
    logic [3:0]  tail_slot_q;
    logic [3:0]  retire_slot_q;
    logic [3:0]  queued_q;
    logic        full_q;
    logic [3:0]  head_slot_next;
    logic [3:0]  tail_slot_next;
    logic [3:0]  retire_slot_next;
    logic [3:0]  newest_slot;

    // newest codeword and idle flush
    logic        newest_closed_q;
    logic        after_flush_q;
    logic [12:0] flush_point_q;
    logic [3:0]  flush_pad;
    logic [3:0]  closed_pad;
    logic [3:0]  newest_pad;

    // age flags of the oldest and next starts
    logic [14:0] head_age;
    logic [14:0] next_age;
    logic        head_over_q;
    logic        head_under_q;
    logic        head_expired_q;
    logic        next_over_q;
    logic        settled_q;

    // handshake and result registers
    logic        match_ack_q;
    logic        match_hit_q;
    logic [3:0]  match_tag_q;
    logic [12:0] match_start_q;
    logic [12:0] match_len_q;
    logic        result_ack_q;
    logic        held_valid_q;
    logic [3:0]  held_slot_q;
    logic [7:0]  held_count_q;
    logic [11:0] held_energy_q;

    // records and status
    logic [5:0]  sequence_q;
    logic        overflow_q;
    logic [7:0]  overruns_q;

    logic        push_request;
    logic        push;
    logic        dropped;
    logic        cut_newest;
    logic        close;
    logic        queue_event;
    logic        head_present;
    logic        next_present;
    logic        head_end_known;
    logic [12:0] head_end;
    logic [12:0] head_length;
    logic        evaluate;
    logic        match_pending;
    logic        discard;
    logic        decide;
    logic        hit;
    logic        pop;
    logic        grading_lost;
    logic        result_pending;
    logic        result_accept;
    logic        result_graded;
    logic        result_unverified;
    logic        claimed_present;
    logic        retire;
    logic        held_match;

    // ring arithmetic
    assign head_slot_next = (head_slot_q == LAST) ? 4'd0 : head_slot_q + 4'd1;
    assign tail_slot_next = (tail_slot_q == LAST) ? 4'd0 : tail_slot_q + 4'd1;
    assign retire_slot_next = (retire_slot_q == LAST) ? 4'd0 : retire_slot_q + 4'd1;
    assign newest_slot = (tail_slot_q == 4'd0) ? LAST : tail_slot_q - 4'd1;
    assign later_read_next = (later_read_q == LATER_LAST) ? 4'd0 : later_read_q + 4'd1;
    assign later_write_next = (later_write_q == LATER_LAST) ? 4'd0 : later_write_q + 4'd1;

    // Written-bit events change the newest entry, so a pop waits for a cycle
    // without one. They come at most once a codeword or pause.
    assign push_request = transfer_valid && transfer_start && lane_enable;
    assign push = push_request && !full_q;
    assign dropped = push_request && full_q;
    assign cut_newest = (transfer_valid && !transfer_start && after_flush_q) || dropped;
    assign close = idle_flush && !newest_closed_q;
    assign queue_event = push_request || cut_newest || idle_flush;

    // Padding of the newest codeword, stored with the start that follows it.
    // Only the first flush after a start closes the codeword and sets flush_point_q.
    assign flush_pad = 4'd0 - fill_address[4:1];
    assign closed_pad = newest_closed_q ? 4'd0 - flush_point_q[4:1] : 4'd0;
    assign newest_pad = close ? flush_pad : closed_pad;

    // next queued start
    assign next_stamp = later_stamp_q[later_read_q];
    assign next_address = later_address_q[later_read_q];
    assign next_pad = later_pad_q[later_read_q];

    // ages, flags registered and valid from the second cycle after a change
    assign head_age = now - head_stamp_q;
    assign next_age = now - next_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_over_q <= 1'b0;
            head_under_q <= 1'b0;
            head_expired_q <= 1'b0;
            next_over_q <= 1'b0;
            settled_q <= 1'b0;
        end else begin
            head_over_q <= head_age > {1'b0, gap_upper};
            head_under_q <= head_age < {2'b0, gap_lower};
            head_expired_q <= head_age > expire_age;
            next_over_q <= next_age > {1'b0, gap_upper};
            settled_q <= !(push || pop);
        end
    end

    // match and expiry on the oldest queued start
    assign head_present = queued_q != 4'd0;
    assign next_present = queued_q > 4'd1;
    assign head_end_known = next_present || (head_present && newest_closed_q);
    assign head_end = next_present ? next_address - {8'd0, next_pad, 1'b0} : flush_point_q;
    assign head_length = head_end - head_address_q;
    assign evaluate = settled_q && !queue_event;
    assign match_pending = match_req_sync && !match_ack_q && sample_alive;

    // An entry past the window is dropped once its successor is also past it,
    // or at once when a match is waiting, since it can never be chosen again.
    assign discard = evaluate && head_present
        && (next_present ? head_over_q && (next_over_q || match_pending) : head_expired_q);
    assign decide = evaluate && match_pending && !(head_over_q && next_present);
    // A codeword cut by an idle flush is never graded. Its match misses and it expires unverified.
    assign hit = decide && head_present && !head_over_q && !head_under_q && head_end_known
        && !unverified_q[head_slot_q];
    assign pop = discard || hit;

    // result and retirement
    assign grading_lost = !sample_alive || !lane_enable;
    assign result_pending = result_req_sync && !result_ack_q && sample_alive;
    assign result_accept = result_pending && !held_valid_q;
    assign result_graded = result_accept && (result_tag <= LAST) && grading_q[result_tag];
    assign result_unverified = !result_complete || result_overrun;
    assign claimed_present = (retire_slot_q != head_slot_q) || (full_q && !head_present);
    assign retire = record_valid && record_ready;
    assign held_match = held_valid_q && (held_slot_q == retire_slot_q);

    // oldest start
    logic head_clk;

    clock_gate u_head_gate (
        .clk        (clk),
        .enable     (pop || (push && !head_present)),
        .test_enable(scan_mode),
        .gclk       (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_stamp_q <= '0;
            head_address_q <= '0;
        end else if (pop) begin
            head_stamp_q <= next_stamp;
            head_address_q <= next_address;
        end else begin
            head_stamp_q <= now;
            head_address_q <= fill_address;
        end
    end

    // later starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            later_read_q <= '0;
            later_write_q <= '0;
        end else begin
            if (pop && next_present) begin
                later_read_q <= later_read_next;
            end
            if (push && head_present) begin
                later_write_q <= later_write_next;
            end
        end
    end

    for (genvar index = 0; index < LATER; index++) begin : g_later
        logic entry_clk;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (push && head_present && (later_write_q == 4'(index))),
            .test_enable(scan_mode),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                later_stamp_q[index] <= '0;
                later_address_q[index] <= '0;
                later_pad_q[index] <= '0;
            end else begin
                later_stamp_q[index] <= now;
                later_address_q[index] <= fill_address;
                later_pad_q[index] <= newest_pad;
            end
        end
    end

    // ring pointers and counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_slot_q <= '0;
            tail_slot_q <= '0;
            retire_slot_q <= '0;
            queued_q <= '0;
            full_q <= 1'b0;
        end else begin
            if (pop) begin
                head_slot_q <= head_slot_next;
            end
            if (push) begin
                tail_slot_q <= tail_slot_next;
            end
            if (retire) begin
                retire_slot_q <= retire_slot_next;
            end
            if (push) begin
                queued_q <= queued_q + 4'd1;
            end else if (pop) begin
                queued_q <= queued_q - 4'd1;
            end
            if (retire) begin
                full_q <= 1'b0;
            end else if (push) begin
                full_q <= tail_slot_next == retire_slot_q;
            end
        end
    end

    // Entry state. While an entry is queued its unverified bit is the cut flag,
    // and a cut marks the newest entry even once it has left the queue.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grading_q <= '0;
            unverified_q <= '0;
        end else begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (push && (tail_slot_q == 4'(slot))) begin
                    unverified_q[slot] <= 1'b0;
                end else if (pop && (head_slot_q == 4'(slot))) begin
                    grading_q[slot] <= hit;
                    unverified_q[slot] <= !hit;
                end else begin
                    if (result_graded && (result_tag == 4'(slot))) begin
                        grading_q[slot] <= 1'b0;
                        if (result_unverified) begin
                            unverified_q[slot] <= 1'b1;
                        end
                    end else if (grading_lost && grading_q[slot]) begin
                        grading_q[slot] <= 1'b0;
                        unverified_q[slot] <= 1'b1;
                    end
                    if (cut_newest && (newest_slot == 4'(slot))) begin
                        unverified_q[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // newest codeword
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_closed_q <= 1'b0;
            after_flush_q <= 1'b0;
            overflow_q <= 1'b0;
        end else begin
            if (push) begin
                newest_closed_q <= 1'b0;
            end else if (idle_flush) begin
                newest_closed_q <= 1'b1;
            end
            if (transfer_valid) begin
                after_flush_q <= 1'b0;
            end else if (idle_flush) begin
                after_flush_q <= 1'b1;
            end
            if (dropped) begin
                overflow_q <= 1'b1;
            end
        end
    end

    // flush point
    logic flush_clk;

    clock_gate u_flush_gate (
        .clk        (clk),
        .enable     (close),
        .test_enable(scan_mode),
        .gclk       (flush_clk)
    );

    always_ff @(posedge flush_clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_point_q <= '0;
        end else begin
            flush_point_q <= fill_address;
        end
    end

    // Match answer, held while match_ack is high
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_ack_q <= 1'b0;
            match_hit_q <= 1'b0;
        end else if (decide) begin
            match_ack_q <= 1'b1;
            match_hit_q <= hit;
        end else if (!match_req_sync) begin
            match_ack_q <= 1'b0;
        end
    end

    logic match_clk;

    clock_gate u_match_gate (
        .clk        (clk),
        .enable     (hit),
        .test_enable(scan_mode),
        .gclk       (match_clk)
    );

    always_ff @(posedge match_clk or negedge rst_n) begin
        if (!rst_n) begin
            match_tag_q <= '0;
            match_start_q <= '0;
            match_len_q <= '0;
        end else begin
            match_tag_q <= head_slot_q;
            match_start_q <= head_address_q;
            match_len_q <= head_length;
        end
    end

    // Result. The sample side holds its data until the ack, so a result that
    // finds the held register busy simply waits for the older record to retire.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ack_q <= 1'b0;
            held_valid_q <= 1'b0;
            overruns_q <= '0;
        end else begin
            if (result_accept) begin
                result_ack_q <= 1'b1;
            end else if (!result_req_sync) begin
                result_ack_q <= 1'b0;
            end
            if (result_graded) begin
                held_valid_q <= 1'b1;
            end else if (retire && held_match) begin
                held_valid_q <= 1'b0;
            end
            if (result_graded && result_overrun && (overruns_q != 8'hFF)) begin
                overruns_q <= overruns_q + 8'd1;
            end
        end
    end

    logic held_clk;

    clock_gate u_held_gate (
        .clk        (clk),
        .enable     (result_graded),
        .test_enable(scan_mode),
        .gclk       (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_slot_q <= '0;
            held_count_q <= '0;
            held_energy_q <= '0;
        end else begin
            held_slot_q <= result_tag;
            held_count_q <= result_count;
            held_energy_q <= result_energy;
        end
    end

    // record of the oldest entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_q <= '0;
        end else if (retire) begin
            sequence_q <= sequence_q + 6'd1;
        end
    end

    assign record_valid = claimed_present && !grading_q[retire_slot_q];
    assign record[31:29] = LANE_NUMBER;
    assign record[28:23] = sequence_q;
    assign record[22] = unverified_q[retire_slot_q];
    assign record[21:20] = 2'b00;
    assign record[19:12] = held_match ? held_count_q : 8'd0;
    assign record[11:0] = held_match ? held_energy_q : 12'd0;

    assign match_ack = match_ack_q;
    assign match_hit = match_hit_q;
    assign match_tag = match_tag_q;
    assign match_start = match_start_q;
    assign match_len = match_len_q;
    assign result_ack = result_ack_q;
    assign overflow = overflow_q;
    assign overruns = overruns_q;

    // The result's data must hold still from the request's rise until the synchronized request
    // has fallen, whatever the sample side does meanwhile, a sample reset included, because
    // result_accept may take it at any edge while the synchronized request is high.
    result_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        result_req_sync |-> $stable({result_tag, result_count, result_energy, result_complete, result_overrun})
    );

endmodule
