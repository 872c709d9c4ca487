// Top-level testbench of ambriza_raw
module ambriza_raw_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 6;
    localparam int SCAN_CHAINS = 24;

    // case sizes
    localparam int MAX_SAMPLES = 1 << 20;
    localparam int MAX_WRITES = 1 << 19;
    localparam int MAX_REGS = 4096;
    localparam int MAX_RECORDS = 1 << 14;
    localparam int MAX_LOG_READS = 1 << 14;
    localparam int MAX_CHECKED_READS = 4096;
    localparam int MAX_TRANSFERS = 64;
    localparam int MAX_FAILURES = 40;
    localparam int MAX_SAMPLE_RESETS = 16;

    // register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
    localparam logic [11:0] ADDR_HEAD_GAP = 12'h008;
    localparam logic [11:0] ADDR_IDLE_LIMIT = 12'h014;
    localparam logic [11:0] ADDR_SYNC_PATTERN = 12'h018;
    localparam logic [11:0] ADDR_TAP_INIT4 = 12'h048;
    localparam logic [11:0] ADDR_WRITE_COUNT = 12'h060;
    localparam logic [11:0] ADDR_LOST_COUNT = 12'h064;
    localparam logic [11:0] ADDR_TIMESTAMP = 12'h068;
    localparam logic [11:0] ADDR_STATUS = 12'h06C;
    localparam logic [11:0] ADDR_STATS_CONTROL = 12'h070;
    localparam logic [11:0] ADDR_STATS_STATUS = 12'h074;
    localparam logic [11:0] ADDR_STATS_VALID_CYCLES = 12'h078;
    localparam logic [11:0] ADDR_LANE_STATUS = 12'h080;
    localparam logic [11:0] ADDR_LANE_TAKEN = 12'h100;
    localparam logic [11:0] ADDR_LOG = 12'h800;
    localparam logic [31:0] ID_VALUE = 32'h5241_5701;

    // meta.hex words
    localparam int META_SAMPLE_CYCLES = 0;
    localparam int META_FABRIC_CYCLES = 1;
    localparam int META_REG_WRITES = 2;
    localparam int META_RECORDS = 3;
    localparam int META_FLAGS = 4;
    localparam int META_STATS_START = 5;
    localparam int META_STATS_END = 6;
    localparam int META_T0_NS = 7;
    localparam int META_SAMPLE_RESET = 8;
    localparam int META_SAMPLE_RESET_LENGTH = 9;
    localparam int META_FABRIC_RESET = 10;
    localparam int META_FABRIC_RESET_LENGTH = 11;
    localparam int META_HOLD_START = 12;
    localparam int META_HOLD_END = 13;
    localparam int META_CHECKED_READS = 14;
    localparam int META_MORE_SAMPLE_RESETS = 15;

    // reads.hex cycle that stands for the end of the run, after every record has arrived
    localparam logic [19:0] END_OF_RUN = 20'hFFFFF;

    // a timed read may start this many cycles after its cycle, since other accesses come first
    localparam int READ_LATE_CYCLES = 24;

    // records are waited for until this many cycles after the latest deadline
    localparam int DRAIN_MARGIN = 64;

    localparam int FLAG_WB_READY = 0;
    localparam int FLAG_STATS = 1;
    localparam int FLAG_HOLD = 2;
    localparam int FLAG_LOG_READS = 3;
    localparam int FLAG_STATS_REOPEN = 4;

    // Edge 1 is the first rising edge with the reset port high. wb_ready is low through edge 6.
    localparam int WB_RESTART_CYCLES = 6;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;
    localparam int LOST_BIT = 21;

    // ports
    logic                   clk_sample = 1'b0;
    logic                   clk_fabric = 1'b0;
    logic                   rst_sample_n = 1'b1;
    logic                   rst_fabric_n = 1'b1;
    logic                   smp_valid = 1'b0;
    logic [6*LANES-1:0]     smp_data = '0;
    logic                   wb_valid = 1'b0;
    logic                   wb_ready;
    logic [2*LANES-1:0]     wb_data = '0;
    logic [LANES-1:0]       wb_start = '0;
    logic                   gr_valid;
    logic                   gr_ready = 1'b1;
    logic [31:0]            gr_data;
    logic                   hsel = 1'b0;
    logic [11:0]            haddr = '0;
    logic [1:0]             htrans = HTRANS_IDLE;
    logic                   hwrite = 1'b0;
    logic [2:0]             hsize = 3'd2;
    logic [2:0]             hburst = 3'd0;
    logic [3:0]             hprot = 4'b0011;
    logic                   hmastlock = 1'b0;
    logic                   hready;
    logic [31:0]            hwdata = '0;
    logic                   hreadyout;
    logic                   hresp;
    logic [31:0]            hrdata;
    logic                   scan_en = 1'b0;
    logic                   scan_mode = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    // the only slave on the bus
    assign hready = hreadyout;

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
        .hready      (hready),
        .hwdata      (hwdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run settings
    string  test_name = "";
    real    period_ns = 6.944;
    longint sample_period_ps = 6944;
    longint fabric_period_ps = 10000;
    longint watchdog_ns = 0;
    int     failures = 0;
    logic   sample_clock_stopped = 1'b0;
    logic   clocks_joined = 1'b0;

    // case files
    logic [31:0] meta [0:15];
    logic [63:0] regs_mem [0:MAX_REGS-1];
    logic [51:0] samples_mem [0:MAX_SAMPLES-1];
    logic [27:0] writes_mem [0:MAX_WRITES-1];
    logic [67:0] records_mem [0:MAX_RECORDS-1];
    logic [63:0] arrivals_mem [0:MAX_RECORDS-1];
    logic [95:0] reads_mem [0:MAX_CHECKED_READS-1];
    logic [63:0] resets_mem [0:MAX_SAMPLE_RESETS-1];

    int          sample_cycles = 0;
    int          fabric_cycles = 0;
    int          reg_writes = 0;
    int          expected_records = 0;
    int          checked_reads = 0;
    int          more_sample_resets = 0;
    longint      last_deadline = 0;
    logic [31:0] flags = '0;

    // edge counters and the first edge of traffic
    longint sample_falls = 0;
    longint fabric_rises = 0;
    longint fabric_falls = 0;
    longint sample_first = 0;
    longint fabric_first = 0;

    // monitor state
    logic   checks_armed = 1'b0;
    logic   wb_scheduled = 1'b0;
    longint fabric_release_rise = -1;
    longint sample_release_fall = -1;
    longint sample_release_rise_fabric = -1;

    // received records
    logic [31:0] got_data [0:MAX_RECORDS-1];
    longint      got_rise [0:MAX_RECORDS-1];
    int          got_count = 0;
    int          got_since_reset = 0;

    // log entries read over AHB
    int          log_index [0:MAX_LOG_READS-1];
    logic [31:0] log_low [0:MAX_LOG_READS-1];
    logic [31:0] log_high [0:MAX_LOG_READS-1];
    int          log_count = 0;
    longint      log_next = 0;
    longint      log_known = 0;
    longint      timestamp_offset = 0;
    logic        timestamp_calibrated = 1'b0;

    // AHB transfer list
    logic [11:0] xfer_addr [0:MAX_TRANSFERS-1];
    logic        xfer_write [0:MAX_TRANSFERS-1];
    logic [2:0]  xfer_size [0:MAX_TRANSFERS-1];
    logic [31:0] xfer_wdata [0:MAX_TRANSFERS-1];
    logic [1:0]  xfer_trans [0:MAX_TRANSFERS-1];
    logic        xfer_checked [0:MAX_TRANSFERS-1];
    logic [31:0] xfer_rdata [0:MAX_TRANSFERS-1];
    logic        xfer_error [0:MAX_TRANSFERS-1];
    logic        xfer_error_first [0:MAX_TRANSFERS-1];
    int          xfer_waits [0:MAX_TRANSFERS-1];
    longint      xfer_done_rise [0:MAX_TRANSFERS-1];
    int          xfer_count = 0;

    // failure report

    task automatic fail(input string message);
        failures++;
        if (failures <= MAX_FAILURES)
            $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
        if (failures == MAX_FAILURES) begin
            $display("BENCH FAIL too many failures, run stopped");
            $finish;
        end
    endtask

    // clocks

    task automatic run_sample_clock();
        longint high_ps;
        longint low_ps;
        high_ps = sample_period_ps / 2;
        low_ps = sample_period_ps - high_ps;
        forever begin
            #(low_ps / 1000.0);
            if (sample_clock_stopped)
                wait (!sample_clock_stopped);
            clk_sample = 1'b1;
            #(high_ps / 1000.0);
            sample_falls++;
            clk_sample = 1'b0;
        end
    endtask

    task automatic run_fabric_clock();
        forever begin
            #(fabric_period_ps / 2000.0);
            fabric_rises++;
            clk_fabric = 1'b1;
            if (clocks_joined)
                clk_sample = 1'b1;
            #(fabric_period_ps / 2000.0);
            fabric_falls++;
            clk_fabric = 1'b0;
            if (clocks_joined)
                clk_sample = 1'b0;
        end
    endtask

    // Rising edge k of a clock comes half a period after fall k, so the fall with the same index
    // is where the inputs of that edge change.
    task automatic wait_sample_fall(input longint index);
        while (sample_falls < index)
            @(negedge clk_sample);
    endtask

    task automatic wait_fabric_fall(input longint index);
        while (fabric_falls < index)
            @(negedge clk_fabric);
    endtask

    task automatic wait_fabric_cycles(input int count);
        wait_fabric_fall(fabric_falls + count);
    endtask

    function automatic longint first_edge_at(input longint time_ps, input longint period_ps);
        longint half_ps;
        half_ps = period_ps - period_ps / 2;
        if (time_ps <= half_ps)
            return 0;
        return (time_ps - half_ps + period_ps - 1) / period_ps;
    endfunction

    function automatic real rise_time_ns(input longint rise);
        return (real'(rise - 1) * fabric_period_ps + fabric_period_ps / 2) / 1000.0;
    endfunction

    function automatic longint fabric_cycle_now();
        return fabric_falls - fabric_first;
    endfunction

    // AHB-Lite master

    function automatic int expected_waits(input logic [11:0] addr, input logic write, input logic [2:0] size);
        if (write && (addr[11] || size != 3'd2))
            return 1;
        if (!write && addr[11] && !addr[2])
            return 2;
        if (!write && !addr[11])
            return 1;
        return 0;
    endfunction

    function automatic logic expected_error(input logic [11:0] addr, input logic write, input logic [2:0] size);
        return write && (addr[11] || size != 3'd2);
    endfunction

    function automatic void xfer_clear();
        xfer_count = 0;
    endfunction

    function automatic int xfer_add(input logic [11:0] addr, input logic write, input logic [31:0] data,
                                    input logic [2:0] size, input logic [1:0] trans, input logic checked);
        int slot;
        slot = xfer_count;
        xfer_addr[slot] = addr;
        xfer_write[slot] = write;
        xfer_wdata[slot] = data;
        xfer_size[slot] = size;
        xfer_trans[slot] = trans;
        xfer_checked[slot] = checked;
        xfer_rdata[slot] = '0;
        xfer_error[slot] = 1'b0;
        xfer_error_first[slot] = 1'b0;
        xfer_waits[slot] = 0;
        xfer_done_rise[slot] = 0;
        xfer_count++;
        return slot;
    endfunction

    function automatic int add_read(input logic [11:0] addr);
        return xfer_add(addr, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1);
    endfunction

    function automatic int add_write(input logic [11:0] addr, input logic [31:0] data);
        return xfer_add(addr, 1'b1, data, 3'd2, HTRANS_NONSEQ, 1'b1);
    endfunction

    // Runs the list as one pipelined sequence. It must start in the low phase of clk_fabric, so the
    // first address phase is sampled by the next rising edge, and it returns just after a falling edge.
    task automatic ahb_run();
        int  issue;
        int  active;
        logic ready;
        logic response;
        logic [31:0] data;
        if (clk_fabric)
            @(negedge clk_fabric);
        issue = 0;
        active = -1;
        while (issue < xfer_count || active >= 0) begin

            // address phase
            if (issue < xfer_count) begin
                hsel = 1'b1;
                haddr = xfer_addr[issue];
                htrans = xfer_trans[issue];
                hwrite = xfer_write[issue];
                hsize = xfer_size[issue];
            end else begin
                hsel = 1'b0;
                haddr = '0;
                htrans = HTRANS_IDLE;
                hwrite = 1'b0;
                hsize = 3'd2;
            end

            // data phase
            if (active >= 0 && xfer_write[active])
                hwdata = xfer_wdata[active];

            @(posedge clk_fabric);
            ready = hreadyout;
            response = hresp;
            data = hrdata;
            if (active >= 0) begin
                if (ready !== 1'b1) begin
                    if (xfer_waits[active] == 0)
                        xfer_error_first[active] = response;
                    xfer_waits[active]++;
                    if (xfer_waits[active] > 32) begin
                        fail($sformatf("AHB transfer to 0x%03h held hreadyout low for more than 32 cycles", xfer_addr[active]));
                        ready = 1'b1;
                    end
                end
                if (ready === 1'b1) begin
                    xfer_rdata[active] = data;
                    xfer_error[active] = response;
                    xfer_done_rise[active] = fabric_rises;
                    active = -1;
                end
            end else if (ready === 1'b1 && response !== 1'b0) begin
                fail("hresp is not OKAY in an idle data phase");
            end
            if (ready === 1'b1 && issue < xfer_count) begin
                active = issue;
                issue++;
            end
            @(negedge clk_fabric);
        end
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        haddr = '0;
        hsize = 3'd2;
        hwdata = '0;

        // response and wait states of every transfer
        for (int i = 0; i < xfer_count; i++) begin
            if (xfer_checked[i])
                check_response(i);
        end
    endtask

    task automatic check_response(input int slot);
        string what;
        int waits;
        logic error;
        if (xfer_write[slot])
            what = $sformatf("write 0x%03h size %0d", xfer_addr[slot], xfer_size[slot]);
        else
            what = $sformatf("read 0x%03h size %0d", xfer_addr[slot], xfer_size[slot]);
        if (!xfer_trans[slot][1]) begin
            waits = 0;
            error = 1'b0;
        end else begin
            waits = expected_waits(xfer_addr[slot], xfer_write[slot], xfer_size[slot]);
            error = expected_error(xfer_addr[slot], xfer_write[slot], xfer_size[slot]);
        end
        if (xfer_waits[slot] != waits)
            fail($sformatf("AHB %s took %0d wait states, expected %0d", what, xfer_waits[slot], waits));
        if (error) begin
            if (xfer_error_first[slot] !== 1'b1 || xfer_error[slot] !== 1'b1)
                fail($sformatf("AHB %s did not give a two-cycle ERROR response", what));
        end else begin
            if (xfer_error[slot] !== 1'b0 || (xfer_waits[slot] > 0 && xfer_error_first[slot] !== 1'b0))
                fail($sformatf("AHB %s gave ERROR, expected OKAY", what));
            if (!xfer_write[slot] && xfer_trans[slot][1] && $isunknown(xfer_rdata[slot]) && !xfer_addr[slot][11])
                fail($sformatf("AHB %s returned unknown bits", what));
        end
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        xfer_clear();
        void'(add_write(addr, data));
        ahb_run();
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        int slot;
        xfer_clear();
        slot = add_read(addr);
        ahb_run();
        data = xfer_rdata[slot];
    endtask

    task automatic poll_stats_frozen(input int limit, output logic [31:0] value);
        int polls;
        polls = 0;
        value = '0;
        while (value[0] !== 1'b1 && polls < limit) begin
            ahb_read(ADDR_STATS_STATUS, value);
            polls++;
        end
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ahb_read(addr, data);
        if (data !== expected)
            fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    // case files

    task automatic load_case();
        string folder;
        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < 16; i++)
            meta[i] = '1;
        $readmemh({folder, "meta.hex"}, meta);
        if (meta[META_T0_NS] === '1 || meta[META_SAMPLE_CYCLES] === '1) begin
            fail($sformatf("cannot read %smeta.hex", folder));
            finish_run();
        end
        sample_cycles = meta[META_SAMPLE_CYCLES];
        fabric_cycles = meta[META_FABRIC_CYCLES];
        reg_writes = meta[META_REG_WRITES];
        expected_records = meta[META_RECORDS];
        flags = meta[META_FLAGS];
        checked_reads = meta[META_CHECKED_READS] === '1 ? 0 : meta[META_CHECKED_READS];
        more_sample_resets = meta[META_MORE_SAMPLE_RESETS] === '1 ? 0 : meta[META_MORE_SAMPLE_RESETS];
        if (sample_cycles > MAX_SAMPLES || fabric_cycles > MAX_WRITES || reg_writes > MAX_REGS
            || expected_records > MAX_RECORDS || checked_reads > MAX_CHECKED_READS
            || more_sample_resets > MAX_SAMPLE_RESETS) begin
            fail($sformatf("case %s is larger than the bench holds", test_name));
            finish_run();
        end

        // Each line is preset to a value that no case line holds, so a short file shows up.
        for (int i = 0; i < sample_cycles; i++)
            samples_mem[i] = {1'b1, 51'd0};
        for (int i = 0; i < fabric_cycles; i++)
            writes_mem[i] = {1'b1, 27'd0};
        for (int i = 0; i < reg_writes; i++)
            regs_mem[i] = '1;
        for (int i = 0; i < expected_records; i++) begin
            records_mem[i] = '1;
            arrivals_mem[i] = '1;
        end
        for (int i = 0; i < checked_reads; i++)
            reads_mem[i] = '1;
        for (int i = 0; i < more_sample_resets; i++)
            resets_mem[i] = '1;
        if (sample_cycles > 0)
            $readmemh({folder, "samples.hex"}, samples_mem, 0, sample_cycles - 1);
        if (fabric_cycles > 0)
            $readmemh({folder, "writes.hex"}, writes_mem, 0, fabric_cycles - 1);
        if (reg_writes > 0)
            $readmemh({folder, "regs.hex"}, regs_mem, 0, reg_writes - 1);
        if (expected_records > 0) begin
            $readmemh({folder, "records.hex"}, records_mem, 0, expected_records - 1);
            $readmemh({folder, "arrivals.hex"}, arrivals_mem, 0, expected_records - 1);
        end
        if (checked_reads > 0)
            $readmemh({folder, "reads.hex"}, reads_mem, 0, checked_reads - 1);
        if (more_sample_resets > 0)
            $readmemh({folder, "sample_resets.hex"}, resets_mem, 0, more_sample_resets - 1);
        if (sample_cycles > 0 && samples_mem[sample_cycles - 1][51])
            fail("samples.hex is shorter than meta.hex says");
        if (fabric_cycles > 0 && writes_mem[fabric_cycles - 1][27])
            fail("writes.hex is shorter than meta.hex says");
        if (reg_writes > 0 && regs_mem[reg_writes - 1] === '1)
            fail("regs.hex is shorter than meta.hex says");
        if (expected_records > 0 && records_mem[expected_records - 1] === '1)
            fail("records.hex is shorter than meta.hex says");
        if (expected_records > 0 && arrivals_mem[expected_records - 1] === '1)
            fail("arrivals.hex is shorter than meta.hex says");
        if (checked_reads > 0 && reads_mem[checked_reads - 1] === '1)
            fail("reads.hex is shorter than meta.hex says");
        if (more_sample_resets > 0 && resets_mem[more_sample_resets - 1] === '1)
            fail("sample_resets.hex is shorter than meta.hex says");
        last_deadline = 0;
        for (int i = 0; i < expected_records; i++) begin
            if (longint'(arrivals_mem[i][31:0]) > last_deadline)
                last_deadline = longint'(arrivals_mem[i][31:0]);
        end
        for (int i = 1; i < checked_reads; i++) begin
            if (reads_mem[i][95:76] < reads_mem[i - 1][95:76])
                fail("reads.hex is not in cycle order");
        end
        for (int i = 1; i < expected_records; i++) begin
            if (records_mem[i][31:29] < records_mem[i - 1][31:29])
                fail("records.hex is not in lane order");
        end
        for (int i = 1; i < reg_writes; i++) begin
            if (reg_cycle(i) < reg_cycle(i - 1))
                fail("regs.hex is not in cycle order");
        end
    endtask

    // stimulus

    task automatic drive_samples();
        for (int m = 0; m < sample_cycles; m++) begin
            wait_sample_fall(sample_first + m);
            smp_valid = samples_mem[m][48];
            smp_data = samples_mem[m][6*LANES-1:0];
        end
        wait_sample_fall(sample_first + sample_cycles);
        smp_valid = 1'b0;
        smp_data = '0;
    endtask

    task automatic drive_writes();
        longint refused_first;
        longint refused_last;
        refused_first = -1;
        refused_last = -1;
        if (meta[META_FABRIC_RESET] != 0) begin
            refused_first = meta[META_FABRIC_RESET];
            refused_last = meta[META_FABRIC_RESET] + meta[META_FABRIC_RESET_LENGTH] + WB_RESTART_CYCLES - 1;
        end
        for (int n = 0; n < fabric_cycles; n++) begin
            wait_fabric_fall(fabric_first + n);
            wb_data = writes_mem[n][2*LANES-1:0];
            wb_start = writes_mem[n][16 +: LANES];
            wb_valid = writes_mem[n][24];
            wb_scheduled = writes_mem[n][24];

            // Transfers are offered through the fabric reset and edges 1 to 6 after it, whatever the
            // schedule holds, because the port must refuse every one of them.
            if (n >= refused_first && n <= refused_last && !wb_valid) begin
                wb_valid = 1'b1;
                wb_scheduled = 1'b0;
            end
        end
        wait_fabric_fall(fabric_first + fabric_cycles);
        wb_valid = 1'b0;
        wb_scheduled = 1'b0;
        wb_data = '0;
        wb_start = '0;
    endtask

    // The case's first sample reset, then the short ones of sample_resets.hex in order
    task automatic drive_sample_reset();
        longint start;
        longint length;
        for (int i = -1; i < more_sample_resets; i++) begin
            if (i < 0) begin
                start = meta[META_SAMPLE_RESET];
                length = meta[META_SAMPLE_RESET_LENGTH];
            end else begin
                start = longint'(resets_mem[i][63:32]);
                length = longint'(resets_mem[i][31:0]);
            end
            wait_sample_fall(sample_first + start);
            rst_sample_n = 1'b0;
            wait_sample_fall(sample_first + start + length);
            sample_release_rise_fabric = -1;
            rst_sample_n = 1'b1;
            sample_release_ns = $realtime;
            sample_release_fall = sample_falls;
        end
    endtask

    task automatic drive_fabric_reset();
        longint start;
        start = fabric_first + meta[META_FABRIC_RESET];
        wait_fabric_fall(start);
        rst_fabric_n = 1'b0;
        wait_fabric_fall(start + meta[META_FABRIC_RESET_LENGTH]);
        rst_fabric_n = 1'b1;
    endtask

    task automatic drive_hold();
        wait_fabric_fall(fabric_first + meta[META_HOLD_START]);
        gr_ready = 1'b0;
        wait_fabric_fall(fabric_first + meta[META_HOLD_END]);
        gr_ready = 1'b1;
    endtask

    task automatic run_watchdog();
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s did not end within %0d ns (%0d of %0d records)",
                       test_name, watchdog_ns, got_count, expected_records));
        finish_run();
    endtask

    // port monitor

    logic restarting = 1'b1;
    logic gr_held = 1'b0;
    logic [31:0] gr_held_data = '0;
    real sample_release_ns = 0.0;

    always @(posedge clk_fabric) begin
        if (checks_armed) begin

            // records
            if (gr_held && rst_fabric_n && (gr_valid !== 1'b1 || gr_data !== gr_held_data))
                fail($sformatf("record 0x%08h was withdrawn or changed before it was taken", gr_held_data));
            gr_held = gr_valid === 1'b1 && !gr_ready;
            gr_held_data = gr_data;
            if (gr_valid === 1'b1 && gr_ready) begin
                if ($isunknown(gr_data))
                    fail($sformatf("record with unknown bits: %b", gr_data));
                if (!rst_fabric_n)
                    fail("grade record sent during the fabric reset");
                if (got_count < MAX_RECORDS) begin
                    got_data[got_count] = gr_data;
                    got_rise[got_count] = fabric_rises;
                    got_count++;
                    got_since_reset++;
                end else begin
                    fail("more records than the bench holds");
                end
            end
            if ($isunknown(gr_valid) || $isunknown(wb_ready) || $isunknown(hreadyout) || $isunknown(hresp))
                fail("unknown value on gr_valid, wb_ready, hreadyout or hresp");
            if (scan_out !== '0)
                fail($sformatf("scan_out is 0x%06h in functional mode", scan_out));

            // fabric reset and restart
            if (!rst_fabric_n) begin
                if (wb_ready !== 1'b0)
                    fail("wb_ready is high during the fabric reset");
                if (gr_valid !== 1'b0)
                    fail("gr_valid is high during the fabric reset");
                if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
                    fail("AHB outputs are not idle (ready, OKAY, 0) during the fabric reset");
                fabric_release_rise = -1;
            end else if (fabric_release_rise < 0) begin
                fabric_release_rise = fabric_rises;
            end
            restarting = !rst_fabric_n || fabric_rises - fabric_release_rise < WB_RESTART_CYCLES;
            if (rst_fabric_n && restarting && wb_ready !== 1'b0)
                fail($sformatf("wb_ready is high at edge %0d after the fabric reset", fabric_rises - fabric_release_rise + 1));
            if (rst_fabric_n && fabric_rises - fabric_release_rise == WB_RESTART_CYCLES && wb_ready !== 1'b1)
                fail($sformatf("wb_ready is still low at edge %0d after the fabric reset", WB_RESTART_CYCLES + 1));

            // written bits
            if (flags[FLAG_WB_READY] && wb_scheduled && !restarting && wb_ready !== 1'b1)
                fail("wb_ready is low while the schedule offers a transfer");
            else if (!restarting && wb_ready !== 1'b1)
                fail("wb_ready is low outside the fabric reset and its restart");

            // The first transfer offered after the sample reset must be taken, and the case must offer
            // one within a few cycles of the release.
            if (sample_release_fall >= 0 && sample_release_rise_fabric < 0) begin
                if (wb_valid === 1'b1) begin
                    sample_release_rise_fabric = fabric_rises;
                    if (wb_ready !== 1'b1)
                        fail("the first transfer after the sample reset was refused");
                end else if (rise_time_ns(fabric_rises) > sample_release_ns + 60.0) begin
                    sample_release_rise_fabric = fabric_rises;
                    fail("no transfer is offered within 60 ns of the sample reset's release");
                end
            end
        end
    end

    always @(negedge rst_fabric_n)
        got_since_reset = 0;

    // run control

    task automatic finish_run();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("run %s ended with %0d failures", test_name, failures);
        end
        $finish;
    endtask

    initial begin : main
        longint t0_ps;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.944;
        sample_period_ps = longint'(period_ns * 1000.0 + 0.5);

        if (test_name == "ahb") begin
            sample_cycles = 0;
            fabric_cycles = 0;
            t0_ps = 400_000;
            watchdog_ns = 200_000;
        end else if (test_name == "write_count") begin
            sample_cycles = 0;
            fabric_cycles = 0;
            t0_ps = 400_000;
            watchdog_ns = COUNT_CYCLES_LIMIT * fabric_period_ps / 1000 + 400_000;
        end else begin
            load_case();
            t0_ps = longint'(meta[META_T0_NS]) * 1000;
            watchdog_ns = meta[META_T0_NS]
                          + longint'(sample_cycles) * sample_period_ps / 1000
                          + longint'(fabric_cycles) * fabric_period_ps / 1000
                          + 400_000;
        end
        sample_first = first_edge_at(t0_ps, sample_period_ps);
        fabric_first = first_edge_at(t0_ps, fabric_period_ps);

        fork
            run_sample_clock();
            run_fabric_clock();
            run_watchdog();
        join_none

        // Both resets fall at 1 ns, so that every simulator sees an edge, and rise at 200 ns.
        // The first fabric edge applies them, so the port checks start after it.
        #1;
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        #14;
        checks_armed = 1'b1;
        #185;
        rst_sample_n = 1'b1;
        rst_fabric_n = 1'b1;

        if (test_name == "ahb") begin
            run_ahb_test();
        end else if (test_name == "write_count") begin
            run_write_count_test();
        end else begin
            fork
                drive_samples();
                drive_writes();
            join_none
            if (meta[META_SAMPLE_RESET] != 0)
                fork
                    drive_sample_reset();
                join_none
            if (meta[META_FABRIC_RESET] != 0)
                fork
                    drive_fabric_reset();
                join_none
            if (flags[FLAG_HOLD])
                fork
                    drive_hold();
                join_none
            run_case();
        end
        finish_run();
    end

    // case runs

    int reg_next = 0;

    // Cycle counts before T0 are negative, so the file's unsigned field is widened first.
    function automatic longint reg_cycle(input int index);
        return longint'({44'd0, regs_mem[index][63:44]});
    endfunction

    task automatic write_registers_due(input longint cycle);
        longint due;
        xfer_clear();
        while (reg_next < reg_writes && reg_cycle(reg_next) <= cycle && xfer_count < MAX_TRANSFERS) begin
            due = reg_cycle(reg_next);
            if (cycle - due > 4)
                fail($sformatf("register write due at fabric cycle %0d was issued at %0d", due, cycle));
            void'(add_write(regs_mem[reg_next][43:32], regs_mem[reg_next][31:0]));
            reg_next++;
        end
        ahb_run();
    endtask

    // Register reads that the case checks, at a fabric cycle or at the end of the run

    int read_next = 0;

    function automatic longint read_cycle(input int index);
        return longint'({44'd0, reads_mem[index][95:76]});
    endfunction

    function automatic longint next_checked_read();
        if (read_next < checked_reads && reads_mem[read_next][95:76] != END_OF_RUN)
            return read_cycle(read_next);
        return longint'(1) << 40;
    endfunction

    task automatic compare_reads(input int first, input int count, input string when);
        logic [11:0] addr;
        logic [31:0] mask;
        logic [31:0] value;
        logic [31:0] data;
        for (int i = 0; i < count; i++) begin
            addr = reads_mem[first + i][75:64];
            mask = reads_mem[first + i][63:32];
            value = reads_mem[first + i][31:0];
            data = xfer_rdata[i];
            if (((data ^ value) & mask) !== '0)
                fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", when, addr, data,
                               value, mask));
        end
    endtask

    task automatic checked_reads_due(input longint cycle);
        int first;
        xfer_clear();
        first = read_next;
        while (read_next < checked_reads && reads_mem[read_next][95:76] != END_OF_RUN
               && read_cycle(read_next) <= cycle && xfer_count < MAX_TRANSFERS) begin
            if (cycle - read_cycle(read_next) > READ_LATE_CYCLES)
                fail($sformatf("read due at fabric cycle %0d was issued at %0d", read_cycle(read_next), cycle));
            void'(add_read(reads_mem[read_next][75:64]));
            read_next++;
        end
        ahb_run();
        compare_reads(first, read_next - first, $sformatf("fabric cycle %0d", cycle));
    endtask

    task automatic checked_reads_at_end();
        int first;
        while (read_next < checked_reads && reads_mem[read_next][95:76] != END_OF_RUN) begin
            fail($sformatf("read due at fabric cycle %0d lies beyond the traffic", read_cycle(read_next)));
            read_next++;
        end
        while (read_next < checked_reads) begin
            xfer_clear();
            first = read_next;
            while (read_next < checked_reads && xfer_count < MAX_TRANSFERS) begin
                void'(add_read(reads_mem[read_next][75:64]));
                read_next++;
            end
            ahb_run();
            compare_reads(first, read_next - first, "end of the run");
        end
    endtask

    // the fabric cycle whose rising edge is the first at or after a sample cycle's edge
    function automatic longint fabric_cycle_of_sample(input longint cycle);
        longint edge_ps;
        edge_ps = (sample_first + cycle) * sample_period_ps + sample_period_ps - sample_period_ps / 2;
        return first_edge_at(edge_ps, fabric_period_ps) - fabric_first;
    endfunction

    function automatic longint next_register_write();
        if (reg_next < reg_writes)
            return reg_cycle(reg_next);
        return longint'(1) << 40;
    endfunction

    task automatic calibrate_timestamp();
        logic [31:0] value;
        int slot;
        xfer_clear();
        slot = add_read(ADDR_TIMESTAMP);
        ahb_run();
        value = xfer_rdata[slot];
        timestamp_offset = xfer_done_rise[slot] - longint'(value);
        timestamp_calibrated = 1'b1;
    endtask

    // One step of reading the log: either the write count, or up to four new entries, low word first.
    // A last high-word read names another entry and must still return the capture.
    task automatic log_read_step();
        logic [31:0] count;
        int slots [4];
        int entries;
        int capture_slot;
        if (log_next >= log_known) begin
            ahb_read(ADDR_WRITE_COUNT, count);
            if (count < log_known)
                fail($sformatf("WRITE_COUNT went back from %0d to %0d", log_known, count));
            log_known = count;
            if (log_known - log_next > 200)
                log_next = log_known - 200;
            return;
        end
        entries = 0;
        xfer_clear();
        while (entries < 4 && log_next + entries < log_known) begin
            slots[entries] = add_read(ADDR_LOG + 12'(((log_next + entries) % 256) * 8));
            void'(add_read(ADDR_LOG + 12'(((log_next + entries) % 256) * 8 + 4)));
            entries++;
        end
        capture_slot = add_read(ADDR_LOG + 12'(((log_next + entries + 100) % 256) * 8 + 4));
        ahb_run();
        if (xfer_rdata[capture_slot] !== xfer_rdata[slots[entries - 1] + 1])
            fail($sformatf("high-word read of another entry gave 0x%08h, the capture holds 0x%08h",
                           xfer_rdata[capture_slot], xfer_rdata[slots[entries - 1] + 1]));
        for (int i = 0; i < entries; i++) begin
            if (log_count < MAX_LOG_READS) begin
                log_index[log_count] = int'(log_next + i);
                log_low[log_count] = xfer_rdata[slots[i]];
                log_high[log_count] = xfer_rdata[slots[i] + 1];
                log_count++;
            end
        end
        log_next += entries;
    endtask

    longint stats_open_cycle = -1;
    longint stats_close_cycle = -1;
    int     stats_state = 0;
    int     stats_reopen = 0;

    // One short statistics window, with reads whose address phase comes `delay` cycles after the
    // opening write. Each window opens while the last one still reads frozen, which is when the
    // counts clear and start under a frozen flag that has not yet crossed back.
    task automatic stats_reopen_round(input int delay, input logic check);
        int slots [3];
        logic [31:0] value;
        xfer_clear();
        void'(add_write(ADDR_STATS_CONTROL, 32'd1));
        for (int i = 1; i < delay; i++)
            void'(xfer_add(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_IDLE, 1'b1));
        slots[0] = add_read(ADDR_LANE_TAKEN + 12'(16 * (delay % LANES)));
        slots[1] = add_read(ADDR_STATS_VALID_CYCLES);
        slots[2] = add_read(ADDR_STATS_STATUS);
        void'(add_write(ADDR_STATS_CONTROL, 32'd0));
        ahb_run();
        if (check) begin
            foreach (slots[i]) begin
                if (xfer_rdata[slots[i]] !== '0)
                    fail($sformatf("read 0x%03h at cycle %0d after the statistics window opened gave 0x%08h, expected 0",
                                   xfer_addr[slots[i]], delay + 2 * i, xfer_rdata[slots[i]]));
            end
        end
        poll_stats_frozen(40, value);
        if (value !== 32'd1)
            fail($sformatf("STATS_STATUS reads 0x%08h after a short statistics window closed", value));
    endtask

    int stats_close_open = 0;

    // A window of 100 cycles is closed and opened again with `gap` idle cycles between the two
    // writes, and STATS_STATUS and the counts are read in the 16 cycles after the opening write.
    // The sample side still shows the old window's counts and flags then. Once the short new
    // window has closed, its counts must be its own, which are far below the old window's.
    task automatic stats_close_open_round(input int gap);
        int slots [16];
        logic [31:0] value;
        logic [31:0] cycles;
        logic [31:0] counts [4];
        longint opened;
        longint closed;
        longint bound;
        ahb_write(ADDR_STATS_CONTROL, 32'd1);
        wait_fabric_cycles(100);
        xfer_clear();
        void'(add_write(ADDR_STATS_CONTROL, 32'd0));
        for (int i = 0; i < gap; i++)
            void'(xfer_add(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_IDLE, 1'b1));
        void'(add_write(ADDR_STATS_CONTROL, 32'd1));
        for (int i = 0; i < 8; i++) begin
            slots[2 * i] = add_read(ADDR_STATS_STATUS);
            slots[2 * i + 1] = add_read(ADDR_LANE_TAKEN + 12'(16 * (i % LANES)));
        end
        opened = fabric_cycle_now();
        ahb_run();
        foreach (slots[i]) begin
            if (xfer_rdata[slots[i]] !== '0)
                fail($sformatf("read 0x%03h, %0d reads after a window was closed and opened again %0d cycles apart, gave 0x%08h, expected 0",
                               xfer_addr[slots[i]], i + 1, gap + 1, xfer_rdata[slots[i]]));
        end
        ahb_write(ADDR_STATS_CONTROL, 32'd0);
        closed = fabric_cycle_now();
        poll_stats_frozen(40, value);
        if (value !== 32'd1) begin
            fail($sformatf("STATS_STATUS reads 0x%08h after the reopened window closed", value));
            return;
        end

        // counts of the new window alone
        ahb_read(ADDR_STATS_VALID_CYCLES, cycles);
        bound = ((closed - opened + 4) * 10000) / 6944 + 4;
        if (cycles > bound)
            fail($sformatf("STATS_VALID_CYCLES reads %0d after a window of %0d fabric cycles, above %0d",
                           cycles, closed - opened, bound));
        for (int lane = 0; lane < LANES; lane++) begin
            for (int word = 0; word < 4; word++)
                ahb_read(ADDR_LANE_TAKEN + 12'(16 * lane + 4 * word), counts[word]);
            if (counts[0] > cycles || counts[1] + counts[2] + counts[3] != counts[0])
                fail($sformatf("lane %0d counts %0d taken, %0d graded, %0d skipped, %0d ungraded in a window of %0d valid cycles",
                               lane, counts[0], counts[1], counts[2], counts[3], cycles));
        end
    endtask

    task automatic run_case();
        longint cycle;
        longint reset_start;
        longint reset_end;

        // configuration before traffic
        wait_fabric_cycles(8);
        while (reg_next < reg_writes && reg_cycle(reg_next) == 0) begin
            xfer_clear();
            while (reg_next < reg_writes && reg_cycle(reg_next) == 0 && xfer_count < MAX_TRANSFERS) begin
                void'(add_write(regs_mem[reg_next][43:32], regs_mem[reg_next][31:0]));
                reg_next++;
            end
            ahb_run();
        end
        calibrate_timestamp();
        if (fabric_falls > fabric_first)
            fail($sformatf("configuration writes ran %0d cycles past T0", fabric_falls - fabric_first));

        if (flags[FLAG_STATS]) begin
            stats_open_cycle = fabric_cycle_of_sample(meta[META_STATS_START]);
            stats_close_cycle = fabric_cycle_of_sample(meta[META_STATS_END]);
        end
        reset_start = -1;
        reset_end = -1;
        if (meta[META_FABRIC_RESET] != 0) begin
            reset_start = meta[META_FABRIC_RESET];
            reset_end = reset_start + meta[META_FABRIC_RESET_LENGTH];
        end

        // traffic
        while (fabric_cycle_now() < fabric_cycles) begin
            cycle = fabric_cycle_now();
            if (reset_start >= 0 && cycle >= reset_start - 12 && cycle <= reset_end) begin
                fabric_reset_accesses(reset_start, reset_end);
            end else if (reg_next < reg_writes && reg_cycle(reg_next) <= cycle) begin
                write_registers_due(cycle);
            end else if (read_next < checked_reads && read_cycle(read_next) <= cycle) begin
                checked_reads_due(cycle);
            end else if (flags[FLAG_STATS_REOPEN] && stats_reopen <= 8 && cycle >= 1000 && cycle < stats_open_cycle - 200
                         && next_register_write() > cycle + 60 && next_checked_read() > cycle + 60) begin
                stats_reopen_round(stats_reopen == 0 ? 8 : stats_reopen, stats_reopen > 0);
                stats_reopen++;
            end else if (flags[FLAG_STATS_REOPEN] && stats_reopen > 8 && stats_close_open < 2
                         && cycle < stats_open_cycle - 300
                         && next_register_write() > cycle + 215 && next_checked_read() > cycle + 215) begin
                stats_close_open_round(stats_close_open);
                stats_close_open++;
            end else if (stats_state == 0 && stats_open_cycle >= 0 && cycle >= stats_open_cycle) begin
                ahb_write(ADDR_STATS_CONTROL, 32'd1);
                stats_state = 1;
            end else if (stats_state == 1 && cycle >= stats_open_cycle + 64 && cycle < stats_close_cycle - 8) begin
                expect_read(ADDR_STATS_STATUS, 32'd0, "statistics frozen while the window is open");
                stats_state = 2;
            end else if (stats_state >= 1 && stats_state < 3 && cycle >= stats_close_cycle) begin
                ahb_write(ADDR_STATS_CONTROL, 32'd0);
                stats_state = 3;
            end else if (flags[FLAG_LOG_READS] && next_register_write() > cycle + 24
                         && next_checked_read() > cycle + 24
                         && (reset_start < 0 || cycle < reset_start - 40 || cycle > reset_end)
                         && (stats_open_cycle < 0 || cycle < stats_open_cycle - 24 || cycle > stats_open_cycle)
                         && (stats_close_cycle < 0 || cycle < stats_close_cycle - 24 || cycle > stats_close_cycle)) begin
                log_read_step();
            end else begin
                wait_fabric_fall(fabric_falls + 1);
            end
        end
        if (reg_next < reg_writes)
            fail($sformatf("%0d register writes lie beyond the last fabric cycle", reg_writes - reg_next));
        if (flags[FLAG_STATS] && stats_state < 3)
            fail("the statistics window did not close within the traffic");
        if (flags[FLAG_STATS_REOPEN] && stats_reopen <= 8)
            fail($sformatf("only %0d of 9 short statistics windows ran before the main one", stats_reopen));
        if (flags[FLAG_STATS_REOPEN] && stats_close_open < 2)
            fail($sformatf("only %0d of 2 closed and reopened statistics windows ran before the main one", stats_close_open));

        drain_records();
        if (flags[FLAG_STATS])
            check_statistics();
        check_records();
        checked_reads_at_end();
        if (flags[FLAG_LOG_READS])
            check_log_reads();
    endtask

    // Accesses around a fabric reset: a write while it is asserted, then address phases from edge 1 on.
    task automatic fabric_reset_accesses(input longint reset_start, input longint reset_end);
        wait_fabric_fall(fabric_first + reset_start + 1);
        if (reset_end - reset_start >= 4)
            write_during_reset();
        wait_fabric_fall(fabric_first + reset_end);
        first_cycles_write_lost();
    endtask

    task automatic write_during_reset();
        int slot;
        xfer_clear();
        slot = add_write(ADDR_HEAD_GAP, 32'h0000_0555);
        ahb_run();
        if (xfer_error[slot] !== 1'b0)
            fail("AHB write during the fabric reset got ERROR");
    endtask

    // Address phases at edges 1 and 2 after the release are ignored and edge 3 is the first taken. The
    // two sequences start at the fall before edge 1, so a write is tried at edge 1 in one and at edge 2
    // in the other. HEAD_GAP is used because every lane is disabled until firmware writes again.
    task automatic first_cycles_write_lost();
        int slots [$];
        xfer_clear();
        slots.push_back(add_write(ADDR_HEAD_GAP, 32'h0000_00AA));
        slots.push_back(xfer_add(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b0));
        slots.push_back(add_read(ADDR_ID));
        slots.push_back(add_read(ADDR_HEAD_GAP));
        slots.push_back(add_write(ADDR_HEAD_GAP, 32'h0000_00BB));
        slots.push_back(add_read(ADDR_HEAD_GAP));
        slots.push_back(add_write(ADDR_HEAD_GAP, 32'h0000_0000));
        ahb_run();
        if (xfer_rdata[slots[1]] !== '0 || xfer_waits[slots[1]] != 0 || xfer_error[slots[1]] !== 1'b0)
            fail($sformatf("ID read at edge 2 after the fabric reset gave 0x%08h after %0d wait states, expected 0 at once",
                           xfer_rdata[slots[1]], xfer_waits[slots[1]]));
        if (xfer_rdata[slots[2]] !== ID_VALUE)
            fail($sformatf("ID read at edge 3 after the fabric reset gave 0x%08h", xfer_rdata[slots[2]]));
        if (xfer_rdata[slots[3]] !== '0)
            fail($sformatf("HEAD_GAP written at edge 1 or during the fabric reset reads 0x%08h", xfer_rdata[slots[3]]));
        if (xfer_rdata[slots[5]] !== 32'h0000_00BB)
            fail($sformatf("HEAD_GAP written after the fabric reset reads 0x%08h", xfer_rdata[slots[5]]));
    endtask

    task automatic first_cycles_write_taken();
        int slots [$];
        xfer_clear();
        slots.push_back(xfer_add(ADDR_ID, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b0));
        slots.push_back(add_write(ADDR_HEAD_GAP, 32'h0000_00AA));
        slots.push_back(add_write(ADDR_IDLE_LIMIT, 32'h0000_0011));
        slots.push_back(add_read(ADDR_HEAD_GAP));
        slots.push_back(add_read(ADDR_IDLE_LIMIT));
        slots.push_back(add_write(ADDR_IDLE_LIMIT, 32'h0000_0020));
        ahb_run();
        if (xfer_rdata[slots[0]] !== '0 || xfer_waits[slots[0]] != 0 || xfer_error[slots[0]] !== 1'b0)
            fail($sformatf("ID read at edge 1 after the fabric reset gave 0x%08h after %0d wait states, expected 0 at once",
                           xfer_rdata[slots[0]], xfer_waits[slots[0]]));
        if (xfer_rdata[slots[3]] !== '0)
            fail($sformatf("HEAD_GAP written at edge 2 after the fabric reset reads 0x%08h", xfer_rdata[slots[3]]));
        if (xfer_rdata[slots[4]] !== 32'h0000_0011)
            fail($sformatf("IDLE_LIMIT written at edge 3 after the fabric reset reads 0x%08h", xfer_rdata[slots[4]]));
    endtask

    task automatic drain_records();
        logic [31:0] lost;
        int quiet;
        lost = '0;
        while (longint'(got_count) + longint'(lost) < expected_records
               && fabric_cycle_now() <= last_deadline + DRAIN_MARGIN) begin
            if (flags[FLAG_LOG_READS])
                log_read_step();
            else
                wait_fabric_cycles(64);
            if (flags[FLAG_HOLD])
                ahb_read(ADDR_LOST_COUNT, lost);
        end

        // anything further is an extra record
        quiet = 0;
        while (quiet < 400) begin
            if (flags[FLAG_LOG_READS] && log_next < log_known) begin
                log_read_step();
            end else begin
                wait_fabric_cycles(16);
            end
            quiet += 16;
        end
        if (flags[FLAG_LOG_READS]) begin
            log_read_step();
            while (log_next < log_known)
                log_read_step();
        end
    endtask

    task automatic check_statistics();
        logic [31:0] value;
        logic [31:0] enabled;
        logic [31:0] valid_cycles;
        logic [31:0] counts [LANES][4];
        longint taken_sum;
        int lanes;
        real figure;

        poll_stats_frozen(200, value);
        if (value[0] !== 1'b1) begin
            fail("STATS_STATUS never showed the statistics frozen");
            return;
        end
        ahb_read(ADDR_LANE_ENABLE, enabled);
        ahb_read(ADDR_STATS_VALID_CYCLES, valid_cycles);
        for (int lane = 0; lane < LANES; lane++) begin
            xfer_clear();
            for (int k = 0; k < 4; k++)
                void'(add_read(ADDR_LANE_TAKEN + 12'(16 * lane + 4 * k)));
            ahb_run();
            for (int k = 0; k < 4; k++)
                counts[lane][k] = xfer_rdata[k];
        end

        taken_sum = 0;
        lanes = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (counts[lane][1] + counts[lane][2] + counts[lane][3] != counts[lane][0])
                fail($sformatf("lane %0d: GRADED %0d + SKIPPED %0d + UNGRADED %0d != TAKEN %0d", lane,
                               counts[lane][1], counts[lane][2], counts[lane][3], counts[lane][0]));
            if (counts[lane][0] > valid_cycles)
                fail($sformatf("lane %0d: TAKEN %0d exceeds STATS_VALID_CYCLES %0d", lane, counts[lane][0], valid_cycles));
            if (enabled[lane]) begin
                taken_sum += counts[lane][0];
                lanes++;
            end else if (counts[lane][0] != 0) begin
                fail($sformatf("disabled lane %0d took %0d samples", lane, counts[lane][0]));
            end
        end
        if (lanes == 0 || valid_cycles == 0) begin
            fail($sformatf("no statistics: %0d lanes enabled, %0d valid cycles", lanes, valid_cycles));
            return;
        end
        figure = real'(taken_sum) / (real'(lanes) * real'(valid_cycles));
        $display("statistics: %0d lanes, %0d valid cycles, %0d samples taken", lanes, valid_cycles, taken_sum);
        $display("FIGURE samples_per_lane_cycle %0.4f", figure);
        if (figure < 0.999)
            fail($sformatf("samples_per_lane_cycle %0.4f is below 0.999", figure));
    endtask

    // record checks

    // Each record leaves the grade port within the window that the case derives from the expiry
    // and retirement rules, counted in fabric cycles from T0.
    task automatic check_arrival(input int lane, input int number, input int index, input longint rise);
        longint cycle;
        longint earliest;
        longint latest;
        cycle = rise - 1 - fabric_first;
        earliest = longint'(arrivals_mem[index][63:32]);
        latest = longint'(arrivals_mem[index][31:0]);
        if (cycle < earliest || cycle > latest)
            fail($sformatf("lane %0d record %0d arrived at fabric cycle %0d, outside %0d to %0d", lane, number, cycle,
                           earliest, latest));
    endtask

    // A record of kind RECORD_EITHER may also come as not verified with count and energy 0, which
    // is what a result lost with a sample reset leaves.
    localparam logic [3:0] RECORD_EITHER = 4'd1;

    function automatic logic record_matches(input logic [31:0] got, input logic [67:0] expected, input logic ignore_lost);
        logic [31:0] mask;
        mask = expected[63:32];
        if (ignore_lost)
            mask[LOST_BIT] = 1'b0;
        if (expected[67:64] == RECORD_EITHER && got[31:23] == expected[31:23] && got[22] && got[19:0] == '0)
            return 1'b1;
        return ((got ^ expected[31:0]) & mask) == '0;
    endfunction

    task automatic check_records();
        logic [31:0] write_count;
        logic [31:0] lost_count;
        int first_expected [LANES];
        int expected_count [LANES];
        int lane_got [$];
        int record_lane;
        int missing_total;
        int lost_flags;
        logic ignore_lost;
        int window_low [$];
        int window_high [$];
        int e;
        int position;
        int uncovered;
        logic covered;
        logic lane_failed;

        ahb_read(ADDR_WRITE_COUNT, write_count);
        ahb_read(ADDR_LOST_COUNT, lost_count);
        ignore_lost = flags[FLAG_HOLD];

        for (int lane = 0; lane < LANES; lane++) begin
            first_expected[lane] = 0;
            expected_count[lane] = 0;
        end
        for (int i = expected_records - 1; i >= 0; i--) begin
            record_lane = int'(records_mem[i][31:29]);
            first_expected[record_lane] = i;
            expected_count[record_lane]++;
        end
        for (int i = 0; i < got_count; i++) begin
            record_lane = int'(got_data[i][31:29]);
            if (record_lane >= LANES)
                fail($sformatf("record 0x%08h names lane %0d", got_data[i], record_lane));
        end

        missing_total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            e = 0;
            position = -1;
            lane_failed = 1'b0;
            lane_got.delete();
            for (int i = 0; i < got_count; i++)
                if (int'(got_data[i][31:29]) == lane)
                    lane_got.push_back(i);
            for (int k = 0; k < lane_got.size(); k++) begin
                if (ignore_lost) begin
                    // a received record must be the next expected one or a later one
                    while (e < expected_count[lane]
                           && !record_matches(got_data[lane_got[k]], records_mem[first_expected[lane] + e], 1'b1)) begin
                        window_low.push_back(position);
                        window_high.push_back(lane_got[k]);
                        missing_total++;
                        e++;
                    end
                end
                if (e >= expected_count[lane]) begin
                    fail($sformatf("lane %0d: unexpected record 0x%08h, record %0d of the lane, at %0.1f ns",
                                   lane, got_data[lane_got[k]], k, rise_time_ns(got_rise[lane_got[k]])));
                    lane_failed = 1'b1;
                    break;
                end
                if (!record_matches(got_data[lane_got[k]], records_mem[first_expected[lane] + e], ignore_lost)) begin
                    fail($sformatf("lane %0d record %0d: got 0x%08h, expected 0x%08h under mask 0x%08h, at %0.1f ns",
                                   lane, e, got_data[lane_got[k]], records_mem[first_expected[lane] + e][31:0],
                                   records_mem[first_expected[lane] + e][63:32],
                                   rise_time_ns(got_rise[lane_got[k]])));
                    lane_failed = 1'b1;
                    break;
                end
                check_arrival(lane, e, first_expected[lane] + e, got_rise[lane_got[k]]);
                position = lane_got[k];
                e++;
            end
            if (e < expected_count[lane]) begin
                if (ignore_lost) begin
                    for (int k = e; k < expected_count[lane]; k++) begin
                        window_low.push_back(position);
                        window_high.push_back(got_count - 1);
                        missing_total++;
                    end
                end else if (!lane_failed) begin
                    fail($sformatf("lane %0d: %0d of %0d records arrived", lane, lane_got.size(), expected_count[lane]));
                end
            end
        end

        // lost records and the flag that marks them
        if (lost_count != missing_total)
            fail($sformatf("LOST_COUNT is %0d, but %0d records are missing", lost_count, missing_total));
        if (write_count != got_since_reset + lost_count)
            fail($sformatf("WRITE_COUNT is %0d, but %0d records were sent and %0d lost since the fabric reset",
                           write_count, got_since_reset, lost_count));
        lost_flags = 0;
        for (int i = 0; i < got_count; i++) begin
            if (got_data[i][LOST_BIT]) begin
                lost_flags++;
                covered = 1'b0;
                foreach (window_low[w]) begin
                    if (window_low[w] < i && i <= window_high[w])
                        covered = 1'b1;
                end
                if (!covered)
                    fail($sformatf("record 0x%08h has the lost flag, but no record was lost just before it", got_data[i]));
            end
        end
        uncovered = 0;
        foreach (window_low[w]) begin
            covered = window_low[w] >= window_high[w];
            for (int i = window_low[w] + 1; i <= window_high[w]; i++) begin
                if (got_data[i][LOST_BIT])
                    covered = 1'b1;
            end
            if (!covered)
                uncovered++;
        end
        if (uncovered > 0)
            fail($sformatf("%0d lost records are not followed by a record with the lost flag", uncovered));
        if (flags[FLAG_HOLD]) begin
            if (missing_total == 0)
                fail("holding gr_ready lost no records");
            if (lost_flags != (missing_total > 0 ? 1 : 0))
                fail($sformatf("%0d records carry the lost flag after one hold of gr_ready", lost_flags));
        end
        $display("records: %0d expected, %0d received, %0d lost, WRITE_COUNT %0d", expected_records, got_count,
                 lost_count, write_count);
    endtask

    // Log entries were read in write order, and the grade port sends them in that order too, so entry n
    // is the n-th record received.
    task automatic check_log_reads();
        logic [31:0] now;
        logic [31:0] previous_stamp;
        longint written;
        int index;
        if (log_count == 0) begin
            fail("no log entries were read");
            return;
        end
        ahb_read(ADDR_TIMESTAMP, now);
        previous_stamp = '0;
        for (int i = 0; i < log_count; i++) begin
            index = log_index[i];
            if (index >= got_count) begin
                fail($sformatf("log entry %0d (0x%08h) never appeared on gr_data", index, log_low[i]));
                continue;
            end
            if (log_low[i][LOST_BIT] !== 1'b0)
                fail($sformatf("log entry %0d has the lost flag set", index));
            if ((log_low[i] & ~(32'd1 << LOST_BIT)) !== (got_data[index] & ~(32'd1 << LOST_BIT)))
                fail($sformatf("log entry %0d holds 0x%08h, but record %0d sent was 0x%08h", index, log_low[i],
                               index, got_data[index]));
            if (i > 0 && log_high[i] < previous_stamp)
                fail($sformatf("log entry %0d has timestamp %0d, earlier than the entry before (%0d)", index,
                               log_high[i], previous_stamp));
            if (log_high[i] > now)
                fail($sformatf("log entry %0d has timestamp %0d, later than TIMESTAMP %0d", index, log_high[i], now));
            written = longint'(log_high[i]) + timestamp_offset;
            if (timestamp_calibrated && (written > got_rise[index] + 1 || got_rise[index] - written > 512))
                fail($sformatf("log entry %0d was stamped at fabric cycle %0d but sent at %0d", index, written,
                               got_rise[index]));
            previous_stamp = log_high[i];
        end
        $display("log: %0d entries read and checked", log_count);
    endtask

    // AHB run

    typedef struct {
        logic [11:0] addr;
        logic [31:0] mask;
        logic [31:0] reset;
    } register_t;

    register_t writable [$];
    register_t readonly [$];

    function automatic void build_register_table();
        writable = '{
            '{12'h004, 32'((1 << LANES) - 1), 32'h0000_0000},
            '{12'h008, 32'h0000_1FFF, 32'h0000_0000},
            '{12'h00C, 32'h0000_01FF, 32'h0000_0000},
            '{12'h010, 32'h0000_1FFF, 32'h0000_0000},
            '{12'h014, 32'h0000_00FF, 32'h0000_0020},
            '{12'h018, 32'h00FF_FFFF, 32'h0000_0000},
            '{12'h01C, 32'h0000_001F, 32'h0000_0000},
            '{12'h020, 32'h0000_00FF, 32'h0000_0040},
            '{12'h024, 32'h0000_03FF, 32'h0000_03FF},
            '{12'h028, 32'h0000_00FF, 32'h0000_00FF},
            '{12'h02C, 32'h0000_1FFF, 32'h0000_07AE},
            '{12'h030, 32'h0000_0FFF, 32'h0000_0A80},
            '{12'h034, 32'h0000_001F, 32'h0000_0004},
            '{12'h038, 32'h0000_03FF, 32'h0000_0000},
            '{12'h03C, 32'h0000_03FF, 32'h0000_0000},
            '{12'h040, 32'h0000_03FF, 32'h0000_0000},
            '{12'h044, 32'h0000_03FF, 32'h0000_0000},
            '{12'h048, 32'h0000_03FF, 32'h0000_0000},
            '{12'h070, 32'h0000_0001, 32'h0000_0000}
        };
        readonly = '{
            '{12'h000, 32'hFFFF_FFFF, ID_VALUE},
            '{12'h060, 32'hFFFF_FFFF, 32'h0000_0000},
            '{12'h064, 32'hFFFF_FFFF, 32'h0000_0000},
            '{12'h06C, 32'hFFFF_FFFF, 32'h0000_0000},
            '{12'h078, 32'hFFFF_FFFF, 32'h0000_0000}
        };
        for (int lane = 0; lane < LANES; lane++) begin
            readonly.push_back('{ADDR_LANE_STATUS + 12'(4 * lane), 32'hFFFF_FFFF, 32'h0000_0000});
            for (int k = 0; k < 4; k++)
                readonly.push_back('{ADDR_LANE_TAKEN + 12'(16 * lane + 4 * k), 32'hFFFF_FFFF, 32'h0000_0000});
        end
    endfunction

    task automatic check_reset_values(input string when);
        int slots [$];
        logic [31:0] value;
        xfer_clear();
        foreach (writable[i])
            slots.push_back(add_read(writable[i].addr));
        ahb_run();
        foreach (writable[i]) begin
            value = xfer_rdata[slots[i]];
            if (value !== writable[i].reset)
                fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value is 0x%08h", when, writable[i].addr,
                               value, writable[i].reset));
        end
        slots.delete();
        xfer_clear();
        foreach (readonly[i])
            slots.push_back(add_read(readonly[i].addr));
        void'(add_read(ADDR_LOG + 12'h004));
        void'(add_read(ADDR_LOG + 12'h7FC));
        void'(add_read(ADDR_STATS_STATUS));
        ahb_run();
        if (xfer_rdata[xfer_count - 3] !== '0 || xfer_rdata[xfer_count - 2] !== '0)
            fail($sformatf("%s: the log capture reads 0x%08h and 0x%08h", when, xfer_rdata[xfer_count - 3],
                           xfer_rdata[xfer_count - 2]));
        foreach (readonly[i]) begin
            value = xfer_rdata[slots[i]];
            if (value !== readonly[i].reset)
                fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value is 0x%08h", when, readonly[i].addr,
                               value, readonly[i].reset));
        end
        value = xfer_rdata[xfer_count - 1];
        if (value !== '0)
            fail($sformatf("%s: STATS_STATUS reads 0x%08h", when, value));
    endtask

    task automatic check_read_write();
        logic [31:0] patterns [4];
        int slots [4];
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA};
        foreach (writable[i]) begin

            // each write is followed at once by a read of the same register
            xfer_clear();
            for (int p = 0; p < 4; p++) begin
                void'(add_write(writable[i].addr, patterns[p]));
                slots[p] = add_read(writable[i].addr);
            end
            void'(add_write(writable[i].addr, writable[i].reset));
            ahb_run();
            for (int p = 0; p < 4; p++) begin
                if (xfer_rdata[slots[p]] !== (patterns[p] & writable[i].mask))
                    fail($sformatf("register 0x%03h: wrote 0x%08h, read 0x%08h", writable[i].addr, patterns[p],
                                   xfer_rdata[slots[p]]));
            end
        end

        // every register holds its own value, so no two share a decode
        xfer_clear();
        foreach (writable[i])
            void'(add_write(writable[i].addr, 32'(i + 1)));
        foreach (writable[i])
            slots[0] = add_read(writable[i].addr);
        foreach (writable[i])
            void'(add_write(writable[i].addr, writable[i].reset));
        ahb_run();
        foreach (writable[i]) begin
            if (xfer_rdata[writable.size() + i] !== (32'(i + 1) & writable[i].mask))
                fail($sformatf("register 0x%03h reads 0x%08h after every register was written", writable[i].addr,
                               xfer_rdata[writable.size() + i]));
        end

        // read-only registers ignore writes
        foreach (readonly[i]) begin
            xfer_clear();
            void'(add_write(readonly[i].addr, 32'hFFFF_FFFF));
            slots[0] = add_read(readonly[i].addr);
            ahb_run();
            if (xfer_rdata[slots[0]] !== readonly[i].reset)
                fail($sformatf("read-only register 0x%03h changed to 0x%08h", readonly[i].addr, xfer_rdata[slots[0]]));
        end
    endtask

    task automatic check_unmapped();
        logic [11:0] holes [$];
        int slot;
        holes = '{12'h04C, 12'h05C, 12'h07C, 12'h0A0, 12'h0FC, 12'h180, 12'h400, 12'h7FC};
        foreach (holes[i]) begin
            xfer_clear();
            void'(add_write(holes[i], 32'hFFFF_FFFF));
            slot = add_read(holes[i]);
            ahb_run();
            if (xfer_rdata[slot] !== '0)
                fail($sformatf("unmapped address 0x%03h reads 0x%08h", holes[i], xfer_rdata[slot]));
        end
    endtask

    task automatic check_sizes();
        int slots [$];
        logic [11:0] addr;

        // reads of every size return the whole word
        xfer_clear();
        for (int b = 0; b < 4; b++)
            slots.push_back(xfer_add(ADDR_ID + 12'(b), 1'b0, '0, 3'd0, HTRANS_NONSEQ, 1'b1));
        for (int h = 0; h < 2; h++)
            slots.push_back(xfer_add(ADDR_ID + 12'(2 * h), 1'b0, '0, 3'd1, HTRANS_NONSEQ, 1'b1));
        slots.push_back(xfer_add(ADDR_IDLE_LIMIT + 12'd1, 1'b0, '0, 3'd0, HTRANS_NONSEQ, 1'b1));
        ahb_run();
        foreach (slots[i]) begin
            if (i < 6 && xfer_rdata[slots[i]] !== ID_VALUE)
                fail($sformatf("read of ID at 0x%03h size %0d gave 0x%08h", xfer_addr[slots[i]], xfer_size[slots[i]],
                               xfer_rdata[slots[i]]));
        end
        if (xfer_rdata[slots[6]] !== 32'd32)
            fail($sformatf("byte read of IDLE_LIMIT gave 0x%08h", xfer_rdata[slots[6]]));

        // writes that are not word sized give ERROR and change nothing
        xfer_clear();
        void'(xfer_add(ADDR_HEAD_GAP, 1'b1, 32'h0000_0123, 3'd0, HTRANS_NONSEQ, 1'b1));
        void'(xfer_add(ADDR_HEAD_GAP, 1'b1, 32'h0000_0123, 3'd1, HTRANS_NONSEQ, 1'b1));
        void'(xfer_add(ADDR_HEAD_GAP, 1'b1, 32'h0000_0123, 3'd3, HTRANS_NONSEQ, 1'b1));
        void'(xfer_add(ADDR_IDLE_LIMIT + 12'd1, 1'b1, 32'h0000_5500, 3'd0, HTRANS_NONSEQ, 1'b1));
        void'(xfer_add(ADDR_IDLE_LIMIT + 12'd2, 1'b1, 32'h0055_0000, 3'd1, HTRANS_NONSEQ, 1'b1));
        slots.delete();
        slots.push_back(add_read(ADDR_HEAD_GAP));
        slots.push_back(add_read(ADDR_IDLE_LIMIT));
        ahb_run();
        if (xfer_rdata[slots[0]] !== 32'd0 || xfer_rdata[slots[1]] !== 32'd32)
            fail($sformatf("writes that are not word sized changed HEAD_GAP (0x%08h) or IDLE_LIMIT (0x%08h)",
                           xfer_rdata[slots[0]], xfer_rdata[slots[1]]));

        // log: wait states, and ERROR on every write
        xfer_clear();
        slots.delete();
        for (int entry = 0; entry < 256; entry += 85) begin
            addr = ADDR_LOG + 12'(8 * entry);
            void'(add_read(addr));
            void'(add_read(addr + 12'd4));
            void'(add_read(addr + 12'd4));
        end
        void'(xfer_add(ADDR_LOG + 12'd2, 1'b0, '0, 3'd1, HTRANS_NONSEQ, 1'b1));
        void'(xfer_add(ADDR_LOG + 12'd7, 1'b0, '0, 3'd0, HTRANS_NONSEQ, 1'b1));
        slots.push_back(add_read(ADDR_LOG + 12'h10));
        void'(add_write(ADDR_LOG, 32'h1234_5678));
        slots.push_back(add_read(ADDR_ID));
        void'(add_write(ADDR_LOG + 12'h7FC, 32'h1234_5678));
        void'(xfer_add(ADDR_LOG + 12'h10, 1'b1, 32'h1234_5678, 3'd0, HTRANS_NONSEQ, 1'b1));
        void'(add_write(ADDR_LOG + 12'h10, 32'h1234_5678));
        slots.push_back(add_read(ADDR_LOG + 12'h10));
        void'(add_write(ADDR_HEAD_GAP, 32'h0000_0042));
        void'(add_read(ADDR_LOG + 12'h14));
        slots.push_back(add_read(ADDR_HEAD_GAP));
        void'(add_write(ADDR_HEAD_GAP, 32'h0000_0000));
        ahb_run();
        if (xfer_rdata[slots[1]] !== ID_VALUE)
            fail($sformatf("ID read right after an ERROR response gave 0x%08h", xfer_rdata[slots[1]]));
        if (xfer_rdata[slots[2]] !== xfer_rdata[slots[0]])
            fail($sformatf("log entry 2 read 0x%08h before writes to the log and 0x%08h after", xfer_rdata[slots[0]],
                           xfer_rdata[slots[2]]));
        if (xfer_rdata[slots[3]] !== 32'h0000_0042)
            fail($sformatf("HEAD_GAP written between log reads reads 0x%08h", xfer_rdata[slots[3]]));
    endtask

    task automatic check_idle_transfers();
        int slot;
        xfer_clear();
        void'(xfer_add(ADDR_LANE_ENABLE, 1'b1, 32'hFFFF_FFFF, 3'd2, HTRANS_IDLE, 1'b1));
        void'(xfer_add(ADDR_LOG, 1'b1, 32'hFFFF_FFFF, 3'd2, HTRANS_IDLE, 1'b1));
        void'(xfer_add(ADDR_LOG, 1'b0, '0, 3'd2, HTRANS_IDLE, 1'b1));
        void'(xfer_add(ADDR_HEAD_GAP, 1'b1, 32'hFFFF_FFFF, 3'd2, HTRANS_BUSY, 1'b1));
        void'(xfer_add(ADDR_LOG, 1'b0, '0, 3'd2, HTRANS_BUSY, 1'b1));
        slot = add_read(ADDR_LANE_ENABLE);
        void'(add_read(ADDR_HEAD_GAP));
        ahb_run();
        if (xfer_rdata[slot] !== '0 || xfer_rdata[slot + 1] !== '0)
            fail($sformatf("an IDLE or BUSY transfer wrote a register (0x%08h, 0x%08h)", xfer_rdata[slot],
                           xfer_rdata[slot + 1]));

        // SEQ is taken as NONSEQ
        xfer_clear();
        void'(xfer_add(ADDR_HEAD_GAP, 1'b1, 32'h0000_0321, 3'd2, HTRANS_SEQ, 1'b1));
        slot = xfer_add(ADDR_HEAD_GAP, 1'b0, '0, 3'd2, HTRANS_SEQ, 1'b1);
        void'(add_write(ADDR_HEAD_GAP, 32'h0000_0000));
        ahb_run();
        if (xfer_rdata[slot] !== 32'h0000_0321)
            fail($sformatf("SEQ write and read of HEAD_GAP gave 0x%08h", xfer_rdata[slot]));
    endtask

    task automatic check_timestamp();
        int first;
        int second;
        int third;
        longint step;
        xfer_clear();
        first = add_read(ADDR_TIMESTAMP);
        second = add_read(ADDR_TIMESTAMP);
        for (int i = 0; i < 5; i++)
            void'(add_read(ADDR_ID));
        third = add_read(ADDR_TIMESTAMP);
        ahb_run();
        step = longint'(xfer_rdata[second]) - longint'(xfer_rdata[first]);
        if (step != xfer_done_rise[second] - xfer_done_rise[first])
            fail($sformatf("TIMESTAMP advanced by %0d in one cycle", step));
        step = longint'(xfer_rdata[third]) - longint'(xfer_rdata[second]);
        if (step != xfer_done_rise[third] - xfer_done_rise[second])
            fail($sformatf("TIMESTAMP advanced by %0d in %0d cycles", step, xfer_done_rise[third] - xfer_done_rise[second]));
    endtask

    task automatic check_statistics_idle();
        logic [31:0] value;
        ahb_write(ADDR_STATS_CONTROL, 32'd1);
        wait_fabric_cycles(20);
        expect_read(ADDR_STATS_STATUS, 32'd0, "statistics while running");
        ahb_write(ADDR_STATS_CONTROL, 32'd0);
        poll_stats_frozen(50, value);
        if (value !== 32'd1)
            fail($sformatf("STATS_STATUS reads 0x%08h after the window closed", value));
        expect_read(ADDR_STATS_VALID_CYCLES, 32'd0, "valid cycles with no samples");
    endtask

    // A statistics window over samples on every lane, closed or still open when a fabric reset
    // comes. The sample side keeps its frozen flags and counts through that reset.
    task automatic stats_window_before_reset(input logic close);
        logic [31:0] value;
        ahb_write(ADDR_LANE_ENABLE, 32'((1 << LANES) - 1));
        wait_sample_fall(sample_falls + 1);
        smp_valid = 1'b1;
        ahb_write(ADDR_STATS_CONTROL, 32'd1);
        wait_fabric_cycles(300);
        if (close) begin
            ahb_write(ADDR_STATS_CONTROL, 32'd0);
            poll_stats_frozen(50, value);
            if (value !== 32'd1)
                fail($sformatf("STATS_STATUS reads 0x%08h after a window over samples closed", value));
            ahb_read(ADDR_STATS_VALID_CYCLES, value);
            if (value == 0 || value > 500)
                fail($sformatf("STATS_VALID_CYCLES reads %0d after a window of 300 fabric cycles", value));
            ahb_read(ADDR_LANE_TAKEN, value);
            if (value == 0)
                fail("LANE_TAKEN(0) reads 0 after a window over samples");
        end
        wait_sample_fall(sample_falls + 1);
        smp_valid = 1'b0;
    endtask

    // Until a window opened after the fabric reset closes, the statistics read 0.
    task automatic check_stats_after_fabric_reset(input int cycles);
        int slots [$];
        wait_fabric_cycles(cycles);
        xfer_clear();
        slots.push_back(add_read(ADDR_STATS_STATUS));
        slots.push_back(add_read(ADDR_STATS_VALID_CYCLES));
        for (int lane = 0; lane < LANES; lane++)
            slots.push_back(add_read(ADDR_LANE_TAKEN + 12'(16 * lane)));
        ahb_run();
        foreach (slots[i]) begin
            if (xfer_rdata[slots[i]] !== '0)
                fail($sformatf("read 0x%03h %0d cycles after the fabric reset gave 0x%08h, expected 0",
                               xfer_addr[slots[i]], cycles, xfer_rdata[slots[i]]));
        end
    endtask

    task automatic check_sample_reset_alone();
        logic [31:0] status;
        int polls;

        // written bits keep flowing while the sample side is in reset
        wait_sample_fall(sample_falls + 1);
        rst_sample_n = 1'b0;
        wait_fabric_cycles(1);
        wb_valid = 1'b1;
        polls = 0;
        status = '0;
        while (status[8] !== 1'b1 && polls < 20) begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end
        if (status !== 32'h0000_0100)
            fail($sformatf("STATUS reads 0x%08h during the sample reset", status));
        wait_sample_fall(sample_falls + 1);
        sample_release_fall = -1;
        sample_release_rise_fabric = -1;
        rst_sample_n = 1'b1;
        sample_release_ns = $realtime;
        sample_release_fall = sample_falls;
        polls = 0;
        while (status[8] !== 1'b0 && polls < 20) begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end
        if (status !== 32'h0000_0000)
            fail($sformatf("STATUS reads 0x%08h after the sample reset", status));
        if (sample_release_rise_fabric < 0)
            fail("the first fabric cycle after the sample reset was not checked");
        wb_valid = 1'b0;
    endtask

    // The reset port acts without a clock edge, so STATUS must show the sample side in reset
    // while clk_sample is stopped, and clear again once the clock runs and the port is released.
    task automatic check_sample_reset_stopped_clock();
        logic [31:0] status;
        int polls;
        wait_sample_fall(sample_falls + 1);
        sample_clock_stopped = 1'b1;
        wait_fabric_cycles(4);
        expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS with clk_sample stopped");
        rst_sample_n = 1'b0;
        polls = 0;
        status = '0;
        while (status[8] !== 1'b1 && polls < 8) begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end
        if (status !== 32'h0000_0100)
            fail($sformatf("STATUS reads 0x%08h in a sample reset with clk_sample stopped", status));
        sample_clock_stopped = 1'b0;
        wait_sample_fall(sample_falls + 4);
        rst_sample_n = 1'b1;
        polls = 0;
        while (status[8] !== 1'b0 && polls < 20) begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end
        if (status !== 32'h0000_0000)
            fail($sformatf("STATUS reads 0x%08h after the sample reset with a stopped clock", status));
    endtask

    task automatic check_fabric_reset_alone(input logic write_first);
        int slot;

        // settings away from their reset values
        xfer_clear();
        void'(add_write(ADDR_LANE_ENABLE, 32'h0000_0021));
        void'(add_write(ADDR_HEAD_GAP, 32'h0000_0123));
        void'(add_write(ADDR_IDLE_LIMIT, 32'h0000_0007));
        void'(add_write(ADDR_SYNC_PATTERN, 32'h00AB_CDEF));
        void'(add_write(ADDR_TAP_INIT4, 32'h0000_0234));
        void'(add_read(ADDR_LOG + 12'h28));
        ahb_run();

        // A low-word read is cut short by the reset, which ends it at once with OKAY and 0.
        xfer_clear();
        slot = xfer_add(ADDR_LOG + 12'h30, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b0);
        fork
            begin
                wait_fabric_fall(fabric_falls + 2);
                rst_fabric_n = 1'b0;
                wb_valid = 1'b1;
            end
        join_none
        ahb_run();
        if (xfer_waits[slot] != 1 || xfer_error[slot] !== 1'b0 || xfer_rdata[slot] !== '0)
            fail($sformatf("a log read cut by the fabric reset took %0d wait states and gave %s 0x%08h",
                           xfer_waits[slot], xfer_error[slot] ? "ERROR" : "OKAY", xfer_rdata[slot]));

        wait_fabric_cycles(2);
        write_during_reset();
        wait_fabric_cycles(3);
        rst_fabric_n = 1'b1;
        if (write_first)
            first_cycles_write_lost();
        else
            first_cycles_write_taken();
        wait_fabric_cycles(10);
        wb_valid = 1'b0;
        check_reset_values("after the fabric reset");
    endtask

    task automatic check_log_capture();
        int slots [$];
        xfer_clear();
        void'(add_read(ADDR_LOG + 12'h050));
        slots.push_back(add_read(ADDR_LOG + 12'h054));
        slots.push_back(add_read(ADDR_LOG + 12'h0A4));
        slots.push_back(add_read(ADDR_LOG + 12'h7FC));
        ahb_run();
        if (xfer_rdata[slots[1]] !== xfer_rdata[slots[0]] || xfer_rdata[slots[2]] !== xfer_rdata[slots[0]])
            fail("a high-word read did not return the capture of the last low-word read");
    endtask

    // Shift mode with both clock ports on the fabric clock, as a tester drives them. Every scan_out
    // must follow its scan_in after a fixed number of edges, at most one chain length. The RTL and
    // the synthesized netlist pass scan_in straight through the output gate, and the final netlist
    // through its stitched chain. Shifting scrambles every flop, so the port checks stop here and
    // nothing follows in the run.
    localparam int SCAN_MAX_DELAY = 400;
    localparam int SCAN_COMPARED = 200;

    task automatic check_scan_shift();
        logic [SCAN_CHAINS-1:0] pattern [SCAN_MAX_DELAY + SCAN_COMPARED];
        logic [SCAN_CHAINS-1:0] seen [SCAN_MAX_DELAY + SCAN_COMPARED];
        int delay [SCAN_CHAINS];
        int lowest;
        int highest;
        logic matched;

        checks_armed = 1'b0;
        sample_clock_stopped = 1'b1;
        wait_fabric_cycles(2);
        clocks_joined = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        for (int n = 0; n < SCAN_MAX_DELAY + SCAN_COMPARED; n++) begin
            pattern[n] = SCAN_CHAINS'({$urandom, $urandom});
            scan_in = pattern[n];
            wait_fabric_cycles(1);
            seen[n] = scan_out;
        end

        lowest = SCAN_MAX_DELAY;
        highest = 0;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            delay[chain] = -1;
            for (int d = 0; d <= SCAN_MAX_DELAY && delay[chain] < 0; d++) begin
                matched = 1'b1;
                for (int n = SCAN_MAX_DELAY; n < SCAN_MAX_DELAY + SCAN_COMPARED && matched; n++) begin
                    if (seen[n][chain] !== pattern[n - d][chain])
                        matched = 1'b0;
                end
                if (matched)
                    delay[chain] = d;
            end
            if (delay[chain] < 0) begin
                fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d shift cycles", chain, chain,
                               SCAN_MAX_DELAY));
            end else begin
                lowest = delay[chain] < lowest ? delay[chain] : lowest;
                highest = delay[chain] > highest ? delay[chain] : highest;
            end
        end
        $display("scan: %0d chains, scan_out follows scan_in after %0d to %0d shift cycles", SCAN_CHAINS, lowest,
                 highest);
    endtask

    // Log counters past bit 23, in a run of its own that takes 2^24 fabric cycles. HEAD_GAP and
    // GAP_TOLERANCE keep their reset value 0 and the sample side is held in reset, so every lane
    // closes each start as not verified in the second cycle after it. With a start every third
    // cycle the collection chain writes a record to the log every second cycle. gr_ready stays
    // low, so almost every record is overwritten and counted as lost.
    localparam longint COUNT_TARGET = longint'(1) << 23;
    localparam longint COUNT_CYCLES_LIMIT = (longint'(1) << 24) + (longint'(1) << 20);
    localparam int COUNT_POLL_CYCLES = 1 << 16;

    logic count_traffic = 1'b0;

    task automatic drive_start_every_third_cycle();
        longint n;
        n = 0;
        wb_start = '1;
        while (count_traffic) begin
            wb_valid = n % 3 == 0;
            wb_scheduled = wb_valid;
            wait_fabric_cycles(1);
            n++;
        end
        wb_valid = 1'b0;
        wb_scheduled = 1'b0;
        wb_start = '0;
    endtask

    task automatic run_write_count_test();
        logic [31:0] written;
        logic [31:0] previous;
        logic [31:0] lost;
        longint cycles;
        int quiet;
        int received;

        wait_fabric_cycles(8);
        ahb_write(ADDR_LANE_ENABLE, 32'((1 << LANES) - 1));
        gr_ready = 1'b0;
        rst_sample_n = 1'b0;
        sample_clock_stopped = 1'b1;
        count_traffic = 1'b1;
        fork
            drive_start_every_third_cycle();
        join_none

        cycles = 0;
        written = '0;
        previous = '0;
        while (longint'(written) < COUNT_TARGET + 1024 && cycles < COUNT_CYCLES_LIMIT && written >= previous) begin
            previous = written;
            wait_fabric_cycles(COUNT_POLL_CYCLES);
            cycles += COUNT_POLL_CYCLES;
            ahb_read(ADDR_WRITE_COUNT, written);
        end
        if (written < previous)
            fail($sformatf("WRITE_COUNT went back from %0d to %0d", previous, written));
        count_traffic = 1'b0;
        wait_fabric_cycles(64);
        $display("write_count: WRITE_COUNT %0d after about %0d fabric cycles", written, cycles);
        if (longint'(written) < COUNT_TARGET)
            fail($sformatf("WRITE_COUNT reads %0d after %0d fabric cycles, expected at least %0d", written, cycles,
                           COUNT_TARGET));

        // every record written is sent or lost once the port drains the log
        gr_ready = 1'b1;
        received = got_count;
        quiet = 0;
        while (quiet < 400) begin
            wait_fabric_cycles(16);
            quiet = (got_count == received) ? quiet + 16 : 0;
            received = got_count;
        end
        ahb_read(ADDR_WRITE_COUNT, written);
        ahb_read(ADDR_LOST_COUNT, lost);
        if (longint'(lost) < COUNT_TARGET)
            fail($sformatf("LOST_COUNT reads %0d, expected at least %0d", lost, COUNT_TARGET));
        if (written != got_since_reset + lost)
            fail($sformatf("WRITE_COUNT is %0d, but %0d records were sent and %0d lost", written, got_since_reset,
                           lost));
        $display("write_count: WRITE_COUNT %0d, LOST_COUNT %0d, %0d records sent", written, lost, got_since_reset);
    endtask

    task automatic run_ahb_test();
        build_register_table();
        wait_fabric_cycles(8);
        check_idle_transfers();
        check_reset_values("after reset");
        check_timestamp();
        check_read_write();
        check_unmapped();
        check_sizes();
        check_statistics_idle();
        check_sample_reset_alone();
        check_sample_reset_stopped_clock();
        stats_window_before_reset(1'b1);
        check_fabric_reset_alone(1'b1);
        check_stats_after_fabric_reset(2000);
        check_timestamp();
        stats_window_before_reset(1'b0);
        check_fabric_reset_alone(1'b0);
        check_stats_after_fabric_reset(2000);
        check_statistics_idle();
        check_log_capture();
        check_scan_shift();
    endtask

endmodule
