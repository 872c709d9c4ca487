// AHB-Lite slave: register reads with one wait state, log low words with two, errors in two cycles
module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    output logic        log_read,
    output logic [7:0]  log_read_entry,
    input  logic [31:0] log_read_low,
    input  logic [31:0] log_capture_high
);

    localparam logic [1:0] LOG_IDLE = 2'd0;
    localparam logic [1:0] LOG_FIRST = 2'd1;
    localparam logic [1:0] LOG_SECOND = 2'd2;

    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic        write_pending_q;
    logic [8:0]  write_address_q;
    logic [1:0]  log_wait_q;
    logic        error_q;
    logic        register_wait_q;
    logic [8:0]  read_address_q;

    logic        active;
    logic        in_log;
    logic        bad_write;
    logic        register_read;
    logic        capture_read;
    logic [31:0] other_data;

    // Address phase decode. While the reset holds every register, an address
    // phase leaves no trace, so no separate gate is needed to refuse it.
    assign active = hsel && htrans[1] && hready;
    assign in_log = haddr[11];
    assign bad_write = hwrite && (in_log || (hsize != 3'b010));

    // The log macro is read in the address phase itself, which is what keeps the low word at two wait states.
    assign log_read = active && !hwrite && in_log && !haddr[2];
    assign log_read_entry = haddr[10:3];

    // register write in the data phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending_q <= 1'b0;
            write_address_q <= '0;
        end else begin
            write_pending_q <= active && !bad_write && hwrite;
            if (active && hwrite) begin
                write_address_q <= haddr[10:2];
            end
        end
    end

    assign write_enable = write_pending_q;
    assign write_address = write_address_q;
    assign write_data = hwdata;

    // Read data. The address arrives 5 ns into the address phase, too late for
    // the register read mux, so a register read registers its address and takes
    // one wait state; the log's capture word needs only a 2:1 mux and takes none.
    assign register_read = active && !hwrite && !in_log;
    assign capture_read = active && !hwrite && in_log && haddr[2];
    assign other_data = (log_wait_q == LOG_SECOND) ? log_read_low : (capture_read ? log_capture_high : hrdata_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address_q <= '0;
        end else if (register_read) begin
            read_address_q <= haddr[10:2];
        end
    end

    assign read_address = read_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata_q <= '0;
        end else begin
            hrdata_q <= register_wait_q ? read_data : other_data;
        end
    end

    // response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
            log_wait_q <= LOG_IDLE;
            error_q <= 1'b0;
            register_wait_q <= 1'b0;
        end else if (register_wait_q) begin
            register_wait_q <= 1'b0;
            hreadyout_q <= 1'b1;
        end else if (log_wait_q == LOG_FIRST) begin
            log_wait_q <= LOG_SECOND;
        end else if (log_wait_q == LOG_SECOND) begin
            log_wait_q <= LOG_IDLE;
            hreadyout_q <= 1'b1;
        end else if (error_q) begin
            error_q <= 1'b0;
            hreadyout_q <= 1'b1;
        end else if (!active) begin
            hresp_q <= 1'b0;
        end else if (bad_write) begin
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
            error_q <= 1'b1;
        end else begin
            hresp_q <= 1'b0;
            if (log_read) begin
                hreadyout_q <= 1'b0;
                log_wait_q <= LOG_FIRST;
            end
            if (register_read) begin
                hreadyout_q <= 1'b0;
                register_wait_q <= 1'b1;
            end
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;
    assign hrdata = hrdata_q;

endmodule
