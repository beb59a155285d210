`timescale 1ns/1ps
// Shift test of every scan chain of the routed netlist
module scan_shift_tb;

    // chain table of the netlist under test
    `include "scan_chains.svh"

    localparam int MARGIN = 512;
    localparam int RESET_CYCLES = 4;
    localparam int REPORT_LIMIT = 5;

    function automatic int longest_chain();
        int longest = 0;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            if (CHAIN_LENGTH[i] > longest) begin
                longest = CHAIN_LENGTH[i];
            end
        end
        return longest;
    endfunction

    localparam int PATTERN_LENGTH = longest_chain() + MARGIN;

    // clocks
    real core_period = 9.615;
    real bus_period = 16.666;
    logic clk_core = 1'b0;
    logic HCLK = 1'b0;
    logic core_running = 1'b1;
    logic bus_running = 1'b1;

    initial begin
        void'($value$plusargs("core_period_ns=%f", core_period));
        #(core_period / 2.0);
        while (core_running) begin
            clk_core = ~clk_core;
            #(core_period / 2.0);
        end
    end

    initial begin
        void'($value$plusargs("bus_period_ns=%f", bus_period));
        #(bus_period / 2.0);
        while (bus_running) begin
            HCLK = ~HCLK;
            #(bus_period / 2.0);
        end
    end

    // shift mode: scan enable and test mode from the start, functional inputs idle
    logic rst_core_n = 1'b0;
    logic HRESETn = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAIN_COUNT-1:0] scan_in = '0;
    wire [CHAIN_COUNT-1:0] scan_out;

    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;
    wire irq;
    wire rect_fsync;
    wire rect_lsync;
    wire rect_valid;
    wire [7:0] rect_left_pixel;
    wire [7:0] rect_right_pixel;

    sydney_sre dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .HCLK             (HCLK),
        .HRESETn          (HRESETn),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .isp_fsync        (1'b0),
        .isp_lsync        (1'b0),
        .isp_valid        (1'b0),
        .isp_left_pixel   (8'h00),
        .isp_right_pixel  (8'h00),
        .rect_fsync       (rect_fsync),
        .rect_lsync       (rect_lsync),
        .rect_valid       (rect_valid),
        .rect_left_pixel  (rect_left_pixel),
        .rect_right_pixel (rect_right_pixel),
        .ahb_hsel         (1'b0),
        .ahb_haddr        (12'h000),
        .ahb_htrans       (2'b00),
        .ahb_hwrite       (1'b0),
        .ahb_hsize        (3'b010),
        .ahb_hburst       (3'b000),
        .ahb_hprot        (4'h0),
        .ahb_hwdata       (32'h0),
        .ahb_hready       (1'b1),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .irq              (irq)
    );

    // both resets once, released on a falling edge of their own clock
    logic core_released = 1'b0;
    logic bus_released = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(negedge clk_core);
        core_released = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(negedge HCLK);
        HRESETn = 1'b1;
        repeat (2) @(negedge HCLK);
        bus_released = 1'b1;
    end

    // Each chain samples its output and then drives its next input bit on the falling edge of
    // its clock, so the output at falling edge m must be the bit driven at edge m - length.
    logic [CHAIN_COUNT-1:0] chain_done = '0;
    int compared [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns [CHAIN_COUNT];
    int ones [CHAIN_COUNT];
    int zeros [CHAIN_COUNT];

    for (genvar i = 0; i < CHAIN_COUNT; i++) begin : gen_chain
        wire shift_clock = (CHAIN_CLOCK[i] == 0) ? clk_core : HCLK;
        wire released = (CHAIN_CLOCK[i] == 0) ? core_released : bus_released;
        logic sent [PATTERN_LENGTH];

        initial begin
            logic expected;
            logic observed;

            compared[i] = 0;
            mismatches[i] = 0;
            unknowns[i] = 0;
            ones[i] = 0;
            zeros[i] = 0;
            wait (released === 1'b1);

            for (int m = 0; m < PATTERN_LENGTH; m++) begin
                @(negedge shift_clock);
                observed = scan_out[i];
                if (m >= CHAIN_LENGTH[i]) begin
                    expected = sent[m - CHAIN_LENGTH[i]] ^ CHAIN_INVERTED[i];
                    compared[i]++;
                    if ($isunknown(observed)) begin
                        unknowns[i]++;
                    end else if (observed) begin
                        ones[i]++;
                    end else begin
                        zeros[i]++;
                    end
                    if (observed !== expected) begin
                        mismatches[i]++;
                        if (mismatches[i] <= REPORT_LIMIT) begin
                            $display("chain %0d: shift %0d, scan_out %b, expected %b", i, m, observed, expected);
                        end
                    end
                end
                sent[m] = 1'($urandom);
                scan_in[i] = sent[m];
            end
            chain_done[i] = 1'b1;
        end
    end

    // The shift takes PATTERN_LENGTH cycles of the slower clock, so a run still going after
    // four times that has hung.
    initial begin
        #1;
        #(4.0 * PATTERN_LENGTH * ((core_period > bus_period) ? core_period : bus_period));
        $display("SCAN SHIFT FAIL: no verdict after %0t, chains done %b", $time, chain_done);
        $error("scan shift timed out");
        $finish;
    end

    // verdict
    initial begin
        int failed;
        int flops;

        wait (&chain_done);
        core_running = 1'b0;
        bus_running = 1'b0;
        failed = 0;
        flops = 0;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            string clock_name;
            string verdict;

            clock_name = (CHAIN_CLOCK[i] == 0) ? "clk_core" : "HCLK";
            verdict = "ok";
            if (ones[i] == 0 || zeros[i] == 0) begin
                verdict = "stuck";
            end else if (mismatches[i] > 0 || unknowns[i] > 0) begin
                verdict = "wrong";
            end
            if (verdict != "ok") begin
                failed++;
            end
            flops += CHAIN_LENGTH[i];
            $display("chain %0d  %s  %0d flops  %0d bits compared  %0d mismatches  %0d unknown  %0d ones  %0d zeros  %s",
                     i, clock_name, CHAIN_LENGTH[i], compared[i], mismatches[i], unknowns[i], ones[i], zeros[i], verdict);
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits shifted into each", CHAIN_COUNT, flops, PATTERN_LENGTH);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
            $error("scan shift failed on %0d chains", failed);
        end
        $finish;
    end

endmodule
