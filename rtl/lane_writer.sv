// Packs a lane's transfers into buffer words and publishes the write pointer in Gray code
module lane_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        transfer_valid,
    input  logic [1:0]  transfer_bits,
    input  logic        idle_flush,
    output logic [12:0] fill_address,
    output logic        ram_write,
    output logic [7:0]  ram_address,
    output logic [31:0] ram_data,
    output logic [31:0] ram_mask,
    output logic [7:0]  write_word_gray
);

    logic [7:0]  write_word_q;
    logic [3:0]  transfer_q;
    logic [31:0] pack_q;
    logic        write_q;
    logic [15:0] mask_q;
    logic [7:0]  gray_q;
    logic [7:0]  fill_word;
    logic [7:0]  written_next;
    logic        word_full;
    logic        partial_flush;

    // write_word_q is the word being written while write_q is high, so the fill word is one ahead then
    assign fill_word = write_word_q + {7'd0, write_q};
    assign fill_address = {fill_word, transfer_q, 1'b0};
    assign word_full = transfer_valid && (transfer_q == 4'd15);
    assign partial_flush = idle_flush && (transfer_q != 4'd0);
    assign written_next = write_word_q + 8'd1;

    // Packing. Each pair decodes its own enable. Yosys turns a variable part-select on the
    // left into a select at a negative offset, which Verilator drops when it simulates the
    // netlist, so every word would keep only its first pair.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_q <= '0;
            pack_q <= '0;
        end else if (transfer_valid) begin
            transfer_q <= transfer_q + 4'd1;
            for (int pair = 0; pair < 16; pair++) begin
                if (transfer_q == 4'(pair)) begin
                    pack_q[2*pair +: 2] <= transfer_bits;
                end
            end
        end else if (partial_flush) begin
            transfer_q <= '0;
        end
    end

    // Port A write, one cycle after the word closes. A transfer arriving at
    // the write edge only changes pack_q[1:0], which the macro samples before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            mask_q <= '0;
        end else begin
            write_q <= word_full || partial_flush;
            if (word_full) begin
                mask_q <= 16'hFFFF;
            end else if (partial_flush) begin
                mask_q <= (16'd1 << transfer_q) - 16'd1;
            end
        end
    end

    // write pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word_q <= '0;
            gray_q <= '0;
        end else if (write_q) begin
            write_word_q <= written_next;
            gray_q <= written_next ^ (written_next >> 1);
        end
    end

    always_comb begin
        for (int pair = 0; pair < 16; pair++) begin
            ram_mask[2*pair +: 2] = {2{mask_q[pair]}};
        end
    end

    assign ram_write = write_q;
    assign ram_address = write_word_q;
    assign ram_data = pack_q;
    assign write_word_gray = gray_q;

endmodule
