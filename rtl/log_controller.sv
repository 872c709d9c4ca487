// Grade log, grade-record port and firmware reads on the one log macro
//
// Each record from the west end of the collection chain is written to the log with the fabric
// timestamp, and the grade-record port reads the log back in order at its own pointer, so the log
// is also the output queue. The macro's port goes to an AHB read first, then a write, then a port
// read. A write that would overwrite an entry the port has not read yet pushes the port past it.
module log_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] timestamp,
    input  logic        record_valid,
    input  logic [31:0] record,
    output logic        record_ready,
    input  logic        log_read,
    input  logic [7:0]  log_read_entry,
    output logic [31:0] log_read_low,
    output logic [31:0] log_capture_high,
    output logic        gr_valid,
    input  logic        gr_ready,
    output logic [31:0] gr_data,
    output logic [31:0] write_count,
    output logic [31:0] lost_count
);

    logic        write_valid_q;
    logic [31:0] write_record_q;
    logic [7:0]  write_pointer_q;
    logic [7:0]  read_pointer_q;
    logic [8:0]  unsent_q;
    logic        lost_flag_q;
    logic [31:0] write_count_q;
    logic [31:0] lost_count_q;
    logic        counted_write_q;
    logic        counted_loss_q;
    logic        fetch_q;
    logic        fetch_data_q;
    logic        fetch_lost_q;
    logic        ahb_q;
    logic [31:0] low_q;
    logic [31:0] capture_q;
    logic        gr_valid_q;
    logic [31:0] gr_data_q;

    logic        log_write;
    logic        overwrite;
    logic        fetch;
    logic        ram_read;
    logic [7:0]  ram_address;
    logic [63:0] ram_read_data;

    // port arbitration
    assign log_write = write_valid_q && !log_read;
    assign overwrite = log_write && unsent_q[8];
    assign fetch = !log_read && !write_valid_q && (unsent_q != 9'd0)
        && !fetch_q && !fetch_data_q && !gr_valid_q;
    assign ram_read = log_read || fetch;
    assign ram_address = log_read ? log_read_entry : (write_valid_q ? write_pointer_q : read_pointer_q);

    log_ram u_ram (
        .clk       (clk),
        .read      (ram_read),
        .write     (log_write),
        .address   (ram_address),
        .write_data({timestamp, write_record_q}),
        .read_data (ram_read_data)
    );

    // record from the chain
    assign record_ready = !write_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            write_record_q <= '0;
        end else if (!write_valid_q) begin
            if (record_valid) begin
                write_valid_q <= 1'b1;
                write_record_q <= record;
            end
        end else if (log_write) begin
            write_valid_q <= 1'b0;
        end
    end

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            unsent_q <= '0;
            lost_flag_q <= 1'b0;
            fetch_lost_q <= 1'b0;
        end else if (log_write) begin
            write_pointer_q <= write_pointer_q + 8'd1;
            if (overwrite) begin
                read_pointer_q <= read_pointer_q + 8'd1;
                lost_flag_q <= 1'b1;
            end else begin
                unsent_q <= unsent_q + 9'd1;
            end
        end else if (fetch) begin
            read_pointer_q <= read_pointer_q + 8'd1;
            unsent_q <= unsent_q - 9'd1;
            fetch_lost_q <= lost_flag_q;
            lost_flag_q <= 1'b0;
        end
    end

    // The 32-bit counters count one cycle late, which keeps their carry chains
    // off the path from the AHB address phase through the port arbitration.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted_write_q <= 1'b0;
            counted_loss_q <= 1'b0;
            write_count_q <= '0;
            lost_count_q <= '0;
        end else begin
            counted_write_q <= log_write;
            counted_loss_q <= overwrite;
            if (counted_write_q) begin
                write_count_q <= write_count_q + 32'd1;
            end
            if (counted_loss_q) begin
                lost_count_q <= lost_count_q + 32'd1;
            end
        end
    end

    // Read data. A_DOUT settles late in the cycle, so it only ever feeds these registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_q <= 1'b0;
            fetch_data_q <= 1'b0;
            ahb_q <= 1'b0;
            low_q <= '0;
            capture_q <= '0;
        end else begin
            fetch_q <= fetch;
            fetch_data_q <= fetch_q;
            ahb_q <= log_read;
            if (fetch_q || ahb_q) begin
                low_q <= ram_read_data[31:0];
            end
            if (ahb_q) begin
                capture_q <= ram_read_data[63:32];
            end
        end
    end

    // grade-record port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gr_valid_q <= 1'b0;
            gr_data_q <= '0;
        end else if (fetch_data_q) begin
            gr_valid_q <= 1'b1;
            gr_data_q <= {low_q[31:22], fetch_lost_q, low_q[20:0]};
        end else if (gr_ready) begin
            gr_valid_q <= 1'b0;
        end
    end

    assign log_read_low = low_q;
    assign log_capture_high = capture_q;
    assign gr_valid = gr_valid_q;
    assign gr_data = gr_data_q;
    assign write_count = write_count_q;
    assign lost_count = lost_count_q;

endmodule
