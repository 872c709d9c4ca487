// Codeword starts of one lane, from the written bits to the grade record
//
// Every start is queued with its bit address and a fabric time stamp. Queued entries stay in
// age order in positions 0 to 9, so the match and expiry rules only ever look at positions 0
// and 1. An entry that leaves the queue takes the next slot of a ring, where it waits, grading
// or done, until it retires in order as a record; the slot number is the tag of a match.
module start_queue #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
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
    localparam logic [3:0] LAST = 4'd9;
    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_GRADING = 2'd1;
    localparam logic [1:0] SLOT_DONE = 2'd2;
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

    // queued entries, position 0 oldest
    logic [14:0] stamp_q   [DEPTH];
    logic [12:0] address_q [DEPTH];
    logic [3:0]  pad_q     [DEPTH];
    logic        cut_q     [DEPTH];
    logic [3:0]  queued_q;

    // slots of entries that left the queue
    logic [1:0]  slot_state_q      [DEPTH];
    logic        slot_unverified_q [DEPTH];
    logic [3:0]  claimed_q;
    logic [3:0]  claim_slot_q;
    logic [3:0]  retire_slot_q;
    logic [3:0]  claim_slot_next;
    logic [3:0]  retire_slot_next;
    logic [3:0]  newest_slot;

    // newest codeword and idle flush
    logic        newest_closed_q;
    logic        after_flush_q;
    logic [12:0] flush_point_q;
    logic [3:0]  flush_pad;

    // age flags of positions 0 and 1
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

    logic        room;
    logic        push_request;
    logic        push;
    logic        dropped;
    logic        cut_newest;
    logic        cut_claimed;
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
    logic        result_pending;
    logic        result_accept;
    logic        result_graded;
    logic        result_unverified;
    logic        retire;
    logic        held_match;

    // ring arithmetic
    assign claim_slot_next = (claim_slot_q == LAST) ? 4'd0 : claim_slot_q + 4'd1;
    assign retire_slot_next = (retire_slot_q == LAST) ? 4'd0 : retire_slot_q + 4'd1;
    assign newest_slot = (claim_slot_q == 4'd0) ? LAST : claim_slot_q - 4'd1;

    // Written-bit events change the newest entry, so a pop waits for a cycle
    // without one. They come at most once a codeword or pause.
    assign room = (queued_q + claimed_q) != 4'(DEPTH);
    assign push_request = transfer_valid && transfer_start && lane_enable;
    assign push = push_request && room;
    assign dropped = push_request && !room;
    assign cut_newest = (transfer_valid && !transfer_start && after_flush_q) || dropped;
    assign cut_claimed = cut_newest && (queued_q == 4'd0) && (claimed_q != 4'd0);
    assign close = idle_flush && !newest_closed_q;
    assign queue_event = push_request || cut_newest || idle_flush;
    assign flush_pad = 4'd0 - fill_address[4:1];

    // ages, flags registered and valid from the second cycle after a change
    assign head_age = now - stamp_q[0];
    assign next_age = now - stamp_q[1];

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

    // match and expiry on the oldest queued entry
    assign head_present = queued_q != 4'd0;
    assign next_present = queued_q > 4'd1;
    assign head_end_known = next_present || (head_present && newest_closed_q);
    assign head_end = next_present ? address_q[1] - {8'd0, pad_q[0], 1'b0} : flush_point_q;
    assign head_length = head_end - address_q[0];
    assign evaluate = settled_q && !queue_event;
    assign match_pending = match_req_sync && !match_ack_q && sample_alive;

    // An entry past the window is dropped once its successor is also past it,
    // or at once when a match is waiting, since it can never be chosen again.
    assign discard = evaluate && head_present
        && (next_present ? head_over_q && (next_over_q || match_pending) : head_expired_q);
    assign decide = evaluate && match_pending && !(head_over_q && next_present);
    // A codeword cut by an idle flush is never graded: its match misses and it expires unverified.
    assign hit = decide && head_present && !head_over_q && !head_under_q && head_end_known && !cut_q[0];
    assign pop = discard || hit;

    // result and retirement
    assign result_pending = result_req_sync && !result_ack_q && sample_alive;
    assign result_accept = result_pending && !held_valid_q;
    assign result_graded = result_accept && (result_tag <= LAST) && (slot_state_q[result_tag] == SLOT_GRADING);
    assign result_unverified = !result_complete || result_overrun;
    assign retire = (slot_state_q[retire_slot_q] == SLOT_DONE) && record_ready;
    assign held_match = held_valid_q && (held_slot_q == retire_slot_q);

    // queued entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_q <= '0;
            for (int position = 0; position < DEPTH; position++) begin
                stamp_q[position] <= '0;
                address_q[position] <= '0;
                pad_q[position] <= '0;
                cut_q[position] <= 1'b0;
            end
        end else begin
            if (push) begin
                queued_q <= queued_q + 4'd1;
            end else if (pop) begin
                queued_q <= queued_q - 4'd1;
            end

            for (int position = 0; position < DEPTH; position++) begin
                if (pop) begin
                    if (position < DEPTH - 1) begin
                        stamp_q[position] <= stamp_q[position+1];
                        address_q[position] <= address_q[position+1];
                        pad_q[position] <= pad_q[position+1];
                        cut_q[position] <= cut_q[position+1];
                    end
                end else if (push && (queued_q == 4'(position))) begin
                    stamp_q[position] <= now;
                    address_q[position] <= fill_address;
                    pad_q[position] <= '0;
                    cut_q[position] <= 1'b0;
                end else if (queued_q == 4'(position + 1)) begin
                    if (close) begin
                        pad_q[position] <= flush_pad;
                    end
                    if (cut_newest) begin
                        cut_q[position] <= 1'b1;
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
            flush_point_q <= '0;
            overflow_q <= 1'b0;
        end else begin
            if (push) begin
                newest_closed_q <= 1'b0;
            end else if (idle_flush) begin
                newest_closed_q <= 1'b1;
            end
            if (close) begin
                flush_point_q <= fill_address;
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

    // slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claimed_q <= '0;
            claim_slot_q <= '0;
            retire_slot_q <= '0;
            for (int slot = 0; slot < DEPTH; slot++) begin
                slot_state_q[slot] <= SLOT_FREE;
                slot_unverified_q[slot] <= 1'b0;
            end
        end else begin
            if (pop && !retire) begin
                claimed_q <= claimed_q + 4'd1;
            end else if (retire && !pop) begin
                claimed_q <= claimed_q - 4'd1;
            end
            if (pop) begin
                claim_slot_q <= claim_slot_next;
            end
            if (retire) begin
                retire_slot_q <= retire_slot_next;
            end

            for (int slot = 0; slot < DEPTH; slot++) begin
                if (pop && (claim_slot_q == 4'(slot))) begin
                    slot_state_q[slot] <= hit ? SLOT_GRADING : SLOT_DONE;
                    slot_unverified_q[slot] <= !hit || cut_q[0];
                end else if (retire && (retire_slot_q == 4'(slot))) begin
                    slot_state_q[slot] <= SLOT_FREE;
                end else begin
                    if (result_graded && (result_tag == 4'(slot))) begin
                        slot_state_q[slot] <= SLOT_DONE;
                        if (result_unverified) begin
                            slot_unverified_q[slot] <= 1'b1;
                        end
                    end else if ((!sample_alive || !lane_enable) && (slot_state_q[slot] == SLOT_GRADING)) begin
                        slot_state_q[slot] <= SLOT_DONE;
                        slot_unverified_q[slot] <= 1'b1;
                    end
                    if (cut_claimed && (newest_slot == 4'(slot))) begin
                        slot_unverified_q[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // Match answer, held while match_ack is high
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_ack_q <= 1'b0;
            match_hit_q <= 1'b0;
            match_tag_q <= '0;
            match_start_q <= '0;
            match_len_q <= '0;
        end else if (decide) begin
            match_ack_q <= 1'b1;
            match_hit_q <= hit;
            if (hit) begin
                match_tag_q <= claim_slot_q;
                match_start_q <= address_q[0];
                match_len_q <= head_length;
            end
        end else if (!match_req_sync) begin
            match_ack_q <= 1'b0;
        end
    end

    // Result. The sample side holds its data until the ack, so a result that
    // finds the held register busy simply waits for the older record to retire.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ack_q <= 1'b0;
            held_valid_q <= 1'b0;
            held_slot_q <= '0;
            held_count_q <= '0;
            held_energy_q <= '0;
            overruns_q <= '0;
        end else begin
            if (result_accept) begin
                result_ack_q <= 1'b1;
            end else if (!result_req_sync) begin
                result_ack_q <= 1'b0;
            end
            if (result_graded) begin
                held_valid_q <= 1'b1;
                held_slot_q <= result_tag;
                held_count_q <= result_count;
                held_energy_q <= result_energy;
            end else if (retire && held_match) begin
                held_valid_q <= 1'b0;
            end
            if (result_graded && result_overrun && (overruns_q != 8'hFF)) begin
                overruns_q <= overruns_q + 8'd1;
            end
        end
    end

    // record of the oldest slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_q <= '0;
        end else if (retire) begin
            sequence_q <= sequence_q + 6'd1;
        end
    end

    assign record_valid = slot_state_q[retire_slot_q] == SLOT_DONE;
    assign record[31:29] = LANE_NUMBER;
    assign record[28:23] = sequence_q;
    assign record[22] = slot_unverified_q[retire_slot_q];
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

endmodule
