// The aligner ties the written bits to the interpolated slots. A sync mark detection makes its
// slot codeword bit 23, and we ask the fabric side for the queued start that matches it by age.
// A hit starts the bit feeder, and if the first bits arrive in time we grade slots 64 to len-4
// and send the outcome back as a result. Lock is held from a complete codeword until a sync
// mark is missed or a codeword fails. A lane stopped by its enable closes both handshakes,
// answering an abandoned codeword with an empty result, before it asks for a match again.
module lane_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        alive,
    input  logic        slot_enter,
    input  logic        slot_valid,
    input  logic        y_valid,
    input  logic        slices_valid,
    input  logic        detect_next,
    input  logic        detect,
    input  logic [7:0]  sync_window,
    input  logic [7:0]  error_limit,
    input  logic [7:0]  count,
    input  logic [19:0] energy,
    output logic        match_req,
    input  logic        match_ack,
    input  logic        match_hit,
    input  logic [3:0]  match_tag,
    input  logic [12:0] match_start,
    input  logic [12:0] match_len,
    output logic        result_req,
    input  logic        result_ack,
    output logic [3:0]  result_tag,
    output logic [7:0]  result_count,
    output logic [11:0] result_energy,
    output logic        result_complete,
    output logic        result_overrun,
    input  logic        feed_ready,
    input  logic        feed_bit,
    input  logic        feed_overrun,
    input  logic        feed_starved,
    output logic        fetch,
    output logic [12:0] start,
    output logic [12:0] length,
    output logic        consume,
    output logic        window_bit,
    output logic        graded_next,
    output logic        graded,
    output logic        grader_clear,
    output logic        locked
);

    localparam logic [13:0] SYNC_LAST = 14'd23;
    localparam logic [13:0] DEADLINE_SLOT = 14'd58;
    localparam logic [13:0] FIRST_BIT = 14'd61;
    localparam logic [13:0] GRADE_FIRST = 14'd64;

    logic [3:0]  tag_q;
    logic        late_q;
    logic        fetch_ok_q;
    logic        stopped_q;
    logic        region_done_q;
    logic        window_open_q;
    logic        settle_q;
    logic        close_q;
    logic [13:0] slot_index_q;
    logic        y_in_region_q;
    logic        y_at_end_q;
    logic        y_past_window_q;
    logic        slices_past_window_q;

    logic        take;
    logic        accept_hit;
    logic        drop_hit;
    logic        close;
    logic        quiet;
    logic        hit_now;
    logic        late_start;
    logic        late_now;
    logic        fetch_ok_now;
    logic        deadline;
    logic        fault;
    logic        stop_now;
    logic        stopped_now;
    logic        region_now;
    logic        region_done_now;
    logic        finish;
    logic        complete;
    logic        request;
    logic        window_miss;
    logic [13:0] slot_next_index;
    logic [13:0] grade_last;
    logic [13:0] window_last;
    logic [13:0] rebase_index;

    // answer from the fabric side
    assign take = match_req & match_ack;
    assign accept_hit = take & match_hit & run & ~settle_q;
    assign hit_now = fetch | accept_hit;
    assign slot_next_index = slot_index_q + 14'd1;
    assign late_start = take ? (slot_index_q >= DEADLINE_SLOT) : late_q;

    // first bits must be in the feeder when slot 58 enters stage 1
    assign deadline = slot_enter & hit_now & ~late_start & (slot_next_index == DEADLINE_SLOT);
    assign fetch_ok_now = (fetch_ok_q & ~take) | (deadline & feed_ready);
    assign late_now = late_start | (deadline & ~feed_ready);

    // bit window input (bit index is slot index + 3)
    assign consume = slot_enter & hit_now & fetch_ok_now
                   & (slot_index_q >= FIRST_BIT - 14'd4)
                   & (slot_index_q + 14'd5 <= {1'b0, length});
    assign window_bit = consume & feed_bit;

    // grading region and early stop
    assign grade_last = {1'b0, length} - 14'd4;
    assign fault = feed_overrun | feed_starved;
    assign stop_now = fetch & ((fetch_ok_now & (count > error_limit)) | fault);
    assign stopped_now = (stopped_q & ~take) | stop_now;
    assign graded_next = fetch & run & alive & y_valid & fetch_ok_now & ~stopped_now & y_in_region_q;
    assign region_now = fetch & y_valid & y_at_end_q;
    assign region_done_now = (region_done_q & ~take) | region_now;

    // Result once the last graded slot has left stage 4. When a skip slot comes just before
    // slot len-4, the region ends at the edge that grades that slot, so we wait for it too.
    assign finish = fetch & alive & run & (region_done_now | stopped_now) & ~graded & ~graded_next
                  & ~result_req & ~result_ack;
    assign complete = fetch_ok_now & ~stopped_now & ~feed_overrun;
    assign grader_clear = finish | (fetch & ~(alive & run));

    // lock window after a complete codeword
    assign window_last = {1'b0, length} - 14'd1 + {6'd0, sync_window};
    assign window_miss = window_open_q & slices_valid & ~detect_next & slices_past_window_q;

    // A detection raises a request only if the aligner was idle before the edge. A result
    // formed at the same edge does not count as idle.
    assign request = detect & run & alive & ~match_req & ~match_ack & ~fetch & ~settle_q;

    // Stop by the lane enable. The fabric side may choose a start for a request that is still
    // crossing after it last read the enable bit as 0, and then it waits for that codeword's
    // result. So a stopped lane keeps its request up until the answer, answers a hit that it
    // can no longer grade, and the codeword it was grading, with a not-verified result of
    // their tag, and asks for no match until both handshakes have closed. The fabric side
    // acknowledges and drops such a result for an entry that it has closed already.
    assign drop_hit = take & match_hit & ~(run & ~settle_q);
    assign close = close_q & alive & ~result_req & ~result_ack;
    assign quiet = ~match_req & ~match_ack & ~close_q & ~result_req & ~result_ack;

    // The detected slot has left the slice register, so the valid slots still behind it
    // in the pipeline take the indices after 23.
    assign rebase_index = SYNC_LAST + {13'd0, slices_valid} + {13'd0, y_valid} + {13'd0, slot_valid}
                        + {13'd0, slot_enter};

    // Index of the last slot that entered stage 1. The comparisons that later stages need
    // are made on it and travel down as flags. The flags are stale for two cycles after a
    // request, when neither grading nor the lock window can use them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index_q <= '0;
        end else if (request) begin
            slot_index_q <= rebase_index;
        end else begin
            slot_index_q <= slot_index_q + {13'd0, slot_enter};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_in_region_q <= 1'b0;
            y_at_end_q <= 1'b0;
            y_past_window_q <= 1'b0;
            slices_past_window_q <= 1'b0;
        end else begin
            y_in_region_q <= (slot_index_q >= GRADE_FIRST) && (slot_index_q <= grade_last);
            y_at_end_q <= (slot_index_q >= grade_last);
            y_past_window_q <= (slot_index_q >= window_last);
            slices_past_window_q <= y_past_window_q;
        end
    end

    // Match handshake and the codeword held. Without the other domain the lane drops its
    // request and its codeword with no result, as a reset would, because the fabric side
    // closes every grading entry while it sees sample_alive low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_req <= 1'b0;
            fetch <= 1'b0;
            tag_q <= '0;
            start <= '0;
            length <= '0;
        end else if (!alive) begin
            match_req <= 1'b0;
            fetch <= 1'b0;
        end else begin
            if (request) begin
                match_req <= 1'b1;
            end else if (take) begin
                match_req <= 1'b0;
            end
            if (take && match_hit) begin
                tag_q <= match_tag;
            end
            if (accept_hit) begin
                fetch <= 1'b1;
                start <= match_start;
                length <= match_len;
            end else if (finish || !run) begin
                fetch <= 1'b0;
            end
        end
    end

    // handshakes closing after a stop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_q <= 1'b0;
            close_q <= 1'b0;
        end else if (!alive) begin
            settle_q <= 1'b0;
            close_q <= 1'b0;
        end else begin
            if (!run) begin
                settle_q <= 1'b1;
            end else if (quiet) begin
                settle_q <= 1'b0;
            end
            if (drop_hit || (fetch && !run)) begin
                close_q <= 1'b1;
            end else if (close) begin
                close_q <= 1'b0;
            end
        end
    end

    // grading state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_q <= 1'b0;
            fetch_ok_q <= 1'b0;
            stopped_q <= 1'b0;
            region_done_q <= 1'b0;
            graded <= 1'b0;
        end else begin
            late_q <= late_now;
            fetch_ok_q <= fetch_ok_now;
            stopped_q <= stopped_now;
            region_done_q <= region_done_now;
            graded <= graded_next;
        end
    end

    // result handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_req <= 1'b0;
        end else if (!alive) begin
            result_req <= 1'b0;
        end else if (finish || close) begin
            result_req <= 1'b1;
        end else if (result_ack) begin
            result_req <= 1'b0;
        end
    end

    // Result data, with no reset. The fabric side may sample it for two of its edges after a
    // sample reset has cleared result_req, so only a new result may change it.
    always_ff @(posedge clk) begin
        if (close) begin
            result_tag <= tag_q;
            result_count <= '0;
            result_energy <= '0;
            result_complete <= 1'b0;
            result_overrun <= 1'b0;
        end else if (finish) begin
            result_tag <= tag_q;
            result_count <= count;
            result_energy <= energy[19:8];
            result_complete <= complete;
            result_overrun <= feed_overrun;
        end
    end

    // lock status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            window_open_q <= 1'b0;
        end else if (!run || !alive) begin
            locked <= 1'b0;
            window_open_q <= 1'b0;
        end else if (finish) begin
            locked <= complete;
            window_open_q <= complete;
        end else begin
            if ((take && !match_hit) || window_miss) begin
                locked <= 1'b0;
            end
            if (slices_valid && (detect_next || window_miss)) begin
                window_open_q <= 1'b0;
            end
        end
    end

endmodule
