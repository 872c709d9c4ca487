// The feeder reads the lane buffer through port B and hands the aligner one written bit per
// slot. It keeps two words, the one being consumed and the read data register behind it, and
// reads the next word whenever one of them is free. A word is read only when it is older than
// the synchronized write pointer and at most 247 words behind it. A word further behind has
// been overwritten, and we report an overrun. The distance to the next word is checked in every
// cycle until the codeword's last word is read, also while both word registers are full, because
// during a stall it can pass 255 and wrap to a small value before the next read.
module lane_bit_feeder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        fetch,
    input  logic [12:0] start,
    input  logic [12:0] length,
    input  logic        consume,
    input  logic [7:0]  write_pointer_gray,
    output logic        buf_read,
    output logic [7:0]  buf_addr,
    input  logic [31:0] buf_data,
    output logic        bit_out,
    output logic        ready,
    output logic        overrun,
    output logic        starved
);

    localparam logic [12:0] FIRST_BIT = 13'd61;

    logic [7:0]  write_word_q;
    logic        active_q;
    logic [7:0]  next_word_q;
    logic [7:0]  last_word_q;
    logic        fetched_all_q;
    logic [4:0]  bit_q;
    logic [31:0] word_q;
    logic        word_valid_q;
    logic [31:0] read_data_q;
    logic        read_data_valid_q;
    logic        read_wait_q;
    logic        read_load_q;

    logic [7:0]  write_word;
    logic        begin_fetch;
    logic [12:0] first_address;
    logic [12:0] last_address;
    logic [7:0]  candidate;
    logic        wanted;
    logic        pending;
    logic [7:0]  distance;
    logic        readable;
    logic        issue;
    logic        pop;
    logic        move;

    // write pointer in binary
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            write_word[k] = ^(write_pointer_gray >> k);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word_q <= '0;
        end else begin
            write_word_q <= write_word;
        end
    end

    // read scheduling
    assign begin_fetch = fetch & ~active_q;
    assign first_address = start + FIRST_BIT;
    assign last_address = start + length - 13'd1;
    assign candidate = begin_fetch ? first_address[12:5] : next_word_q;
    assign distance = write_word_q - candidate;
    assign readable = (distance != 8'd0) && (distance < 8'd248);

    // One read every three cycles keeps buf_addr steady until its data is loaded.
    assign wanted = begin_fetch
                  | (active_q & ~fetched_all_q & ~overrun & ~buf_read & ~read_wait_q
                     & ~(word_valid_q & read_data_valid_q)
                     & ~(word_valid_q & read_load_q)
                     & ~(read_data_valid_q & read_load_q));
    assign issue = wanted & readable;

    // words left to read
    assign pending = begin_fetch | (active_q & ~fetched_all_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            next_word_q <= '0;
            last_word_q <= '0;
            fetched_all_q <= 1'b0;
            overrun <= 1'b0;
            buf_read <= 1'b0;
            buf_addr <= '0;
            read_wait_q <= 1'b0;
            read_load_q <= 1'b0;
        end else if (!run || !fetch) begin
            active_q <= 1'b0;
            fetched_all_q <= 1'b0;
            overrun <= 1'b0;
            buf_read <= 1'b0;
            read_wait_q <= 1'b0;
            read_load_q <= 1'b0;
        end else begin
            active_q <= 1'b1;
            buf_read <= issue;
            read_wait_q <= buf_read;
            read_load_q <= read_wait_q;
            if (begin_fetch) begin
                next_word_q <= first_address[12:5];
                last_word_q <= last_address[12:5];
            end
            if (issue) begin
                buf_addr <= candidate;
                next_word_q <= candidate + 8'd1;
                fetched_all_q <= (candidate == (begin_fetch ? last_address[12:5] : last_word_q));
            end
            if (pending && (distance >= 8'd248)) begin
                overrun <= 1'b1;
            end
        end
    end

    // word being consumed and the read data register behind it
    assign pop = consume & word_valid_q & (bit_q == 5'd31);
    assign move = read_data_valid_q & (~word_valid_q | pop);
    assign bit_out = word_valid_q & word_q[bit_q];
    assign ready = word_valid_q & (read_data_valid_q | fetched_all_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= '0;
            read_data_valid_q <= 1'b0;
            word_q <= '0;
            word_valid_q <= 1'b0;
            bit_q <= '0;
            starved <= 1'b0;
        end else if (!run || !fetch) begin
            read_data_valid_q <= 1'b0;
            word_valid_q <= 1'b0;
            starved <= 1'b0;
        end else begin
            if (read_load_q) begin
                read_data_q <= buf_data;
                read_data_valid_q <= 1'b1;
            end else if (move) begin
                read_data_valid_q <= 1'b0;
            end
            if (move) begin
                word_q <= read_data_q;
                word_valid_q <= 1'b1;
            end else if (pop) begin
                word_valid_q <= 1'b0;
            end
            if (begin_fetch) begin
                bit_q <= first_address[4:0];
            end else if (consume && word_valid_q) begin
                bit_q <= bit_q + 5'd1;
            end
            if (consume && !word_valid_q) begin
                starved <= 1'b1;
            end
        end
    end

    // B_CLK to the read data register is a two-cycle path. The register must load exactly
    // two cycles after its read, with buf_addr unchanged from the read to the load.
    // The checks are off while run is low, which includes the edge at which the lane starts,
    // because the history they look back on may come from before the reset or an earlier run.
    read_data_two_cycle : assert property (
        @(posedge clk) disable iff (!rst_n || !run)
        read_load_q |-> $past(buf_read, 2) && $stable(buf_addr) && $past($stable(buf_addr))
    );

    read_spacing : assert property (
        @(posedge clk) disable iff (!rst_n || !run)
        buf_read |-> !$past(buf_read)
    );

endmodule
