`timescale 1ns/10ps

// Four-state reset run of the placed netlist: no control output may stay unknown
module four_state_tb;

    localparam int LANES = 6;
    localparam int CHAINS = 24;
    localparam real SAMPLE_HALF = 3.472;
    localparam real FABRIC_HALF = 5.0;
    localparam time RESET_END = 200;

    // Every input starts unknown, like every net and flop inside.
    logic               clk_sample;
    logic               clk_fabric;
    logic               rst_sample_n;
    logic               rst_fabric_n;
    logic               smp_valid;
    logic [6*LANES-1:0] smp_data;
    logic               wb_valid;
    logic [2*LANES-1:0] wb_data;
    logic [LANES-1:0]   wb_start;
    logic               gr_ready;
    logic               hsel;
    logic [11:0]        haddr;
    logic [1:0]         htrans;
    logic               hwrite;
    logic [2:0]         hsize;
    logic [2:0]         hburst;
    logic [3:0]         hprot;
    logic               hmastlock;
    logic [31:0]        hwdata;
    logic               scan_en;
    logic               scan_mode;
    logic [CHAINS-1:0]  scan_in;
    wire                wb_ready;
    wire                gr_valid;
    wire  [31:0]        gr_data;
    wire                hreadyout;
    wire                hresp;
    wire  [31:0]        hrdata;
    wire  [CHAINS-1:0]  scan_out;

    ambriza_raw dut (
        .clk_sample  (clk_sample),
        .clk_fabric  (clk_fabric),
        .rst_sample_n(rst_sample_n),
        .rst_fabric_n(rst_fabric_n),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_data     (wb_data),
        .wb_start    (wb_start),
        .gr_valid    (gr_valid),
        .gr_ready    (gr_ready),
        .gr_data     (gr_data),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hburst      (hburst),
        .hprot       (hprot),
        .hmastlock   (hmastlock),
        .hready      (hreadyout),
        .hwdata      (hwdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int    failures = 0;
    int    reads = 0;
    int    records = 0;
    int    seed = 1;
    bit    watching = 1'b0;
    bit    traffic = 1'b0;
    string phase = "reset";

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL %s at %0t (%s)", message, $realtime, phase);
        end
    endtask

    // control outputs
    task automatic check_controls();
        if ($isunknown(wb_ready))  fail($sformatf("wb_ready is %b", wb_ready));
        if ($isunknown(gr_valid))  fail($sformatf("gr_valid is %b", gr_valid));
        if ($isunknown(hreadyout)) fail($sformatf("hreadyout is %b", hreadyout));
        if ($isunknown(hresp))     fail($sformatf("hresp is %b", hresp));
        if ($isunknown(scan_out))  fail($sformatf("scan_out is %b", scan_out));
    endtask

    always @(wb_ready, gr_valid, hreadyout, hresp, scan_out) begin
        if (watching) begin
            check_controls();
        end
    end

    always @(negedge clk_fabric) begin
        if (watching) begin
            check_controls();
        end
    end

    always @(negedge clk_sample) begin
        if (watching) begin
            check_controls();
        end
    end

    // a record is read where gr_valid and gr_ready meet at a rising edge
    always @(negedge clk_fabric) begin
        if (watching && gr_valid === 1'b1 && gr_ready === 1'b1) begin
            records++;
            if ($isunknown(gr_data)) begin
                fail($sformatf("gr_data is %h in record %0d", gr_data, records));
            end
        end
    end

    // clocks
    initial begin
        #1;
        clk_sample = 1'b0;
        forever #(SAMPLE_HALF) clk_sample = ~clk_sample;
    end

    initial begin
        #1;
        clk_fabric = 1'b0;
        forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
    end

    // samples and written bits, driven on falling edges once traffic starts
    always @(negedge clk_sample) begin
        if (traffic) begin
            smp_valid <= 1'b1;
            smp_data <= {$random(seed), $random(seed)};
        end
    end

    int transfer = 0;
    always @(negedge clk_fabric) begin
        if (traffic) begin
            wb_valid <= 1'b1;
            wb_data <= $random(seed);
            wb_start <= transfer % 64 == 0 ? {LANES{1'b1}} : '0;
            if (wb_ready === 1'b1) begin
                transfer++;
            end
        end
    end

    // AHB-Lite master, driven and sampled on falling edges: hreadyout is registered, so its
    // value there is the one that the next rising edge sees.
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        @(negedge clk_fabric);
        while (hreadyout !== 1'b1) @(negedge clk_fabric);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = 3'd2;
        @(negedge clk_fabric);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : '0;
        while (hreadyout !== 1'b1) @(negedge clk_fabric);
        read_data = hrdata;
        if (hresp !== 1'b0) begin
            fail($sformatf("hresp is %b for the transfer to 0x%03h", hresp, address));
        end
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        ahb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        ahb_transfer(1'b0, address, '0, data);
        reads++;
        if ($isunknown(data)) begin
            fail($sformatf("hrdata is %h reading 0x%03h", data, address));
        end
    endtask

    // registers, lane status and statistics, with the unmapped words between them
    task automatic read_registers();
        logic [31:0] data;
        for (int address = 'h000; address < 'h180; address += 4) begin
            ahb_read(address[11:0], data);
        end
    endtask

    initial begin
        logic [31:0] data;
        logic [31:0] written;

        $timeformat(-9, 1, " ns", 0);

        // Both resets assert with the clocks starting, while the data inputs are still unknown.
        #1;
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        #(RESET_END / 2);
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hburst = '0;
        hprot = '0;
        hmastlock = 1'b0;
        hwdata = '0;
        smp_valid = 1'b0;
        smp_data = '0;
        wb_valid = 1'b0;
        wb_data = '0;
        wb_start = '0;
        gr_ready = 1'b0;
        scan_in = '0;

        // the ports' reset values are given, so the last cycles of the reset are checked too
        #(RESET_END / 2 - 15);
        watching = 1'b1;
        check_controls();
        #15;
        phase = "after the resets";
        rst_sample_n = 1'b1;
        rst_fabric_n = 1'b1;

        repeat (8) @(negedge clk_fabric);
        ahb_read('h000, data);
        if (data !== 32'h5241_5701) begin
            fail($sformatf("ID reads %h, so the AHB transfers do not reach the registers", data));
        end
        read_registers();

        // records from every lane: with HEAD_GAP, GAP_TOLERANCE and CODEWORD_TIME at 0 each
        // start expires at once as not verified
        phase = "traffic";
        ahb_write('h004, {{(32 - LANES){1'b0}}, {LANES{1'b1}}});
        ahb_write('h070, 32'd1);
        traffic = 1'b1;
        gr_ready = 1'b1;
        repeat (400) @(negedge clk_fabric);
        traffic = 1'b0;
        @(negedge clk_fabric);
        wb_valid = 1'b0;
        smp_valid = 1'b0;
        ahb_write('h070, 32'd0);

        phase = "after traffic";
        repeat (200) @(negedge clk_fabric);
        read_registers();
        ahb_read('h060, written);
        for (int entry = 0; entry < 16 && entry < written; entry++) begin
            ahb_read(12'h800 + 12'(8 * entry), data);
            ahb_read(12'h804 + 12'(8 * entry), data);
        end
        check_controls();

        if (records == 0 || written == 0) begin
            fail($sformatf("no record reached gr_data (%0d read, WRITE_COUNT %0d)", records, written));
        end
        if (failures != 0) begin
            $display("FOUR-STATE FAIL: %0d failures", failures);
            $fatal(1);
        end
        $display("FOUR-STATE PASS: %0d register and log reads, %0d records, no unknown control output after the resets",
                 reads, records);
        $finish;
    end

    initial begin
        #100us;
        $display("FOUR-STATE FAIL: watchdog at %0t", $realtime);
        $fatal(1);
    end

endmodule
