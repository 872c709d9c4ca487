`timescale 1ns/10ps

// Shift-mode flush of every scan chain in the placed netlist
module scan_shift_tb;

    localparam int CHAINS = 24;
    localparam int MAX_LENGTH = 400;
    localparam int MAX_REPORTS = 20;

    // both clock ports come from one tester source in shift mode, 40 ns
    logic clock = 1'b0;
    logic rst_sample_n = 1'b1;
    logic rst_fabric_n = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire               unused_wb_ready;
    wire               unused_gr_valid;
    wire  [31:0]       unused_gr_data;
    wire               unused_hreadyout;
    wire               unused_hresp;
    wire  [31:0]       unused_hrdata;

    ambriza_raw dut (
        .clk_sample  (clock),
        .clk_fabric  (clock),
        .rst_sample_n(rst_sample_n),
        .rst_fabric_n(rst_fabric_n),
        .smp_valid   (1'b0),
        .smp_data    (36'd0),
        .wb_valid    (1'b0),
        .wb_ready    (unused_wb_ready),
        .wb_data     (12'd0),
        .wb_start    (6'd0),
        .gr_valid    (unused_gr_valid),
        .gr_ready    (1'b0),
        .gr_data     (unused_gr_data),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd2),
        .hburst      (3'd0),
        .hprot       (4'd0),
        .hmastlock   (1'b0),
        .hready      (1'b1),
        .hwdata      (32'd0),
        .hreadyout   (unused_hreadyout),
        .hresp       (unused_hresp),
        .hrdata      (unused_hrdata),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // chain lengths and each position's reset port (0 none, 1 rst_sample_n, 2 rst_fabric_n),
    // traced from the netlist
    logic [11:0] lengths [0:CHAINS-1];
    logic [3:0]  resets [0:CHAINS*MAX_LENGTH-1];
    int          longest;

    // expected content of every chain, position 0 next to scan_in
    logic        model [0:CHAINS*MAX_LENGTH-1];

    int          cycle = 0;
    int          seed = 1;
    string       phase;
    int          compared [0:CHAINS-1];
    int          mismatches [0:CHAINS-1];
    int          reports = 0;

    function automatic logic held_in_reset(input int chain, input int position);
        case (resets[chain * MAX_LENGTH + position])
            4'd1:    return !rst_sample_n;
            4'd2:    return !rst_fabric_n;
            default: return 1'b0;
        endcase
    endfunction

    // an asserted port clears its flops at once, without a clock
    task automatic apply_resets();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < lengths[chain]; position++) begin
                if (held_in_reset(chain, position)) begin
                    model[chain * MAX_LENGTH + position] = 1'b0;
                end
            end
        end
    endtask

    task automatic check_outputs();
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected = model[chain * MAX_LENGTH + lengths[chain] - 1];
            if (expected !== 1'bx) begin
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (reports < MAX_REPORTS) begin
                        $display("FAIL scan chain %0d: scan_out is %b in cycle %0d (%s), expected %b",
                                 chain, scan_out[chain], cycle, phase, expected);
                    end
                    reports++;
                end
            end
        end
        if (reports >= MAX_REPORTS) begin
            $display("SCAN SHIFT FAIL: stopped after %0d mismatches", reports);
            $fatal(1);
        end
    endtask

    // One shift cycle: check the tails, drive scan_in, rising edge at +10 ns, falling at +30 ns.
    task automatic shift(input logic [CHAINS-1:0] bits);
        check_outputs();
        scan_in = bits;
        #10;
        clock = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = lengths[chain] - 1; position >= 0; position--) begin
                if (held_in_reset(chain, position)) begin
                    model[chain * MAX_LENGTH + position] = 1'b0;
                end else if (position == 0) begin
                    model[chain * MAX_LENGTH] = bits[chain];
                end else begin
                    model[chain * MAX_LENGTH + position] = model[chain * MAX_LENGTH + position - 1];
                end
            end
        end
        #20;
        clock = 1'b0;
        #10;
        cycle++;
    endtask

    task automatic shift_flush(input int count);
        for (int step = 0; step < count; step++) begin
            shift({CHAINS{cycle[1]}});
        end
    endtask

    task automatic shift_random(input int count);
        logic [CHAINS-1:0] bits;
        for (int step = 0; step < count; step++) begin
            bits = $random(seed);
            shift(bits);
        end
    endtask

    initial begin
        string lengths_file;
        string resets_file;

        if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("resets=%s", resets_file)) begin
            $display("FAIL scan setup: +lengths= and +resets= must name the traced chain files");
            $fatal(1);
        end
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 'x;
        end
        $readmemh(lengths_file, lengths);
        $readmemh(resets_file, resets);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
                $display("FAIL scan setup: chain %0d has no traced length in %s", chain, lengths_file);
                $fatal(1);
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
        for (int index = 0; index < CHAINS * MAX_LENGTH; index++) begin
            model[index] = 1'bx;
        end
        #10;

        // Ports inactive: the flush pattern, a random one and the flush again pass
        // every chain, so each scan_out must repeat its scan_in after the chain's length.
        phase = "resets inactive";
        shift_flush(longest);
        shift_random(longest);
        shift_flush(longest);

        // Ports asserted: the bypass hands each port straight to its domain's flops, which
        // hold 0 while it is low, and the other domain's chains keep shifting. After the
        // release the chains must shift at once, with no synchronizer delay.
        phase = "rst_sample_n asserted";
        rst_sample_n = 1'b0;
        apply_resets();
        #1;
        shift_flush(longest / 2);
        phase = "both resets asserted";
        rst_fabric_n = 1'b0;
        apply_resets();
        #1;
        shift_random(longest / 2);
        phase = "after the resets";
        rst_sample_n = 1'b1;
        rst_fabric_n = 1'b1;
        #1;
        shift_random(longest);
        shift_flush(longest);
        check_outputs();

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: %3d flops, %4d bits compared, %0d mismatches",
                     chain, lengths[chain], compared[chain], mismatches[chain]);
            if (compared[chain] < 4 * lengths[chain]) begin
                $display("FAIL scan chain %0d: only %0d bits compared", chain, compared[chain]);
                reports++;
            end
        end
        if (reports != 0) begin
            $display("SCAN SHIFT FAIL: %0d mismatches in %0d cycles", reports, cycle);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 40 ns", CHAINS, cycle);
        $finish;
    end

endmodule
