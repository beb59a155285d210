`timescale 1ns/1ps
// Self-checking testbench of sydney_sre
module sydney_sre_tb;

    import sre_model_pkg::*;

    // register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00c;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] ADDR_EXTRINSICS = 12'h020;
    localparam logic [11:0] ADDR_FOCAL = 12'h040;
    localparam logic [11:0] ADDR_CX = 12'h044;
    localparam logic [11:0] ADDR_CY = 12'h048;
    localparam logic [11:0] ADDR_DAMPING = 12'h050;
    localparam logic [11:0] ADDR_EPSILON = 12'h054;
    localparam logic [11:0] ADDR_PIVOT_MIN = 12'h058;
    localparam logic [11:0] ADDR_MAX_STEP = 12'h05c;
    localparam logic [11:0] ADDR_TEXTURE_GATE = 12'h060;
    localparam logic [11:0] ADDR_MIN_RESIDUALS = 12'h064;
    localparam logic [11:0] ADDR_FRAME_ROWS = 12'h068;
    localparam logic [11:0] ADDR_ANGLES = 12'h080;
    localparam logic [11:0] ADDR_SOLVER_STATUS = 12'h08c;
    localparam logic [11:0] ADDR_RESIDUAL_COUNT = 12'h090;
    localparam logic [11:0] ADDR_FRAME_COUNT = 12'h094;
    localparam logic [11:0] ADDR_LINE_PERIOD = 12'h098;
    localparam logic [11:0] ADDR_DROPPED_FRAMES = 12'h09c;
    localparam logic [11:0] ADDR_CLAMPS = 12'h0a0;
    localparam logic [11:0] ADDR_H_LEFT = 12'h0c0;
    localparam logic [11:0] ADDR_H_RIGHT = 12'h100;

    localparam int STATUS_CORE_RESET = 0;
    localparam int STATUS_COPY_BUSY = 1;
    localparam int STATUS_CORE_READY = 2;
    localparam int STATUS_ENVELOPE_BIT = 3;

    localparam int IRQ_FRAME_DONE = 0;
    localparam int IRQ_SOLVER_REJECT = 1;
    localparam int IRQ_FRAME_DROPPED = 2;
    localparam int IRQ_ENVELOPE = 3;

    // frame timing of the bench
    localparam int LINE_PERIOD = 1800;
    localparam int ROWS = 16;
    localparam int RECT_DELAY = 33;
    localparam int OUT_OFFSET = 24;
    localparam int TAIL_LINES = 6;
    localparam int SOLVER_CYCLES = 20000;
    localparam int WORKLOAD_BLANKING = TAIL_LINES * LINE_PERIOD + SOLVER_CYCLES;
    localparam int BUILD_WAIT = 2500;

    // Pass 0 of output row 4 starts 57 cycles after the line sync of input row 9. The frame sent right
    // behind a frame cut here starts in the core 4 cycles after the cut, at pass time 751: the last
    // pixel of strip 46, after the burst itself has ended. The cut stays clear of the burst, because a
    // frame start inside it stretches the burst to 753 pixels, and one before it starts the burst on
    // an empty remap front end.
    localparam int ABANDON_CUT = 804;

    localparam int CORE_RESET_HCLK = 3;
    localparam int BUS_RESET_HCLK = 2;
    localparam real DRIVE_DELAY = 1.0;

    // The model forms the sums exactly as the design does. Its FP32 solve must match the design to
    // the bit, and its double solve must stay within 1e-5 rad of that. An angle error of 1e-5 rad
    // moves no source pixel by more than 0.008 pixel (720 x 1e-5 + 240^2 / 720 x 1e-5), half a step
    // of the 6-bit blend fraction, while FP32 rounding of the damped 3x3 solve stays near 1e-7 rad.
    localparam real ANGLE_TOLERANCE = 1.0e-5;

    // H registers against a double-precision build, in pixels of source coordinate
    localparam real HOMOGRAPHY_TOLERANCE = 0.01;

    localparam int SCENE_TEXTURE = 0;
    localparam int SCENE_FLAT = 1;
    localparam int SCENE_HORIZON = 2;

    localparam int GAPS_NONE = 0;
    localparam int GAPS_SPREAD = 1;
    localparam int GAPS_RANDOM = 2;

    // host settings
    typedef struct {
        logic [191:0] extrinsics;
        logic [15:0] focal;
        logic [15:0] cx;
        logic [15:0] cy;
        logic [31:0] damping;
        logic [31:0] epsilon;
        logic [31:0] pivot_min;
        logic [31:0] max_step;
        logic [15:0] texture_gate;
        logic [15:0] min_residuals;
        logic [8:0] frame_rows;
        bit calib_enable;
    } settings_t;

    typedef struct {
        int kind;
        int seed;
        angles_t left_error;
        angles_t right_error;
        real horizon;
    } scene_t;

    typedef struct {
        longint cycle;
        logic [3:0] irq_bits;
        logic [95:0] angles;
        logic [7:0] solver_status;
        int residual_count;
        int frame_count;
        int line_period;
        int dropped_frames;
        int reach_left;
        int reach_right;
        int edge_left;
        int edge_right;
        homography_t h_left;
        homography_t h_right;
    } report_t;

    // loads and commits in order of completion
    typedef struct {
        longint cycle;
        angles_t left;
        angles_t right;
        bit envelope;
        real focal;
        real cx;
        real cy;
    } load_event_t;

    typedef struct {
        longint cycle;
        settings_t settings;
    } commit_event_t;

    // One frame sent by the ISP, with what came out of the block for it
    class frame_record;
        int number;
        int rows;
        int rows_sent;
        int blank_rows;
        int cut_cycle;
        int restart_gap;
        int line_period;
        int first_line;
        int gap_mode;
        bit expect_accept;
        sre_image source_left;
        sre_image source_right;
        longint fsync_cycle;
        longint lsync_cycle[$];
        sre_image out_left;
        sre_image out_right;
        int rows_seen;
        longint row_cycle[$];
        int textured;
        int accepted;
        int accepted_partial;

        function new(int frame_number, int frame_rows, int sent_rows);
            number = frame_number;
            rows = frame_rows;
            rows_sent = sent_rows;
            blank_rows = 0;
            cut_cycle = 0;
            restart_gap = 2;
            line_period = LINE_PERIOD;
            first_line = 0;
            gap_mode = GAPS_NONE;
            expect_accept = 1'b1;
            source_left = new(sent_rows);
            source_right = new(sent_rows);
            out_left = new(frame_rows + 8);
            out_right = new(frame_rows + 8);
            rows_seen = 0;
        endfunction
    endclass

    // ports
    logic clk_core;
    logic rst_core_n;
    logic HCLK;
    logic HRESETn;
    logic scan_en;
    logic test_mode;
    logic [7:0] scan_in;
    wire [7:0] scan_out;
    logic isp_fsync;
    logic isp_lsync;
    logic isp_valid;
    logic [7:0] isp_left_pixel;
    logic [7:0] isp_right_pixel;
    wire rect_fsync;
    wire rect_lsync;
    wire rect_valid;
    wire [7:0] rect_left_pixel;
    wire [7:0] rect_right_pixel;
    logic ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic ahb_hwrite;
    logic [2:0] ahb_hsize;
    logic [2:0] ahb_hburst;
    logic [3:0] ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic ahb_hready;
    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;
    wire irq;

    sydney_sre dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .HCLK             (HCLK),
        .HRESETn          (HRESETn),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .isp_fsync        (isp_fsync),
        .isp_lsync        (isp_lsync),
        .isp_valid        (isp_valid),
        .isp_left_pixel   (isp_left_pixel),
        .isp_right_pixel  (isp_right_pixel),
        .rect_fsync       (rect_fsync),
        .rect_lsync       (rect_lsync),
        .rect_valid       (rect_valid),
        .rect_left_pixel  (rect_left_pixel),
        .rect_right_pixel (rect_right_pixel),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hburst       (ahb_hburst),
        .ahb_hprot        (ahb_hprot),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .irq              (irq)
    );

    // bench state
    string test_name;
    real core_period;
    real hclk_period;
    int errors;
    string fail_context;
    int context_errors[string];
    longint core_cycle;
    longint watchdog_limit;
    bit check_core_outputs;
    bit check_bus_outputs;
    bit ahb_busy;
    bit reader_enabled;
    int frame_number;
    int irq_seen[4];
    longint drop_irq_cycles[$];
    report_t reports[$];
    load_event_t load_history[$];
    bit prediction_valid;
    real prediction_tolerance;
    angles_t prediction;
    commit_event_t commit_history[$];
    frame_record expected_outputs[$];
    frame_record current_output;
    settings_t staged;
    int report_claimed;
    real worst_pixels_per_cycle;
    int textured_total;
    int measured_total;

    // failures and the end of a run
    function automatic void fail(string message);
        errors++;
        if (fail_context != "") begin
            message = {fail_context, ": ", message};
            if (context_errors.exists(fail_context)) begin
                context_errors[fail_context]++;
            end else begin
                context_errors[fail_context] = 1;
            end
        end
        if (errors <= 60) begin
            $display("ERROR [%0d] at cycle %0d: %s", errors, core_cycle, message);
        end
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", core_cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed in test %s", errors, test_name);
            $display("BENCH FAIL");
            $error("sydney_sre_tb: %0d checks failed", errors);
        end
        $finish;
    endtask

    // clocks
    initial begin
        core_period = 9.615;
        hclk_period = 16.666;
        if ($value$plusargs("period_ns=%f", core_period)) begin
            $display("clk_core period %f ns", core_period);
        end
        clk_core = 1'b0;
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        HCLK = 1'b0;
        #(3.1);
        forever begin
            #(hclk_period / 2.0);
            HCLK = ~HCLK;
        end
    end

    initial begin
        core_cycle = 0;
    end

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // watchdog
    always @(posedge clk_core) begin
        if (core_cycle > watchdog_limit) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
            finish_run();
        end
    end

    // Output checks that hold in every cycle
    always @(posedge clk_core) begin
        if (check_core_outputs) begin
            if ($isunknown({rect_valid, rect_fsync, rect_lsync})) begin
                fail($sformatf("unknown rect control outputs valid=%b fsync=%b lsync=%b", rect_valid, rect_fsync, rect_lsync));
            end
            if (rect_valid !== 1'b1 && (rect_left_pixel !== 8'h00 || rect_right_pixel !== 8'h00)) begin
                fail($sformatf("rect pixels %h %h while rect_valid is low", rect_left_pixel, rect_right_pixel));
            end
        end
    end

    always @(posedge HCLK) begin
        if (check_bus_outputs) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
                fail($sformatf("unknown bus outputs hreadyout=%b hresp=%b irq=%b", ahb_hreadyout, ahb_hresp, irq));
            end
            if (HRESETn === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                fail($sformatf("hreadyout=%b hresp=%b outside reset", ahb_hreadyout, ahb_hresp));
            end
        end
    end

    // Rectified output monitor
    int out_column;
    bit out_in_burst;
    longint out_burst_start;
    bit out_orphan_reported;
    bit output_open;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            current_output = null;
            output_open = 1'b0;
            out_in_burst = 1'b0;
        end else if (rect_valid === 1'b1) begin
            if (rect_lsync === 1'b1) begin
                if (out_in_burst) begin
                    fail($sformatf("rect_lsync after %0d pixels of a burst", out_column));
                end
                if (rect_fsync === 1'b1) begin
                    if (expected_outputs.size() == 0) begin
                        fail("rect_fsync with no accepted frame expected");
                        current_output = null;
                        output_open = 1'b0;
                    end else begin
                        current_output = expected_outputs.pop_front();
                        output_open = 1'b1;
                    end
                end else if (!output_open && !out_orphan_reported) begin
                    fail("rect_lsync of a row with no frame start");
                    out_orphan_reported = 1'b1;
                end
                out_column = 0;
                out_in_burst = 1'b1;
                out_burst_start = core_cycle;
                if (current_output != null) begin
                    current_output.row_cycle.push_back(core_cycle);
                end
            end else if (!out_in_burst) begin
                fail("rect_valid outside a burst");
            end
            if (rect_fsync === 1'b1 && rect_lsync !== 1'b1) begin
                fail("rect_fsync without rect_lsync");
            end
            if (out_in_burst) begin
                if (current_output != null && current_output.rows_seen < current_output.rows + 8) begin
                    current_output.out_left.set(out_column, current_output.rows_seen, rect_left_pixel);
                    current_output.out_right.set(out_column, current_output.rows_seen, rect_right_pixel);
                end
                out_column++;
                if (out_column == WIDTH) begin
                    real ratio;

                    out_in_burst = 1'b0;
                    ratio = real'(WIDTH) / real'(core_cycle - out_burst_start + 1);
                    if (ratio < worst_pixels_per_cycle) begin
                        worst_pixels_per_cycle = ratio;
                    end
                    if (current_output != null) begin
                        current_output.rows_seen++;
                    end
                end
            end
        end else begin
            if (rect_fsync === 1'b1 || rect_lsync === 1'b1) begin
                fail("rect sync while rect_valid is low");
            end
            if (out_in_burst && check_core_outputs) begin
                fail($sformatf("gap in a burst after %0d pixels", out_column));
                out_in_burst = 1'b0;
            end
        end
    end

    // Every run of rect_valid, with the cycle of its first pixel; the restart run holds each to WIDTH cycles
    bit burst_watch;
    int burst_length;
    longint burst_starts[$];

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            burst_length = 0;
        end else if (rect_valid === 1'b1) begin
            if (burst_length == 0) begin
                burst_starts.push_back(core_cycle);
            end
            burst_length++;
        end else if (burst_length > 0) begin
            if (burst_watch && burst_length != WIDTH) begin
                fail($sformatf("rect_valid burst from cycle %0d lasted %0d cycles, expected %0d", burst_starts[burst_starts.size() - 1], burst_length, WIDTH));
            end
            burst_length = 0;
        end
    end

    // Inputs change a little after the clock edge, so no simulator can race them against the sampling edge
    task automatic core_edge();
        @(posedge clk_core);
        #(DRIVE_DELAY);
    endtask

    task automatic bus_edge();
        @(posedge HCLK);
        #(DRIVE_DELAY);
    endtask

    // AHB master
    task automatic bus_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
    endtask

    // Hand-driven sequences take the bus when the master process is idle
    task automatic bus_lock();
        while (ahb_busy || bus_queue.size() > 0) begin
            @(posedge HCLK);
        end
        ahb_busy = 1'b1;
    endtask

    // One process serves every transfer in turn, so its code stands once
    class bus_request;
        logic [11:0] address;
        bit write;
        logic [31:0] wdata;
        logic [2:0] size;
        logic [1:0] trans;
        logic [31:0] rdata;
    endclass

    bus_request bus_queue[$];
    int bus_done;
    event bus_requested;
    event bus_completed;

    initial begin
        bus_request request;

        bus_done = 0;
        forever begin
            while (bus_queue.size() == 0 || ahb_busy) begin
                @(bus_requested or posedge HCLK);
            end
            ahb_busy = 1'b1;
            request = bus_queue[0];
            bus_edge();
            ahb_hsel = 1'b1;
            ahb_haddr = request.address;
            ahb_htrans = request.trans;
            ahb_hwrite = request.write;
            ahb_hsize = request.size;
            ahb_hburst = 3'd0;
            bus_edge();
            bus_idle();
            ahb_hwdata = request.write ? request.wdata : 32'hdead_beef;
            @(negedge HCLK);
            request.rdata = ahb_hrdata;
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                fail($sformatf("transfer at %h ended with hreadyout=%b hresp=%b", request.address, ahb_hreadyout, ahb_hresp));
            end
            @(posedge HCLK);
            void'(bus_queue.pop_front());
            bus_done++;
            ahb_busy = 1'b0;
            -> bus_completed;
        end
    end

    task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans, output logic [31:0] rdata);
        bus_request request;
        int target;

        request = new;
        request.address = address;
        request.write = write;
        request.wdata = wdata;
        request.size = size;
        request.trans = trans;
        target = bus_done + bus_queue.size() + 1;
        bus_queue.push_back(request);
        -> bus_requested;
        while (bus_done < target) begin
            @(bus_completed);
        end
        rdata = request.rdata;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;

        ahb_transfer(address, 1'b1, data, 3'd2, 2'b10, unused);
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
        ahb_transfer(address, 1'b0, 32'h0, 3'd2, 2'b10, data);
    endtask

    task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] data;

        ahb_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
        end
    endtask

    // Narrow write with the data on its own byte lanes
    task automatic ahb_write_narrow(logic [11:0] address, logic [31:0] data, logic [2:0] size);
        logic [31:0] unused;

        ahb_transfer(address, 1'b1, data, size, 2'b10, unused);
    endtask

    // Resets
    task automatic randomize_inputs();
        isp_fsync = 1'($urandom);
        isp_lsync = 1'($urandom);
        isp_valid = 1'($urandom);
        isp_left_pixel = 8'($urandom);
        isp_right_pixel = 8'($urandom);
        ahb_hsel = 1'($urandom);
        ahb_haddr = 12'($urandom);
        ahb_htrans = 2'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'($urandom);
        ahb_hburst = 3'($urandom);
        ahb_hprot = 4'($urandom);
        ahb_hwdata = $urandom;
        scan_in = 8'($urandom);
    endtask

    task automatic isp_idle();
        isp_fsync = 1'b0;
        isp_lsync = 1'b0;
        isp_valid = 1'b0;
        isp_left_pixel = 8'h00;
        isp_right_pixel = 8'h00;
    endtask

    // The core reset is asserted without a clock, so a burst in progress ends before the next edge
    task automatic expect_reset_at_once();
        if (core_cycle > 0 && rect_valid === 1'b1) begin
            fork
                begin
                    #(0.5);
                    if (rect_valid !== 1'b0 || rect_left_pixel !== 8'h00 || rect_right_pixel !== 8'h00) begin
                        fail($sformatf("rect_valid %b and pixels %h %h half a nanosecond into the core reset", rect_valid, rect_left_pixel, rect_right_pixel));
                    end
                end
            join_none
        end
    endtask

    // Both resets at the length of the longer one; HRESETn is released on an HCLK edge
    task automatic reset_both(bit random_inputs);
        if (random_inputs) begin
            randomize_inputs();
        end
        #(1.3);
        expect_reset_at_once();
        rst_core_n = 1'b0;
        HRESETn = 1'b0;
        repeat (2) @(posedge clk_core);
        check_core_outputs = 1'b1;
        check_bus_outputs = 1'b1;
        repeat (CORE_RESET_HCLK) @(posedge HCLK);
        #(2.2);
        rst_core_n = 1'b1;
        bus_edge();
        HRESETn = 1'b1;
        bus_idle();
        ahb_hready = 1'b1;
        isp_idle();
        scan_in = 8'h00;
        current_output = null;
        output_open = 1'b0;
        expected_outputs.delete();
        load_history.delete();
        report_claimed = -1;
        prediction_valid = 1'b0;
        commit_history.delete();
        reports.delete();
    endtask

    // Core reset alone, asynchronous at both ends, at its minimum length
    task automatic reset_core();
        #(DRIVE_DELAY);
        expect_reset_at_once();
        rst_core_n = 1'b0;
        repeat (CORE_RESET_HCLK) @(posedge HCLK);
        #(1.7);
        rst_core_n = 1'b1;
    endtask

    // Settings
    function automatic settings_t default_settings();
        settings_t s;

        s.extrinsics = '0;
        s.focal = 16'h2d00;
        s.cx = 16'h1778;
        s.cy = 16'h0ef8;
        s.damping = 32'h3c23d70a;
        s.epsilon = 32'h3f800000;
        s.pivot_min = 32'h3a83126f;
        s.max_step = 32'h3a03126f;
        s.texture_gate = 16'h0100;
        s.min_residuals = 16'h0040;
        s.frame_rows = 9'(ROWS);
        s.calib_enable = 1'b0;
        return s;
    endfunction

    function automatic void set_angles(inout settings_t s, input angles_t left, input angles_t right);
        s.extrinsics[31:0] = real_to_fp32(left.roll);
        s.extrinsics[63:32] = real_to_fp32(left.pitch);
        s.extrinsics[95:64] = real_to_fp32(left.yaw);
        s.extrinsics[127:96] = real_to_fp32(right.roll);
        s.extrinsics[159:128] = real_to_fp32(right.pitch);
        s.extrinsics[191:160] = real_to_fp32(right.yaw);
    endfunction

    function automatic angles_t make_angles(real roll, real pitch, real yaw);
        angles_t a;

        a.roll = roll;
        a.pitch = pitch;
        a.yaw = yaw;
        return a;
    endfunction

    function automatic angles_t extrinsic_angles(settings_t s, int camera);
        return make_angles(fp32_to_real(s.extrinsics[96 * camera +: 32]), fp32_to_real(s.extrinsics[96 * camera + 32 +: 32]), fp32_to_real(s.extrinsics[96 * camera + 64 +: 32]));
    endfunction

    function automatic solver_config_t solver_settings(settings_t s);
        solver_config_t c;

        c.calib_enable = s.calib_enable;
        c.focal_q4 = s.focal;
        c.cx_q4 = s.cx;
        c.cy_q4 = s.cy;
        c.focal = q12_4_to_real(s.focal);
        c.cx = q12_4_to_real(s.cx);
        c.cy = q12_4_to_real(s.cy);
        c.damping = fp32_to_real(s.damping);
        c.epsilon = fp32_to_real(s.epsilon);
        c.pivot_min = fp32_to_real(s.pivot_min);
        c.max_step = fp32_to_real(s.max_step);
        c.min_residuals = s.min_residuals;
        return c;
    endfunction

    function automatic int rows_of(settings_t s);
        if (s.frame_rows < 16) begin
            return 16;
        end
        if (s.frame_rows > 480) begin
            return 480;
        end
        return s.frame_rows;
    endfunction

    task automatic program_settings(settings_t s);
        for (int i = 0; i < 6; i++) begin
            ahb_write(ADDR_EXTRINSICS + 12'(4 * i), s.extrinsics[32 * i +: 32]);
        end
        ahb_write(ADDR_FOCAL, 32'(s.focal));
        ahb_write(ADDR_CX, 32'(s.cx));
        ahb_write(ADDR_CY, 32'(s.cy));
        ahb_write(ADDR_DAMPING, s.damping);
        ahb_write(ADDR_EPSILON, s.epsilon);
        ahb_write(ADDR_PIVOT_MIN, s.pivot_min);
        ahb_write(ADDR_MAX_STEP, s.max_step);
        ahb_write(ADDR_TEXTURE_GATE, 32'(s.texture_gate));
        ahb_write(ADDR_MIN_RESIDUALS, 32'(s.min_residuals));
        ahb_write(ADDR_FRAME_ROWS, 32'(s.frame_rows));
        staged = s;
    endtask

    task automatic wait_status(int bit_index, bit value, int limit, string what);
        logic [31:0] status;
        int polls;

        polls = 0;
        ahb_read(ADDR_STATUS, status);
        while (status[bit_index] !== value && polls < limit) begin
            repeat (4) @(posedge HCLK);
            ahb_read(ADDR_STATUS, status);
            polls++;
        end
        if (status[bit_index] !== value) begin
            fail($sformatf("%s: STATUS bit %0d still %b after %0d polls", what, bit_index, status[bit_index], polls));
        end
    endtask

    // The core's view of a load: clamped angles, the ENVELOPE flag and the build intrinsics
    function automatic void note_load(settings_t s);
        load_event_t event_record;

        event_record.cycle = core_cycle;
        event_record.envelope = load_angles(extrinsic_angles(s, 0), extrinsic_angles(s, 1), event_record.left, event_record.right);
        event_record.focal = q12_4_to_real(s.focal);
        event_record.cx = q12_4_to_real(s.cx);
        event_record.cy = q12_4_to_real(s.cy);
        load_history.push_back(event_record);
        prediction_valid = 1'b1;
        prediction = event_record.right;
        prediction_tolerance = 1.0e-9;
    endfunction

    function automatic void note_commit(settings_t s);
        commit_event_t commit_record;

        commit_record.cycle = core_cycle;
        commit_record.settings = s;
        commit_history.push_back(commit_record);
    endfunction

    // Write CTRL with COMMIT and wait for the copy; a load then rebuilds both homographies
    task automatic commit(bit load, bit wait_done);
        ahb_write(ADDR_CTRL, {29'h0, load, 1'b1, staged.calib_enable});
        if (!wait_done) begin
            return;
        end
        wait_status(STATUS_COPY_BUSY, 1'b0, 400, "commit");
        note_commit(staged);
        if (load) begin
            note_load(staged);
            repeat (BUILD_WAIT) @(posedge clk_core);
        end
    endtask

    // A load after core reset carries the last committed set again
    function automatic void note_core_reset_load();
        note_commit(staged);
        note_load(staged);
    endfunction

    task automatic start_block(settings_t s, bit random_inputs);
        reset_both(random_inputs);
        reader_enabled = 1'b1;
        wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after reset");
        ahb_write(ADDR_IRQ_ENABLE, 32'hf);
        program_settings(s);
        commit(1'b1, 1'b1);
    endtask

    // Status reports, read in the background whenever irq rises
    task automatic read_report(output report_t r);
        logic [31:0] data;

        for (int i = 0; i < 3; i++) begin
            ahb_read(ADDR_ANGLES + 12'(4 * i), data);
            r.angles[32 * i +: 32] = data;
        end
        ahb_read(ADDR_SOLVER_STATUS, data);
        r.solver_status = data[7:0];
        ahb_read(ADDR_RESIDUAL_COUNT, data);
        r.residual_count = int'(data);
        ahb_read(ADDR_FRAME_COUNT, data);
        r.frame_count = int'(data);
        ahb_read(ADDR_LINE_PERIOD, data);
        r.line_period = int'(data);
        ahb_read(ADDR_DROPPED_FRAMES, data);
        r.dropped_frames = int'(data);
        ahb_read(ADDR_CLAMPS, data);
        r.reach_left = int'(data);
        ahb_read(ADDR_CLAMPS + 12'h4, data);
        r.reach_right = int'(data);
        ahb_read(ADDR_CLAMPS + 12'h8, data);
        r.edge_left = int'(data);
        ahb_read(ADDR_CLAMPS + 12'hc, data);
        r.edge_right = int'(data);
        for (int i = 0; i < 9; i++) begin
            ahb_read(ADDR_H_LEFT + 12'(4 * i), data);
            r.h_left[32 * i +: 32] = data;
            ahb_read(ADDR_H_RIGHT + 12'(4 * i), data);
            r.h_right[32 * i +: 32] = data;
        end
    endtask

    initial begin
        logic [31:0] causes;
        report_t r;
        longint arrival;

        reader_enabled = 1'b0;
        forever begin
            @(posedge HCLK);
            if (reader_enabled && HRESETn === 1'b1 && irq === 1'b1) begin
                arrival = core_cycle;
                ahb_read(ADDR_IRQ_STATUS, causes);
                for (int i = 0; i < 4; i++) begin
                    if (causes[i]) begin
                        irq_seen[i]++;
                    end
                end
                if (causes[IRQ_FRAME_DROPPED]) begin
                    drop_irq_cycles.push_back(arrival);
                end
                if (causes[IRQ_FRAME_DONE]) begin
                    read_report(r);
                    r.cycle = arrival;
                    r.irq_bits = causes[3:0];
                    reports.push_back(r);
                    $display("report %0d at cycle %0d: frame count %0d, status %h, residuals %0d", reports.size(), r.cycle, r.frame_count, r.solver_status, r.residual_count);
                end
                ahb_write(ADDR_IRQ_STATUS, {28'h0, causes[3:0]});
            end
        end
    end

    task automatic wait_report(int count, int limit, string what);
        longint start;

        start = core_cycle;
        while (reports.size() < count && core_cycle - start < limit) begin
            @(posedge clk_core);
        end
        if (reports.size() < count) begin
            fail($sformatf("%s: no status report within %0d cycles", what, limit));
        end
    endtask

    // Procedural scene: value noise seen through each camera's own rotation
    class scene_painter;

        static function int lattice(int ix, int iy, int seed);
            int unsigned h;

            h = unsigned'(ix) * 32'h27d4eb2d;
            h = h ^ (unsigned'(iy) * 32'h165667b1);
            h = h ^ (unsigned'(seed) * 32'h9e3779b9);
            h = (h ^ (h >> 15)) * 32'h85ebca6b;
            h = (h ^ (h >> 13)) * 32'hc2b2ae35;
            h = h ^ (h >> 16);
            return int'(h & 32'hff);
        endfunction

        static function real noise(real x, real y, real sx, real sy, int seed);
            real gx;
            real gy;
            real fx;
            real fy;
            int ix;
            int iy;
            real top;
            real bottom;

            gx = x / sx;
            gy = y / sy;
            ix = int'($floor(gx));
            iy = int'($floor(gy));
            fx = gx - ix;
            fy = gy - iy;
            fx = fx * fx * (3.0 - 2.0 * fx);
            fy = fy * fy * (3.0 - 2.0 * fy);
            top = lattice(ix, iy, seed) * (1.0 - fx) + lattice(ix + 1, iy, seed) * fx;
            bottom = lattice(ix, iy + 1, seed) * (1.0 - fx) + lattice(ix + 1, iy + 1, seed) * fx;
            return top * (1.0 - fy) + bottom * fy;
        endfunction

        static function real texture(real x, real y, int seed);
            return 128.0 + 1.3 * (0.6 * noise(x, y, 4.0, 3.0, seed) + 0.4 * noise(x, y, 2.0, 1.5, seed + 7) - 128.0);
        endfunction

        // Disparity of the right view by bands of its own columns, half of them beyond the first pass
        static function real disparity(real x);
            int band;

            band = int'($floor(x / 128.0));
            case ((band % 6 + 6) % 6)
                0: return 8.0;
                1: return 56.0;
                2: return 30.0;
                3: return 88.0;
                4: return 44.0;
                default: return 70.0;
            endcase
        endfunction

        static function real value(scene_t scene, int camera, real x, real y);
            real column;
            real weight;

            column = (camera == 1) ? x + disparity(x) : x;
            if (scene.kind == SCENE_FLAT) begin
                return 90.0 + 2.0 * y;
            end
            if (scene.kind == SCENE_HORIZON) begin
                weight = 1.0 - absolute(y - scene.horizon);
                if (weight < 0.0) begin
                    weight = 0.0;
                end
                return weight * texture(column, y, scene.seed) + (1.0 - weight) * 100.0;
            end
            return texture(column, y, scene.seed);
        endfunction

        // A camera turned by R sees the rectified scene through K R^T K^-1
        static function void render(scene_t scene, int camera, real focal, real cx, real cy, sre_image image);
            matrix_t m;
            matrix_t inverse;
            angles_t error;
            real x;
            real y;
            real w;
            real level;

            error = (camera == 1) ? scene.right_error : scene.left_error;
            m = sre_model::rotation(error, 1'b1);
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    inverse[i][j] = m[j][i];
                end
            end
            inverse = sre_model::multiply(sre_model::multiply('{'{focal, 0.0, cx}, '{0.0, focal, cy}, '{0.0, 0.0, 1.0}}, inverse), '{'{1.0 / focal, 0.0, -cx / focal}, '{0.0, 1.0 / focal, -cy / focal}, '{0.0, 0.0, 1.0}});
            for (int v = 0; v < image.rows; v++) begin
                for (int u = 0; u < WIDTH; u++) begin
                    w = inverse[2][0] * u + inverse[2][1] * v + inverse[2][2];
                    x = (inverse[0][0] * u + inverse[0][1] * v + inverse[0][2]) / w;
                    y = (inverse[1][0] * u + inverse[1][1] * v + inverse[1][2]) / w;
                    level = value(scene, camera, x, y);
                    if (level < 0.0) begin
                        level = 0.0;
                    end
                    if (level > 255.0) begin
                        level = 255.0;
                    end
                    image.set(u, v, 8'(int'(level)));
                end
            end
        endfunction

    endclass

    function automatic frame_record make_frame(scene_t scene, settings_t s, int rows_sent);
        frame_record f;
        int rows;

        frame_number++;
        rows = rows_of(s);
        f = new(frame_number, rows, rows_sent);
        scene_painter::render(scene, 0, q12_4_to_real(s.focal), q12_4_to_real(s.cx), q12_4_to_real(s.cy), f.source_left);
        scene_painter::render(scene, 1, q12_4_to_real(s.focal), q12_4_to_real(s.cx), q12_4_to_real(s.cy), f.source_right);
        return f;
    endfunction

    // ISP source, one process fed by send_frame
    frame_record isp_queue[$];
    int isp_sent;
    event isp_requested;
    event isp_completed;

    function automatic bit pixel_slot(int gap_mode, int cycle, int sent, int period);
        int remaining_cycles;

        if (sent >= WIDTH || cycle < 1) begin
            return 1'b0;
        end
        if (gap_mode == GAPS_NONE) begin
            return 1'b1;
        end
        if (gap_mode == GAPS_SPREAD) begin
            return cycle >= 1 + (sent * (period - 12)) / WIDTH;
        end
        remaining_cycles = period - 4 - cycle;
        if (remaining_cycles <= WIDTH - sent) begin
            return 1'b1;
        end
        return ($urandom % 4) != 0;
    endfunction

    initial begin
        frame_record f;
        int sent;
        int line_end;
        bit valid;

        isp_sent = 0;
        forever begin
            while (isp_queue.size() == 0) begin
                @(isp_requested);
            end
            f = isp_queue[0];
            for (int y = 0; y < f.rows_sent + f.blank_rows; y++) begin
                core_edge();
                isp_lsync = 1'b1;
                isp_fsync = (y == 0);
                isp_valid = 1'b0;
                isp_left_pixel = 8'h5a;
                isp_right_pixel = 8'ha5;
                f.lsync_cycle.push_back(core_cycle);
                if (y == 0) begin
                    f.fsync_cycle = core_cycle;
                    if (f.expect_accept) begin
                        expected_outputs.push_back(f);
                    end
                end
                sent = 0;
                line_end = (y == 0 && f.first_line > 0) ? f.first_line : f.line_period;
                if (f.cut_cycle > 0 && y == f.rows_sent + f.blank_rows - 1) begin
                    line_end = f.cut_cycle;
                end
                for (int c = 1; c < line_end; c++) begin
                    core_edge();
                    isp_lsync = 1'b0;
                    isp_fsync = 1'b0;
                    valid = pixel_slot(f.gap_mode, c, sent, f.line_period);
                    isp_valid = valid;
                    if (valid && y < f.rows_sent) begin
                        isp_left_pixel = f.source_left.get(sent, y);
                        isp_right_pixel = f.source_right.get(sent, y);
                    end else begin
                        isp_left_pixel = 8'(sent ^ y ^ c);
                        isp_right_pixel = 8'(sent + y + c);
                    end
                    if (valid) begin
                        sent++;
                    end
                end
            end

            // a cut frame ends in a frame start of its own, which abandons it and is dropped; the next
            // frame starts restart_gap cycles after it
            if (f.cut_cycle > 0) begin
                core_edge();
                isp_fsync = 1'b1;
                isp_lsync = 1'b1;
                isp_valid = 1'b0;
                for (int c = 2; c < f.restart_gap; c++) begin
                    core_edge();
                    isp_idle();
                end
            end
            core_edge();
            isp_idle();
            void'(isp_queue.pop_front());
            isp_sent++;
            -> isp_completed;
        end
    end

    task automatic send_frame(frame_record f);
        int target;

        target = isp_sent + isp_queue.size() + 1;
        isp_queue.push_back(f);
        -> isp_requested;
        while (isp_sent < target) begin
            @(isp_completed);
        end
    endtask

    // A frame start with one row after it, to be dropped
    task automatic send_dropped_start();
        core_edge();
        isp_lsync = 1'b1;
        isp_fsync = 1'b1;
        core_edge();
        isp_lsync = 1'b0;
        isp_fsync = 1'b0;
        for (int x = 0; x < WIDTH; x++) begin
            core_edge();
            isp_valid = 1'b1;
            isp_left_pixel = 8'(x);
            isp_right_pixel = 8'(3 * x);
        end
        core_edge();
        isp_idle();
    endtask

    // Blanking after a frame: the next frame start comes this many cycles after its last line sync
    task automatic wait_after_last_row(frame_record f, int cycles);
        longint target;

        target = f.lsync_cycle[f.rows - 1] + cycles - 1;
        while (core_cycle < target) begin
            @(posedge clk_core);
        end
    endtask

    // Settings in force and the last load, as of a cycle
    function automatic settings_t settings_at(longint cycle);
        settings_t s;

        s = default_settings();
        s.frame_rows = 9'd480;
        s.calib_enable = 1'b1;
        foreach (commit_history[i]) begin
            if (commit_history[i].cycle < cycle) begin
                s = commit_history[i].settings;
            end
        end
        return s;
    endfunction

    function automatic load_event_t load_at(longint cycle);
        load_event_t event_record;

        event_record.cycle = 0;
        event_record.left = make_angles(0.0, 0.0, 0.0);
        event_record.right = make_angles(0.0, 0.0, 0.0);
        event_record.envelope = 1'b0;
        event_record.focal = 720.0;
        event_record.cx = 375.5;
        event_record.cy = 239.5;
        foreach (load_history[i]) begin
            if (load_history[i].cycle < cycle) begin
                event_record = load_history[i];
            end
        end
        return event_record;
    endfunction

    // Each frame takes the first report after its start that no earlier frame took
    function automatic report_t report_after(longint cycle, output bit found);
        report_t r;

        found = 1'b0;
        foreach (reports[i]) begin
            if (!found && i > report_claimed && reports[i].cycle > cycle) begin
                r = reports[i];
                report_claimed = i;
                found = 1'b1;
            end
        end
        return r;
    endfunction

    function automatic angles_t reported_angles(report_t r);
        return make_angles(fp32_to_real(r.angles[31:0]), fp32_to_real(r.angles[63:32]), fp32_to_real(r.angles[95:64]));
    endfunction

    // Frame checks, one process fed by check_frame
    frame_record check_queue[$];
    string check_names[$];
    int checks_done;
    event check_requested;
    event check_completed;

    initial begin
        frame_record f;
        string what;

        checks_done = 0;
        forever begin
            while (check_queue.size() == 0) begin
                @(check_requested);
            end
            f = check_queue.pop_front();
            what = check_names.pop_front();
            check_frame_now(f, what);
            checks_done++;
            -> check_completed;
        end
    end

    task automatic check_frame(frame_record f, string what);
        int target;

        target = checks_done + check_queue.size() + 1;
        check_queue.push_back(f);
        check_names.push_back(what);
        -> check_requested;
        while (checks_done < target) begin
            @(check_completed);
        end
    endtask

    // One frame against the model, after its status report: the homographies and angles in the
    // report are those the frame used, and its solve shows in the next frame's report
    function automatic void check_frame_now(frame_record f, string what);
        report_t r;
        bit found;
        load_event_t load;
        settings_t s;
        solver_config_t c;
        sre_image model_left;
        sre_image model_right;
        int reach_left;
        int reach_right;
        int edge_left;
        int edge_right;
        int mismatches;
        int timing_errors;
        longint expected;
        longint period;
        strip_result_t residuals[$];
        int partial;
        solve_result_t model;
        angles_t reported;
        homography_t built_left;
        homography_t built_right;
        real distance;
        logic [7:0] expected_status;
        logic [7:0] exact_status;
        logic [95:0] exact_angles;
        angles_t exact;

        r = report_after(f.fsync_cycle, found);
        if (!found) begin
            fail($sformatf("%s: frame %0d has no status report", what, f.number));
            return;
        end
        s = settings_at(f.fsync_cycle);
        load = load_at(f.fsync_cycle);

        // rows and their timing
        if (f.rows_seen != f.rows) begin
            fail($sformatf("%s: frame %0d gave %0d rows, expected %0d", what, f.number, f.rows_seen, f.rows));
        end
        timing_errors = 0;
        period = f.lsync_cycle[f.rows - 1] - f.lsync_cycle[f.rows - 2];
        for (int y = 0; y < f.rows && y < f.row_cycle.size(); y++) begin
            if (y <= f.rows - 6) begin
                expected = f.lsync_cycle[y + 5] + RECT_DELAY;
            end else begin
                expected = f.lsync_cycle[f.rows - 1] + (y - (f.rows - 6)) * period + RECT_DELAY;
            end
            if (f.row_cycle[y] != expected) begin
                timing_errors++;
                if (timing_errors <= 3) begin
                    fail($sformatf("%s: frame %0d row %0d started at cycle %0d, expected %0d", what, f.number, y, f.row_cycle[y], expected));
                end
            end
        end

        // rectified pixels, bit-exact, with the homographies of the report
        model_left = new(f.rows);
        model_right = new(f.rows);
        reach_left = 0;
        reach_right = 0;
        edge_left = 0;
        edge_right = 0;
        for (int y = 0; y < f.rows; y++) begin
            sre_model::remap_row(f.source_left, r.h_left, y, f.rows, model_left, reach_left, edge_left);
            sre_model::remap_row(f.source_right, r.h_right, y, f.rows, model_right, reach_right, edge_right);
        end
        mismatches = 0;
        for (int y = 0; y < f.rows && y < f.rows_seen; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                if (f.out_left.get(x, y) != model_left.get(x, y) || f.out_right.get(x, y) != model_right.get(x, y)) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        fail($sformatf("%s: frame %0d pixel (%0d, %0d) is %0d/%0d, model %0d/%0d", what, f.number, x, y, f.out_left.get(x, y), f.out_right.get(x, y), model_left.get(x, y), model_right.get(x, y)));
                    end
                end
            end
        end
        if (mismatches > 5) begin
            fail($sformatf("%s: frame %0d has %0d pixel mismatches in all", what, f.number, mismatches));
        end

        // clamp counts
        if (r.reach_left != reach_left || r.reach_right != reach_right || r.edge_left != edge_left || r.edge_right != edge_right) begin
            fail($sformatf("%s: frame %0d clamps reach %0d/%0d edge %0d/%0d, model %0d/%0d %0d/%0d", what, f.number, r.reach_left, r.reach_right, r.edge_left, r.edge_right, reach_left, reach_right, edge_left, edge_right));
        end

        // residuals
        partial = 0;
        for (int row = 2; row <= f.rows - 3; row++) begin
            sre_model::row_residuals(model_left, model_right, row, s.texture_gate, SEARCH_RANGE - LANES, residuals, partial);
        end
        f.textured = 0;
        f.accepted = 0;
        foreach (residuals[i]) begin
            if (residuals[i].textured) begin
                f.textured++;
            end
            if (residuals[i].accepted) begin
                f.accepted++;
            end
        end
        f.accepted_partial = partial;
        if (r.residual_count != f.accepted) begin
            fail($sformatf("%s: frame %0d RESIDUAL_COUNT %0d, model %0d (textured strips %0d)", what, f.number, r.residual_count, f.accepted, f.textured));
        end
        if (r.line_period != period) begin
            fail($sformatf("%s: frame %0d LINE_PERIOD %0d, expected %0d", what, f.number, r.line_period, period));
        end

        // angles in force against the load or the previous frame's solve
        reported = reported_angles(r);
        if (prediction_valid) begin
            if (absolute(reported.roll - prediction.roll) > prediction_tolerance || absolute(reported.pitch - prediction.pitch) > prediction_tolerance || absolute(reported.yaw - prediction.yaw) > prediction_tolerance) begin
                fail($sformatf("%s: frame %0d ran with angles %.8f %.8f %.8f, expected %.8f %.8f %.8f within %g", what, f.number, reported.roll, reported.pitch, reported.yaw, prediction.roll, prediction.pitch, prediction.yaw, prediction_tolerance));
            end
        end

        // the homographies against a double-precision build from those angles
        sre_model::build_homographies(load.left, reported, load.focal, load.cx, load.cy, built_left, built_right);
        distance = sre_model::homography_distance(built_left, r.h_left, f.rows);
        if (sre_model::homography_distance(built_right, r.h_right, f.rows) > distance) begin
            distance = sre_model::homography_distance(built_right, r.h_right, f.rows);
        end
        if (distance > HOMOGRAPHY_TOLERANCE) begin
            fail($sformatf("%s: frame %0d H registers are %g pixel from a build of their angles", what, f.number, distance));
        end

        // the frame's own solve
        c = solver_settings(s);
        model = sre_solver_model::solve_step(residuals, load.left, reported, c);
        expected_status = model.status;
        expected_status[STATUS_ENVELOPE] = load.envelope;
        $display("frame %0d (%s): %0d rows, residuals %0d of %0d textured strips, clamps reach %0d/%0d edge %0d/%0d, H within %.5f pixel", f.number, what, f.rows_seen, r.residual_count, f.textured, reach_left, reach_right, edge_left, edge_right, distance);
        $display("  angles in force %.7f %.7f %.7f, status %h (model %h), model step %g %g %g", reported.roll, reported.pitch, reported.yaw, r.solver_status, expected_status, model.step[0], model.step[1], model.step[2]);
        compare_status(r.solver_status, expected_status, model, c, what, f.number);

        // the same solve in the solver's own FP32 steps, to the bit
        exact_status = 8'h00;
        if (c.calib_enable && model.count >= c.min_residuals) begin
            exact_status = sre_fp32_model::damped_step(model.jtj, model.jte, s.damping, s.epsilon, s.pivot_min, s.max_step, r.angles, real_to_fp32(load.left.pitch), exact_angles);
            exact_status[STATUS_DEFERRED] = r.solver_status[STATUS_DEFERRED];
            exact_status[STATUS_ENVELOPE] = load.envelope;
            if (r.solver_status !== exact_status) begin
                fail($sformatf("%s: frame %0d SOLVER_STATUS %h, FP32 model %h", what, f.number, r.solver_status, exact_status));
            end
            exact = make_angles(fp32_to_real(exact_angles[31:0]), fp32_to_real(exact_angles[63:32]), fp32_to_real(exact_angles[95:64]));
            if (exact_status[STATUS_APPLIED] && model.status[STATUS_APPLIED] && (absolute(exact.roll - model.angles.roll) > ANGLE_TOLERANCE || absolute(exact.pitch - model.angles.pitch) > ANGLE_TOLERANCE || absolute(exact.yaw - model.angles.yaw) > ANGLE_TOLERANCE)) begin
                fail($sformatf("%s: frame %0d FP32 solve %g %g %g is far from the double one", what, f.number, exact.roll, exact.pitch, exact.yaw));
            end
        end

        // A result that comes after the next frame start waits one more frame, so that frame runs
        // on the angles of this one.
        prediction_valid = 1'b1;
        if (r.solver_status[STATUS_DEFERRED]) begin
            prediction = reported;
            prediction_tolerance = 0.0;
        end else if (exact_status[STATUS_APPLIED]) begin
            prediction = exact;
            prediction_tolerance = 0.0;
        end else if (model.status[STATUS_APPLIED]) begin
            prediction = model.angles;
            prediction_tolerance = ANGLE_TOLERANCE;
        end else begin
            prediction = reported;
            prediction_tolerance = 0.0;
        end
    endfunction

    // Status bits of a frame; a clamp bit is let go when the model's value sits within 1% of its limit
    function automatic void compare_status(logic [7:0] status, logic [7:0] expected, solve_result_t model, solver_config_t c, string what, int number);
        bit near_step;

        for (int i = STATUS_APPLIED; i <= STATUS_NOT_FINITE; i++) begin
            if (status[i] !== expected[i]) begin
                fail($sformatf("%s: frame %0d SOLVER_STATUS %h, model %h", what, number, status, expected));
                return;
            end
        end
        if (status[STATUS_ENVELOPE] !== expected[STATUS_ENVELOPE]) begin
            fail($sformatf("%s: frame %0d SOLVER_STATUS.ENVELOPE %b, expected %b", what, number, status[STATUS_ENVELOPE], expected[STATUS_ENVELOPE]));
        end
        near_step = 1'b0;
        for (int i = 0; i < 3; i++) begin
            if (absolute(absolute(model.step[i]) - c.max_step) < 0.01 * c.max_step) begin
                near_step = 1'b1;
            end
        end
        if (!near_step && status[STATUS_STEP_CLAMPED] !== expected[STATUS_STEP_CLAMPED]) begin
            fail($sformatf("%s: frame %0d STEP_CLAMPED %b, model %b", what, number, status[STATUS_STEP_CLAMPED], expected[STATUS_STEP_CLAMPED]));
        end
        if (status[STATUS_ANGLE_CLAMPED] !== expected[STATUS_ANGLE_CLAMPED]) begin
            fail($sformatf("%s: frame %0d ANGLE_CLAMPED %b, model %b", what, number, status[STATUS_ANGLE_CLAMPED], expected[STATUS_ANGLE_CLAMPED]));
        end
    endfunction

    task automatic expect_report_fields(int frames, int dropped, string what);
        report_t r;

        r = reports[reports.size() - 1];
        if (r.frame_count != frames) begin
            fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, r.frame_count, frames));
        end
        if (r.dropped_frames != dropped) begin
            fail($sformatf("%s: DROPPED_FRAMES %0d, expected %0d", what, r.dropped_frames, dropped));
        end
    endtask

    // A frame sent, reported and checked
    task automatic run_frame(frame_record f, string what);
        int count;

        count = reports.size();
        send_frame(f);
        wait_report(count + 1, TAIL_LINES * LINE_PERIOD + SOLVER_CYCLES + 4000, what);
        check_frame(f, what);
    endtask

    function automatic scene_t plain_scene(int seed);
        scene_t scene;

        scene.kind = SCENE_TEXTURE;
        scene.seed = seed;
        scene.left_error = make_angles(0.0, 0.0, 0.0);
        scene.right_error = make_angles(0.0, 0.0, 0.0);
        scene.horizon = 0.0;
        return scene;
    endfunction

    //------------------------------------------------------------------
    // Runs
    //------------------------------------------------------------------

    // Near tie in stage 2 of the argmin: left row r, strip s is copied to right row r + 1 at
    // disparity 37 (cost 0, entry 3 of group 11) and, 24 levels off, to right row r - 1 (entry 2).
    // Only bit 6 of the cost then separates the pair, and the two give different residuals.
    function automatic void plant_near_tie(frame_record f, int r, int strip);
        int column;
        int level;

        column = STRIP_WIDTH * strip;
        for (int i = 0; i < STRIP_WIDTH; i++) begin
            level = f.source_left.get(column + i, r);
            f.source_right.set(column - 37 + i, r + 1, 8'(level));
            if (i < 8) begin
                level = (level < 128) ? level + 3 : level - 3;
            end
            f.source_right.set(column - 37 + i, r - 1, 8'(level));
        end
    endfunction

    // Sustained frames at the shortest line period, calibrating toward a known right-camera error,
    // after a sensor restart
    task automatic test_workload();
        settings_t s;
        scene_t scene;
        frame_record frames[3];
        frame_record abandoned;
        longint expected;
        angles_t reported;
        real pct;
        int deviation;
        strip_result_t near_tie[$];
        int partial;

        // FOCAL of 632.0 gives the reciprocal of the Jacobian a divisor other than the reset one
        s = default_settings();
        s.focal = 16'h2780;
        s.cy = 16'h0078;
        s.max_step = real_to_fp32(0.002);
        s.epsilon = real_to_fp32(1.0e6);
        s.calib_enable = 1'b1;
        start_block(s, 1'b0);
        scene = plain_scene(11);
        scene.right_error = make_angles(0.0016, -0.0012, 0.0);
        for (int n = 0; n < 3; n++) begin
            frames[n] = make_frame(scene, s, ROWS);
        end

        // a sensor restart before the stream: a frame cut in row 9, while the passes of its output
        // row 4 run, and the first frame accepted within pass 0
        frame_number++;
        abandoned = new(frame_number, ROWS, 10);
        abandoned.source_left = frames[0].source_left;
        abandoned.source_right = frames[0].source_right;
        abandoned.cut_cycle = ABANDON_CUT;

        // the first frame runs on identity homographies, so the model sees the planted strip as sent
        plant_near_tie(frames[0], 7, 10);
        near_tie.delete();
        partial = 0;
        sre_model::row_residuals(frames[0].source_left, frames[0].source_right, 7, s.texture_gate, SEARCH_RANGE, near_tie, partial);
        if (near_tie[10].disparity != 37 || near_tie[10].k != 1 || near_tie[10].cost != 0 || !near_tie[10].accepted) begin
            fail($sformatf("workload: planted strip best at disparity %0d, k %0d, cost %0d, accepted %b", near_tie[10].disparity, near_tie[10].k, near_tie[10].cost, near_tie[10].accepted));
        end
        fork
            begin
                fork
                    send_frame(abandoned);
                join_none
                wait (isp_queue.size() != 0);
                for (int n = 0; n < 3; n++) begin
                    send_frame(frames[n]);
                    if (n < 2) begin
                        wait_after_last_row(frames[n], WORKLOAD_BLANKING);
                    end
                end
            end
            begin
                for (int n = 0; n < 3; n++) begin
                    wait_report(n + 1, 8 * ROWS * LINE_PERIOD + SOLVER_CYCLES, "workload");
                end
            end
        join

        // the abandoned frame keeps the bursts that its line syncs started, rows 0 to 4
        if (abandoned.rows_seen != 5) begin
            fail($sformatf("workload: the abandoned frame gave %0d rows, expected 5", abandoned.rows_seen));
        end
        for (int y = 0; y < 5 && y < abandoned.row_cycle.size(); y++) begin
            expected = abandoned.lsync_cycle[y + 5] + RECT_DELAY;
            if (abandoned.row_cycle[y] != expected) begin
                fail($sformatf("workload: abandoned frame row %0d started at cycle %0d, expected %0d", y, abandoned.row_cycle[y], expected));
            end
        end
        if (frames[0].fsync_cycle != abandoned.lsync_cycle[9] + ABANDON_CUT + 2) begin
            fail($sformatf("workload: the first frame starts %0d cycles after the cut row, not %0d", frames[0].fsync_cycle - abandoned.lsync_cycle[9], ABANDON_CUT + 2));
        end

        for (int n = 0; n < 3; n++) begin
            check_frame(frames[n], "workload");
        end

        // the steps of the first two frames show in the angles of the third
        if (reports.size() == 3) begin
            reported = reported_angles(reports[2]);
            $display("workload: error roll %g -> %g, pitch %g -> %g, yaw drift %g after two steps", scene.right_error.roll, scene.right_error.roll - reported.roll, scene.right_error.pitch, scene.right_error.pitch - reported.pitch, reported.yaw);
            // Yaw moves a row by x'y'/f yaw, at most 3.3 yaw in a 16-row frame at f = 632, so it is barely
            // observed here; it is held only to a drift that shifts no row by more than 0.01
            if (absolute(scene.right_error.roll - reported.roll) > 0.0004 || absolute(scene.right_error.pitch - reported.pitch) > 0.0003 || absolute(reported.yaw) > 0.003) begin
                fail("workload: the angles did not converge to the right camera's error");
            end
        end

        // strips measured: the residual count of a search over every pass against the model
        textured_total = 0;
        measured_total = 0;
        for (int n = 0; n < 3 && n < reports.size(); n++) begin
            textured_total += frames[n].textured;
            deviation = reports[n].residual_count - frames[n].accepted;
            if (deviation < 0) begin
                deviation = -deviation;
            end
            if (deviation > frames[n].textured) begin
                deviation = frames[n].textured;
            end
            measured_total += frames[n].textured - deviation;
            if (frames[n].accepted_partial == frames[n].accepted) begin
                fail($sformatf("workload: frame %0d cannot tell a search over every pass from a shorter one", n));
            end
        end
        pct = (textured_total > 0) ? 100.0 * measured_total / textured_total : 0.0;
        $display("workload: %0d textured strips, a search one pass short would change the residual count by %0d", textured_total, frames[0].accepted - frames[0].accepted_partial);
        $display("FIGURE strips_measured_pct %.1f", pct);
        $display("FIGURE rect_pixels_per_cycle %.3f", worst_pixels_per_cycle);
    endtask

    // Zero angles at the shortest line period, with pixels spread over the line and rows beyond the frame
    task automatic test_identity();
        settings_t s;
        frame_record f;
        int differences;

        s = default_settings();
        start_block(s, 1'b0);
        f = make_frame(plain_scene(3), s, ROWS + 2);
        f.gap_mode = GAPS_SPREAD;
        run_frame(f, "identity");
        differences = 0;
        for (int y = 0; y < f.rows; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                if (f.out_left.get(x, y) != f.source_left.get(x, y) || f.out_right.get(x, y) != f.source_right.get(x, y)) begin
                    differences++;
                end
            end
        end
        $display("identity: %0d of %0d pixels differ from the input", differences, 2 * f.rows * WIDTH);
        if (reports.size() > 0 && reports[0].h_left == reports[0].h_right && reports[0].h_left == 288'h40000000_00000000_00000000_00000000_40000000_00000000_00000000_00000000_40000000 && differences != 0) begin
            fail("identity: exact identity homographies, but the output differs from the input");
        end
        expect_report_fields(1, 0, "identity");
    endtask

    // Angles near the envelope with a large common pitch: reach and edge clamps, bit-exact
    task automatic test_rotated();
        settings_t s;
        scene_t scene;
        frame_record f;
        real worst;
        real fit;

        s = default_settings();
        scene = plain_scene(5);
        scene.left_error = make_angles(0.0030, 0.0400, -0.0060);
        scene.right_error = make_angles(-0.0031, 0.0426, 0.0062);
        set_angles(s, scene.left_error, scene.right_error);
        start_block(s, 1'b0);
        f = make_frame(scene, s, ROWS);
        f.gap_mode = GAPS_RANDOM;
        run_frame(f, "rotated");
        if (reports.size() > 0) begin
            if (reports[0].reach_left == 0 || reports[0].reach_right == 0 || reports[0].edge_left == 0 || reports[0].edge_right == 0) begin
                fail($sformatf("rotated: clamps not exercised (reach %0d/%0d, edge %0d/%0d)", reports[0].reach_left, reports[0].reach_right, reports[0].edge_left, reports[0].edge_right));
            end

            // second-order rows against the exact homography over a whole frame
            worst = 0.0;
            for (int y = 0; y < 480; y += 17) begin
                fit = sre_model::row_fit_error(reports[0].h_right, y);
                if (fit > worst) begin
                    worst = fit;
                end
                fit = sre_model::row_fit_error(reports[0].h_left, y);
                if (fit > worst) begin
                    worst = fit;
                end
            end
            $display("rotated: row coefficients within %g pixel of the exact homographies", worst);
            if (worst > 0.01) begin
                fail($sformatf("rotated: row coefficients miss the exact homography by %g pixel", worst));
            end
        end
    endtask


    // Solves that must keep the old angles: no texture, and texture on the horizon row only
    task automatic test_guards();
        settings_t s;
        scene_t scene;
        frame_record f;

        s = default_settings();
        s.cy = 16'h0080;
        s.pivot_min = real_to_fp32(16.0);
        s.min_residuals = 16'd8;
        s.calib_enable = 1'b1;
        start_block(s, 1'b0);
        scene = plain_scene(31);
        scene.right_error = make_angles(0.0, -0.0008, 0.0);
        scene.kind = SCENE_FLAT;
        f = make_frame(scene, s, ROWS);
        run_frame(f, "guards textureless");
        scene.kind = SCENE_HORIZON;
        scene.horizon = 8.0;
        f = make_frame(scene, s, ROWS);
        run_frame(f, "guards horizon");
        if (reports.size() == 2) begin
            if (!reports[0].solver_status[STATUS_LOW_COUNT]) begin
                fail($sformatf("guards: textureless frame status %h without LOW_COUNT", reports[0].solver_status));
            end
            if (!reports[1].solver_status[STATUS_LOW_PIVOT]) begin
                fail($sformatf("guards: horizon frame status %h without LOW_PIVOT", reports[1].solver_status));
            end
            if (reports[0].residual_count != 0 || reports[1].residual_count < 8) begin
                fail($sformatf("guards: residual counts %0d and %0d do not exercise the guards", reports[0].residual_count, reports[1].residual_count));
            end
        end
        if (irq_seen[IRQ_SOLVER_REJECT] != 2) begin
            fail($sformatf("guards: %0d SOLVER_REJECT interrupts, expected 2", irq_seen[IRQ_SOLVER_REJECT]));
        end
    endtask

    // Factory extrinsics just outside the envelope, then at it; the first frame also has infinite damping
    task automatic test_envelope();
        settings_t s;
        scene_t scene;
        frame_record f;
        logic [31:0] status;
        angles_t at_limit;
        angles_t beyond;
        angles_t left;

        // every right angle 0.05% beyond its limit, and the left yaw too
        s = default_settings();
        beyond = make_angles(-1.0005 * ENVELOPE_ROLL, 1.0005 * ENVELOPE_PITCH, 1.0005 * ENVELOPE_YAW);
        left = make_angles(0.0, 0.0, -beyond.yaw);
        set_angles(s, left, beyond);
        s.calib_enable = 1'b1;
        s.damping = 32'h7f80_0000;
        start_block(s, 1'b0);
        scene = plain_scene(41);
        scene.right_error = beyond;
        f = make_frame(scene, s, ROWS);
        run_frame(f, "envelope outside");
        ahb_read(ADDR_STATUS, status);
        if (!status[STATUS_ENVELOPE_BIT]) begin
            fail("envelope: STATUS.ENVELOPE not set after the report of a clamped load");
        end
        if (irq_seen[IRQ_ENVELOPE] != 1 || irq_seen[IRQ_SOLVER_REJECT] != 1) begin
            fail($sformatf("envelope: %0d ENVELOPE and %0d SOLVER_REJECT interrupts, expected 1 each", irq_seen[IRQ_ENVELOPE], irq_seen[IRQ_SOLVER_REJECT]));
        end
        if (reports.size() > 0 && !reports[0].solver_status[STATUS_NOT_FINITE]) begin
            fail($sformatf("envelope: SOLVER_STATUS %h without NOT_FINITE for an infinite damping", reports[0].solver_status));
        end

        // at the limits: no flag, the flag of the previous load cleared, and no reach clamp
        at_limit = make_angles(ENVELOPE_ROLL, -ENVELOPE_PITCH, -ENVELOPE_YAW);
        set_angles(s, make_angles(0.0, 0.0, 0.0), at_limit);
        s.calib_enable = 1'b0;
        s.damping = 32'h3c23d70a;
        program_settings(s);
        commit(1'b1, 1'b1);
        scene.right_error = at_limit;
        f = make_frame(scene, s, ROWS);
        run_frame(f, "envelope at the limit");
        ahb_read(ADDR_STATUS, status);
        if (status[STATUS_ENVELOPE_BIT] || irq_seen[IRQ_ENVELOPE] != 1) begin
            fail("envelope: extrinsics at the envelope were flagged");
        end
        if (reports.size() > 1 && (reports[1].reach_left != 0 || reports[1].reach_right != 0)) begin
            fail($sformatf("envelope: %0d/%0d reach clamps inside the envelope", reports[1].reach_left, reports[1].reach_right));
        end
    endtask

    // Core reset alone in mid-frame and in mid-copy
    task automatic test_core_reset();
        settings_t s;
        scene_t scene;
        frame_record f;
        logic [31:0] data;
        bit seen;

        s = default_settings();
        set_angles(s, make_angles(0.0, 0.0, 0.0), make_angles(0.001, 0.0005, -0.002));
        start_block(s, 1'b0);
        scene = plain_scene(51);

        // mid-frame, right after the burst of output row 0; the ISP stops after row 5
        f = make_frame(scene, s, 6);
        fork
            send_frame(f);
            begin
                while (f.rows_seen < 1) @(posedge clk_core);
                repeat (100) @(posedge clk_core);
                reset_core();
                @(posedge clk_core);
                if (rect_valid !== 1'b0) begin
                    fail("core_reset: rect_valid high after the core reset");
                end
                expected_outputs.delete();
                ahb_read(ADDR_FRAME_COUNT, data);
                if (data != 0) begin
                    fail($sformatf("core_reset: FRAME_COUNT %0d right after the core reset", data));
                end
                note_core_reset_load();
            end
        join

        // a frame start right after it, before the resent load is built, is dropped
        send_dropped_start();
        wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after the core reset");
        if (irq_seen[IRQ_FRAME_DROPPED] != 1) begin
            fail($sformatf("core_reset: %0d FRAME_DROPPED interrupts for the frame before the core was ready", irq_seen[IRQ_FRAME_DROPPED]));
        end

        // mid-copy: a new set is committed as a load, and a core reset meets the copy
        s.frame_rows = 9'd18;
        set_angles(s, make_angles(0.0, 0.0, 0.0), make_angles(-0.0015, 0.001, 0.003));
        program_settings(s);
        commit(1'b1, 1'b0);
        bus_edge();
        rst_core_n = 1'b0;
        seen = 1'b0;
        for (int i = 0; i < 4 && !seen; i++) begin
            ahb_read(ADDR_STATUS, data);
            seen = data[STATUS_CORE_RESET];
            if (i == 0) begin
                #(1.7);
                rst_core_n = 1'b1;
            end
        end
        if (!seen) begin
            fail("core_reset: STATUS.CORE_RESET never seen for a core reset of minimum length");
        end
        ahb_read(ADDR_ID, data);
        if (data != 32'h5352_4501) begin
            fail($sformatf("core_reset: ID %h right after the core reset", data));
        end
        ahb_read(ADDR_RESIDUAL_COUNT, data);
        if (data != 0) begin
            fail($sformatf("core_reset: RESIDUAL_COUNT %0d after the core reset", data));
        end
        note_core_reset_load();
        wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after the second core reset");
        wait_status(STATUS_COPY_BUSY, 1'b0, 400, "copy after the second core reset");
        repeat (BUILD_WAIT) @(posedge clk_core);
        f = make_frame(scene, s, ROWS + 2);
        run_frame(f, "core_reset mid-copy");
        expect_report_fields(1, 0, "core_reset mid-copy");
    endtask

    // HRESETn alone in each cycle of a copy, while a frame runs
    task automatic test_hreset();
        settings_t a;
        settings_t b;
        frame_record f;
        logic [31:0] data;
        int span;

        a = default_settings();
        start_block(a, 1'b0);

        // length of a copy in HCLK cycles
        b = a;
        b.frame_rows = 9'd17;
        b.texture_gate = 16'h0080;
        program_settings(b);
        ahb_write(ADDR_CTRL, 32'h2);
        span = 0;
        ahb_read(ADDR_STATUS, data);
        while (data[STATUS_COPY_BUSY] && span < 200) begin
            ahb_read(ADDR_STATUS, data);
            span++;
        end
        span = 3 * span + 3;
        $display("hreset: a copy takes up to %0d HCLK cycles", span);
        program_settings(a);
        commit(1'b0, 1'b1);

        f = make_frame(plain_scene(61), a, ROWS);
        fork
            send_frame(f);
            begin
                repeat (200) @(posedge clk_core);
                reader_enabled = 1'b0;
                for (int i = 0; i <= span; i++) begin
                    program_settings(b);
                    ahb_write(ADDR_CTRL, 32'h2);
                    repeat (i) begin
                        bus_edge();
                    end
                    HRESETn = 1'b0;
                    repeat (BUS_RESET_HCLK) begin
                        bus_edge();
                    end

                    // release after an edge, with an address phase in the first cycle after it
                    HRESETn = 1'b1;
                    ahb_hsel = 1'b1;
                    ahb_haddr = ADDR_IRQ_ENABLE;
                    ahb_htrans = 2'b10;
                    ahb_hwrite = 1'b1;
                    ahb_hsize = 3'd2;
                    bus_edge();
                    bus_idle();
                    ahb_hwdata = 32'hf;
                    @(posedge HCLK);
                    ahb_expect(ADDR_IRQ_ENABLE, 32'hf, 32'hffff_ffff, "hreset first-cycle write");
                    ahb_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "hreset CTRL");
                    ahb_expect(ADDR_FRAME_ROWS, 32'h1e0, 32'hffff_ffff, "hreset FRAME_ROWS");
                    ahb_expect(ADDR_ANGLES, 32'h0, 32'hffff_ffff, "hreset status copy");
                    ahb_expect(ADDR_STATUS, 32'h4, 32'hffff_ffff, "hreset STATUS");
                end
                program_settings(b);
                reader_enabled = 1'b1;
            end
        join
        wait_report(1, 5 * LINE_PERIOD + SOLVER_CYCLES + 4000, "hreset");
        check_frame(f, "hreset during the copies");

        // the last pass above let its copy finish, so the core holds b from the next frame
        note_commit(b);
        f = make_frame(plain_scene(62), b, ROWS + 1);
        run_frame(f, "hreset after the copies");
        expect_report_fields(2, 0, "hreset");
    endtask

    // Both resets together from a random state, at the start and in the burst of output row 2
    task automatic test_both_resets();
        settings_t s;
        frame_record f;
        int seed;

        seed = 7;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        s = default_settings();
        start_block(s, 1'b1);
        f = make_frame(plain_scene(71), s, ROWS);
        fork
            send_frame(f);
            begin
                while (f.rows_seen < 2 || rect_valid !== 1'b1) @(posedge clk_core);
                repeat (300) @(posedge clk_core);
                reset_both(1'b1);
                reader_enabled = 1'b1;
            end
        join
        wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after both resets");
        ahb_write(ADDR_IRQ_ENABLE, 32'hf);
        program_settings(s);
        commit(1'b1, 1'b1);
        f = make_frame(plain_scene(72), s, ROWS);
        run_frame(f, "both_resets");
        expect_report_fields(1, 0, "both_resets");
    endtask

    // Line syncs in vertical blanking, a frame start in the tail, and one right after the tail while
    // the solver still runs
    task automatic test_blanking();
        settings_t s;
        scene_t scene;
        frame_record f1;
        frame_record f2;
        longint last_row;

        // A NaN PIVOT_MIN rejects no pivot, because a compare with a NaN on the right is false
        s = default_settings();
        s.calib_enable = 1'b1;
        s.pivot_min = 32'h7fc0_0000;
        start_block(s, 1'b0);
        scene = plain_scene(81);
        scene.right_error = make_angles(0.0008, 0.0006, 0.0);
        f1 = make_frame(scene, s, ROWS);
        f1.blank_rows = 2;
        f2 = make_frame(scene, s, ROWS);
        fork
            send_frame(f1);
            begin
                while (f1.row_cycle.size() < f1.rows) begin
                    @(posedge clk_core);
                end
                last_row = f1.row_cycle[f1.rows - 1];
            end
        join

        // the tail ends one cycle after the array is idle, B + 1,562, with B 8 cycles before the burst's first pixel
        while (core_cycle < last_row + 300) begin
            @(posedge clk_core);
        end
        send_dropped_start();
        while (core_cycle < last_row - 8 + 1563 + 20) begin
            @(posedge clk_core);
        end
        send_frame(f2);
        wait_report(2, 5 * LINE_PERIOD + SOLVER_CYCLES + 4000, "blanking");
        if (reports.size() >= 2) begin
            if (!reports[0].solver_status[STATUS_DEFERRED]) begin
                fail($sformatf("blanking: SOLVER_STATUS %h without DEFERRED for a frame start before the solve ended", reports[0].solver_status));
            end
            if (reports[0].cycle < f2.fsync_cycle) begin
                fail("blanking: the report came before the next frame start, so nothing was deferred");
            end
            check_frame(f1, "blanking deferred");
            check_frame(f2, "blanking after the deferral");
            expect_report_fields(2, 1, "blanking");
        end
        if (irq_seen[IRQ_FRAME_DROPPED] != 1) begin
            fail($sformatf("blanking: %0d FRAME_DROPPED interrupts, expected 1", irq_seen[IRQ_FRAME_DROPPED]));
        end
    endtask

    // irq comes from a register, one HCLK cycle after the write that changed its inputs
    task automatic expect_irq(bit value, string when);
        @(posedge HCLK);
        @(negedge HCLK);
        if (irq !== value) begin
            fail($sformatf("ahb: irq is %b %s", irq, when));
        end
    endtask

    // Registers, byte lanes, unmapped space, commit, load and the interrupt
    typedef struct {
        logic [11:0] address;
        logic [31:0] reset;
        logic [31:0] mask;
    } register_t;

    task automatic test_ahb();
        register_t writable[$];
        register_t readable[$];
        logic [11:0] unmapped[$];
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] pattern;
        settings_t s;
        frame_record f;

        s = default_settings();
        reset_both(1'b0);

        // reset values, before the host has written anything
        writable = '{
            '{ADDR_CTRL, 32'h1, 32'h1}, '{ADDR_IRQ_ENABLE, 32'h0, 32'hf},
            '{12'h020, 32'h0, 32'hffff_ffff}, '{12'h024, 32'h0, 32'hffff_ffff}, '{12'h028, 32'h0, 32'hffff_ffff},
            '{12'h02c, 32'h0, 32'hffff_ffff}, '{12'h030, 32'h0, 32'hffff_ffff}, '{12'h034, 32'h0, 32'hffff_ffff},
            '{ADDR_FOCAL, 32'h2d00, 32'hffff}, '{ADDR_CX, 32'h1778, 32'hffff}, '{ADDR_CY, 32'h0ef8, 32'hffff},
            '{ADDR_DAMPING, 32'h3c23d70a, 32'hffff_ffff}, '{ADDR_EPSILON, 32'h3f800000, 32'hffff_ffff},
            '{ADDR_PIVOT_MIN, 32'h3a83126f, 32'hffff_ffff}, '{ADDR_MAX_STEP, 32'h3a03126f, 32'hffff_ffff},
            '{ADDR_TEXTURE_GATE, 32'h100, 32'hffff}, '{ADDR_MIN_RESIDUALS, 32'h40, 32'hffff}, '{ADDR_FRAME_ROWS, 32'h1e0, 32'h1ff}
        };
        readable = '{'{ADDR_ID, 32'h5352_4501, 32'h0}, '{ADDR_IRQ_STATUS, 32'h0, 32'h0}};
        for (int i = 0; i < 12; i++) begin
            readable.push_back('{12'h080 + 12'(4 * i), 32'h0, 32'h0});
        end
        for (int i = 0; i < 9; i++) begin
            readable.push_back('{ADDR_H_LEFT + 12'(4 * i), 32'h0, 32'h0});
            readable.push_back('{ADDR_H_RIGHT + 12'(4 * i), 32'h0, 32'h0});
        end
        unmapped = '{12'h014, 12'h018, 12'h01c, 12'h038, 12'h03c, 12'h04c, 12'h06c, 12'h070, 12'h07c, 12'h0b0, 12'h0bc, 12'h0e4, 12'h0fc, 12'h124, 12'h200, 12'h800, 12'hffc};
        foreach (writable[i]) begin
            ahb_expect(writable[i].address, writable[i].reset, 32'hffff_ffff, "reset value");
        end
        foreach (readable[i]) begin
            ahb_expect(readable[i].address, readable[i].reset, 32'hffff_ffff, "reset value");
        end
        wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after reset");
        ahb_expect(ADDR_STATUS, 32'h4, 32'hffff_ffff, "STATUS when ready");

        // every writable register, whole words and then each byte lane and halfword
        foreach (writable[i]) begin
            if (writable[i].address == ADDR_CTRL) begin
                continue;
            end
            for (int j = 0; j < 3; j++) begin
                pattern = (j == 0) ? 32'hffff_ffff : (j == 1) ? 32'h0000_0000 : 32'ha5c3_5a3c;
                ahb_write(writable[i].address, pattern);
                ahb_expect(writable[i].address, pattern & writable[i].mask, 32'hffff_ffff, "word write");
            end
            expected = 32'ha5c3_5a3c;
            for (int lane = 0; lane < 4; lane++) begin
                pattern = (32'h11 * (lane + 3)) << (8 * lane);
                ahb_write_narrow(writable[i].address + 12'(lane), pattern, 3'd0);
                expected[8 * lane +: 8] = pattern[8 * lane +: 8];
                ahb_expect(writable[i].address, expected & writable[i].mask, 32'hffff_ffff, "byte write");
            end
            ahb_write_narrow(writable[i].address + 12'h2, 32'h9876_0000, 3'd1);
            expected[31:16] = 16'h9876;
            ahb_expect(writable[i].address, expected & writable[i].mask, 32'hffff_ffff, "upper halfword write");
            ahb_write_narrow(writable[i].address, 32'h0000_4321, 3'd1);
            expected[15:0] = 16'h4321;
            ahb_expect(writable[i].address, expected & writable[i].mask, 32'hffff_ffff, "lower halfword write");
            ahb_write(writable[i].address, writable[i].reset);
        end
        ahb_write(ADDR_CTRL, 32'hffff_fff9);
        ahb_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL reads only CALIB_ENABLE");
        ahb_write(ADDR_CTRL, 32'h0);
        ahb_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL cleared");
        ahb_write(ADDR_CTRL, 32'h1);

        // read-only and unmapped addresses ignore writes
        foreach (readable[i]) begin
            if (readable[i].address == ADDR_IRQ_STATUS) begin
                continue;
            end
            ahb_write(readable[i].address, 32'h1234_5678);
            ahb_expect(readable[i].address, readable[i].reset, 32'hffff_ffff, "read-only write");
        end
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hffff_ffff);
            ahb_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
        end
        ahb_expect(ADDR_STATUS, 32'h4, 32'hffff_ffff, "STATUS after the pattern writes");

        // transfers that must do nothing: IDLE, BUSY, no select, bus not ready
        ahb_transfer(ADDR_TEXTURE_GATE, 1'b1, 32'h7, 3'd2, 2'b00, data);
        ahb_transfer(ADDR_TEXTURE_GATE, 1'b1, 32'h7, 3'd2, 2'b01, data);
        bus_lock();
        bus_edge();
        ahb_hsel = 1'b0;
        ahb_haddr = ADDR_TEXTURE_GATE;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        bus_edge();
        bus_idle();
        ahb_hwdata = 32'h7;
        bus_edge();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hready = 1'b0;
        bus_edge();
        bus_idle();
        ahb_hready = 1'b1;
        @(posedge HCLK);
        ahb_busy = 1'b0;
        ahb_expect(ADDR_TEXTURE_GATE, 32'h100, 32'hffff_ffff, "transfers that must be ignored");

        // a write and a read of the same register back to back
        bus_lock();
        bus_edge();
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_MIN_RESIDUALS;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        bus_edge();
        ahb_hwdata = 32'h0000_0033;
        ahb_hwrite = 1'b0;
        bus_edge();
        bus_idle();
        @(negedge HCLK);
        if (ahb_hrdata !== 32'h33) begin
            fail($sformatf("ahb: read right after a write returns %h", ahb_hrdata));
        end
        @(posedge HCLK);
        ahb_busy = 1'b0;
        ahb_write(ADDR_MIN_RESIDUALS, 32'h40);

        // COPY_BUSY while a copy is in flight, and a second commit held behind it
        s.texture_gate = 16'h00c0;
        program_settings(s);
        ahb_write(ADDR_CTRL, 32'h6);
        ahb_read(ADDR_STATUS, data);
        if (!data[STATUS_COPY_BUSY]) begin
            fail($sformatf("ahb: STATUS %h without COPY_BUSY right after COMMIT", data));
        end
        s.texture_gate = 16'h0140;
        ahb_write(ADDR_TEXTURE_GATE, 32'h140);
        ahb_write(ADDR_CTRL, 32'h2);
        wait_status(STATUS_COPY_BUSY, 1'b0, 400, "two commits");
        staged = s;
        note_commit(s);
        note_load(s);
        repeat (BUILD_WAIT) @(posedge clk_core);
        ahb_write(ADDR_IRQ_ENABLE, 32'h1);
        reader_enabled = 1'b1;

        // staged values stay out of the core until COMMIT, and a plain commit keeps the angles
        set_angles(s, make_angles(0.0, 0.0, 0.0), make_angles(0.002, 0.001, -0.003));
        program_settings(s);
        commit(1'b0, 1'b1);
        ahb_write(ADDR_FRAME_ROWS, 32'd20);
        f = make_frame(plain_scene(91), s, ROWS + 4);
        run_frame(f, "ahb commit");
        s.frame_rows = 9'd20;

        // interrupt: status AND enable, from a register, cleared by writing 1
        reader_enabled = 1'b0;
        repeat (10) @(posedge HCLK);
        ahb_write(ADDR_IRQ_ENABLE, 32'h0);
        ahb_write(ADDR_IRQ_STATUS, 32'hf);

        // the first start is accepted and then abandoned by the second, which is dropped
        send_dropped_start();
        send_dropped_start();
        repeat (20) @(posedge HCLK);
        ahb_expect(ADDR_IRQ_STATUS, 32'h4, 32'hffff_ffff, "FRAME_DROPPED cause");
        expect_irq(1'b0, "with every enable at 0");
        ahb_write(ADDR_IRQ_ENABLE, 32'h4);
        expect_irq(1'b1, "with FRAME_DROPPED pending and enabled");
        ahb_write(ADDR_IRQ_STATUS, 32'h3);
        expect_irq(1'b1, "after writing 1 to the other bits");
        ahb_write(ADDR_IRQ_STATUS, 32'h4);
        expect_irq(1'b0, "after FRAME_DROPPED was cleared");
        ahb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after the clear");
        ahb_expect(ADDR_DROPPED_FRAMES, 32'h0, 32'hffff_ffff, "DROPPED_FRAMES until the next report");
    endtask


    // An ISP restart: a frame abandoned by an isp_fsync, and the next frame start near the last burst
    // that the abandoned frame's line syncs started
    //
    // The window. Let the abandoned frame's last line sync (of its row j, j >= 5) be high at the port
    // in cycle t, so that its registered line sync is high in L = t + 1. The Output rows table of the
    // specification starts the burst of output row j - 5 at L + 24 (OUT_OFFSET) and puts its first
    // pixel at rect_* at L + 32 and its last at L + 783. A burst is 752 pixels in 752 consecutive
    // cycles, so it runs from its start at L + 24 to L + 775 (L + OUT_OFFSET + WIDTH - 1), and rect_*
    // shows it 8 cycles later. A frame start in port cycle t + d is registered as the line sync is and
    // judged in cycle L + d, where that burst is pending for d = 1 to 23, starts at d = 24, runs for
    // d = 25 to 775 and has ended from d = 776 on. The specification's Frame acceptance section
    // drops a frame start registered at L + 1 to L + 776, since the sequencer's flag follows the
    // burst by one cycle. The bench therefore expects a frame start with
    // RESTART_WINDOW_FIRST <= d <= RESTART_WINDOW_LAST (1 to 776) to be dropped, and one with
    // d >= 777, or after an abandoned frame with no burst (j < 5), to be accepted. The abandoning
    // isp_fsync comes between the two, at t + cut, so d = 1 cannot be sent; d = 3, with the abandoning
    // isp_fsync in the cycle right after the line sync and one idle cycle before the next frame start,
    // is the nearest case with every isp_fsync a one-cycle pulse. The rows of the abandoned frame are
    // sent whole except the last, which the abandoning isp_fsync cuts after cut - 1 cycles.
    localparam int RESTART_WINDOW_FIRST = 1;
    localparam int RESTART_WINDOW_LAST = OUT_OFFSET + WIDTH;

    // FRAME_DROPPED is read and cleared in one interrupt visit, so two drops this many cycles apart
    // raise it twice (they arrive about 12 cycles after the isp_fsync); closer drops may share a visit
    localparam int RESTART_IRQ_APART = 100;

    typedef struct {
        int distance;
        int cut;
        int line_syncs;
        bit whole;
    } restart_case_t;

    // One case: the abandoned frame (rows 0 to line_syncs - 1, its last row cut by the abandoning
    // isp_fsync), the frame start at distance, which is either dropped (a frame of one row) or is the
    // frame that follows, and that following frame, which is the next case's abandoned frame or, for
    // a case marked whole, a whole frame checked against the model with its status report
    class restart_record;
        restart_case_t c;
        bit has_burst;
        bit drop;
        frame_record abandoned;
        frame_record dropped;
        frame_record next;
        longint abandon_cycle;
        longint end_cycle;
        string label;
    endclass

    bit restart_base_valid;
    int restart_base_frames;
    int restart_base_dropped;
    int restart_frames_due;
    int restart_drops_due;

    // Rows of a frame that ended early, bit-exact against the model with the homographies of a report
    function automatic void check_rows(frame_record f, int rows, report_t r, string what);
        sre_image model_left;
        sre_image model_right;
        int reach;
        int edges;
        int mismatches;

        if (f.rows_seen != rows) begin
            fail($sformatf("%s: frame %0d gave %0d rows at rect_*, expected %0d", what, f.number, f.rows_seen, rows));
        end
        model_left = new(f.rows);
        model_right = new(f.rows);
        reach = 0;
        edges = 0;
        mismatches = 0;
        for (int y = 0; y < rows && y < f.rows_seen; y++) begin
            sre_model::remap_row(f.source_left, r.h_left, y, f.rows, model_left, reach, edges);
            sre_model::remap_row(f.source_right, r.h_right, y, f.rows, model_right, reach, edges);
            for (int x = 0; x < WIDTH; x++) begin
                if (f.out_left.get(x, y) != model_left.get(x, y) || f.out_right.get(x, y) != model_right.get(x, y)) begin
                    mismatches++;
                    if (mismatches <= 3) begin
                        fail($sformatf("%s: frame %0d pixel (%0d, %0d) is %0d/%0d, model %0d/%0d", what, f.number, x, y, f.out_left.get(x, y), f.out_right.get(x, y), model_left.get(x, y), model_right.get(x, y)));
                    end
                end
            end
        end
        if (mismatches > 3) begin
            fail($sformatf("%s: frame %0d has %0d pixel mismatches in all", what, f.number, mismatches));
        end
    endfunction

    // A group of cases sent back to back, closed by a whole frame and its report
    task automatic restart_group(restart_case_t group[$], sre_image sources[6]);
        restart_record cases[$];
        restart_record rec;
        frame_record order[$];
        frame_record f;
        frame_record whole;
        int count;
        int sent_target;
        int errors_before;
        int drops;
        int drops_later;
        int frames;
        int picture;
        longint last_sync;
        longint frame_start_cycle;
        longint bursts_end;
        longint expected_starts[$];
        longint seen_starts[$];
        report_t r;
        bit found;
        string group_label;
        string arrivals;
        string wanted;
        string outcome;

        // the frames, in the order the ISP sends them, each picture other than the one before
        expected_outputs.delete();
        current_output = null;
        output_open = 1'b0;
        count = reports.size();
        picture = 0;
        f = null;
        foreach (group[i]) begin
            rec = new;
            rec.c = group[i];
            rec.has_burst = group[i].line_syncs >= 6;
            rec.drop = rec.has_burst && group[i].distance >= RESTART_WINDOW_FIRST && group[i].distance <= RESTART_WINDOW_LAST;
            rec.label = $sformatf("restart d=%0d (cut %0d, last row %0d)", group[i].distance, group[i].cut, group[i].line_syncs - 1);
            if (f == null) begin
                frame_number++;
                f = new(frame_number, ROWS, group[i].line_syncs);
                f.source_left = sources[0];
                f.source_right = sources[1];
                picture = 1;
            end
            rec.abandoned = f;
            f.cut_cycle = group[i].cut;
            f.restart_gap = group[i].distance - group[i].cut;
            f.expect_accept = rec.has_burst;
            order.push_back(f);
            if (rec.drop) begin
                frame_number++;
                rec.dropped = new(frame_number, ROWS, 1);
                rec.dropped.source_left = sources[2 * picture];
                rec.dropped.source_right = sources[2 * picture + 1];
                rec.dropped.expect_accept = 1'b0;
                picture = (picture + 1) % 3;
                order.push_back(rec.dropped);
            end
            frame_number++;
            f = new(frame_number, ROWS, (i == group.size() - 1) ? ROWS : group[i + 1].line_syncs);
            f.source_left = sources[2 * picture];
            f.source_right = sources[2 * picture + 1];
            picture = (picture + 1) % 3;
            rec.next = f;
            cases.push_back(rec);
        end
        whole = f;
        order.push_back(whole);

        // Failures while the frames run name the case whose last line sync came last, since all that
        // its frame start can break comes after that line sync
        fork
            begin
                foreach (cases[i]) begin
                    while (cases[i].abandoned.lsync_cycle.size() < cases[i].c.line_syncs) begin
                        @(posedge clk_core);
                    end
                    fail_context = cases[i].label;
                    $display("%s: last line sync at cycle %0d", cases[i].label, cases[i].abandoned.lsync_cycle[cases[i].c.line_syncs - 1]);
                end
            end
        join_none

        // queued together, so that each starts right behind the one before
        sent_target = isp_sent + order.size();
        foreach (order[i]) begin
            fork
                send_frame(order[i]);
            join_none
            wait (isp_queue.size() == i + 1);
        end
        while (isp_sent < sent_target) begin
            @(isp_completed);
        end
        fail_context = cases[cases.size() - 1].label;
        wait_report(count + 1, 5 * LINE_PERIOD + 4000, "the whole frame at the end");
        fail_context = "";

        // the whole frame's report, which check_frame claims later
        found = 1'b0;
        foreach (reports[i]) begin
            if (!found && i > report_claimed && reports[i].cycle > whole.fsync_cycle) begin
                r = reports[i];
                found = 1'b1;
            end
        end
        foreach (cases[i]) begin
            cases[i].abandon_cycle = cases[i].abandoned.lsync_cycle[cases[i].c.line_syncs - 1] + cases[i].c.cut;
        end
        foreach (cases[i]) begin
            cases[i].end_cycle = (i + 1 < cases.size()) ? cases[i + 1].abandon_cycle : core_cycle;
        end

        foreach (cases[i]) begin
            rec = cases[i];
            fail_context = rec.label;
            outcome = rec.drop ? "dropped" : "accepted";
            $display("%s: frame start expected %s, at cycle %0d", rec.label, outcome, rec.abandon_cycle - rec.c.cut + rec.c.distance);

            // the frame start came where the case puts it
            last_sync = rec.abandoned.lsync_cycle[rec.c.line_syncs - 1];
            frame_start_cycle = rec.drop ? rec.dropped.fsync_cycle : rec.next.fsync_cycle;
            if (frame_start_cycle - last_sync != rec.c.distance) begin
                fail($sformatf("the frame start came %0d cycles after the last line sync, not %0d", frame_start_cycle - last_sync, rec.c.distance));
            end

            // the abandoned frame gives exactly the bursts that its line syncs started, rows 0 to j - 5
            expected_starts.delete();
            seen_starts.delete();
            for (int y = 0; y + 5 < rec.c.line_syncs; y++) begin
                expected_starts.push_back(rec.abandoned.lsync_cycle[y + 5] + RECT_DELAY);
            end
            bursts_end = rec.next.fsync_cycle + 5 * LINE_PERIOD;
            foreach (burst_starts[k]) begin
                if (burst_starts[k] >= rec.abandoned.fsync_cycle && burst_starts[k] < bursts_end) begin
                    seen_starts.push_back(burst_starts[k]);
                end
            end
            if (seen_starts.size() != expected_starts.size()) begin
                fail($sformatf("the abandoned frame gave %0d bursts, expected %0d", seen_starts.size(), expected_starts.size()));
            end
            for (int k = 0; k < seen_starts.size() && k < expected_starts.size(); k++) begin
                if (seen_starts[k] != expected_starts[k]) begin
                    fail($sformatf("burst %0d of the abandoned frame started %0d cycles after the line sync of row %0d, expected %0d", k, seen_starts[k] - rec.abandoned.lsync_cycle[k + 5], k + 5, RECT_DELAY));
                end
            end

            // its rows, and those of a frame before it that ended early, against the model
            if (found) begin
                check_rows(rec.abandoned, expected_starts.size(), r, "abandoned frame");
            end

            // the frame after the case is accepted: it gives rows at rect_* if it has a burst
            if (rec.next.expect_accept && rec.next.row_cycle.size() == 0) begin
                wanted = rec.drop ? "after the dropped frame start" : "started at this distance";
                fail($sformatf("the frame %s gave no rows at rect_*, so it was not accepted", wanted));
            end

            // FRAME_DROPPED: the abandoning isp_fsync's, the dropped frame start's (a visit of its own
            // when the two are RESTART_IRQ_APART apart), and none from the frame after them; the
            // abandoning isp_fsync's may come after an accepted frame start
            drops = 0;
            drops_later = 0;
            arrivals = "";
            foreach (drop_irq_cycles[k]) begin
                if (drop_irq_cycles[k] >= rec.abandon_cycle && drop_irq_cycles[k] < rec.end_cycle) begin
                    arrivals = {arrivals, $sformatf(" %0d", drop_irq_cycles[k] - rec.abandon_cycle)};
                    if (rec.drop && drop_irq_cycles[k] >= rec.next.fsync_cycle) begin
                        drops_later++;
                    end else begin
                        drops++;
                    end
                end
            end
            if (rec.drop) begin
                wanted = (rec.c.distance - rec.c.cut >= RESTART_IRQ_APART) ? "2" : "1 or 2";
                if (drops < 1 || drops > 2 || (rec.c.distance - rec.c.cut >= RESTART_IRQ_APART && drops != 2)) begin
                    fail($sformatf("%0d FRAME_DROPPED interrupts for the abandoning isp_fsync and the frame start %0d cycles after it, expected %s", drops, rec.c.distance - rec.c.cut, wanted));
                end
                if (drops_later != 0) begin
                    fail($sformatf("%0d FRAME_DROPPED interrupts from the start of the frame after the dropped one", drops_later));
                end
            end else if (drops != 1) begin
                fail($sformatf("%0d FRAME_DROPPED interrupts for the abandoning isp_fsync and an accepted frame start, expected 1", drops));
            end

            errors_before = context_errors.exists(rec.label) ? context_errors[rec.label] : 0;
            outcome = (errors_before == 0) ? "pass" : "FAIL";
            fail_context = "";
            $display("%s: %s so far, %0d bursts of the abandoned frame, FRAME_DROPPED seen at cut +%s, %0d errors", rec.label, outcome, seen_starts.size(), arrivals, errors_before);
        end

        // the whole frame at the end: rows, timing, pixels, clamps, residuals and report
        group_label = $sformatf("restart d=%0d to %0d", cases[0].c.distance, cases[cases.size() - 1].c.distance);
        fail_context = cases[cases.size() - 1].label;
        wanted = cases[cases.size() - 1].drop ? "whole frame after the dropped frame start" : "whole frame accepted";
        check_frame(whole, wanted);

        // counters over AHB: each abandoned frame and the whole frame were accepted; each abandoning
        // isp_fsync and each frame start in the window were dropped
        frames = cases.size() + 1;
        drops = cases.size();
        foreach (cases[i]) begin
            if (cases[i].drop) begin
                drops++;
            end
        end
        restart_frames_due += frames;
        restart_drops_due += drops;
        fail_context = group_label;
        if (found) begin
            if (restart_base_valid) begin
                if (r.frame_count != restart_base_frames + restart_frames_due) begin
                    fail($sformatf("FRAME_COUNT went from %0d to %0d, expected %0d more", restart_base_frames, r.frame_count, restart_frames_due));
                end
                if (r.dropped_frames != restart_base_dropped + restart_drops_due) begin
                    fail($sformatf("DROPPED_FRAMES went from %0d to %0d, expected %0d more", restart_base_dropped, r.dropped_frames, restart_drops_due));
                end
            end
            $display("%s: FRAME_COUNT %0d, DROPPED_FRAMES %0d", group_label, r.frame_count, r.dropped_frames);
            restart_base_valid = 1'b1;
            restart_base_frames = r.frame_count;
            restart_base_dropped = r.dropped_frames;
            restart_frames_due = 0;
            restart_drops_due = 0;
        end
        fail_context = "";
    endtask

    task automatic test_restart();
        settings_t s;
        scene_t scene;
        sre_image sources[6];
        restart_case_t cases[$];
        restart_case_t group[$];
        restart_case_t one;
        int only;

        // Distances around the burst's start (23, 24, 25) and end (775, 776, 777). The abandoning
        // isp_fsync comes right before the next frame start, or early (while the burst is pending or
        // at its start) in some cases, and a cut in row 9 leaves the burst of row 4, which carries
        // passes. At d = 20 the abandoned frame has line syncs of rows 0 to 4 only, so no burst is
        // pending and the frame start is accepted. Each case's following frame is the next case's
        // abandoned frame, except after a case marked whole, so that the run stays short; its rows are
        // checked against the model too. In descending order, so that on a block that accepts frame
        // starts in the window the cases that fire an RTL assertion (a frame start before the burst
        // starts) come last. +restart_distance=D runs only the case at distance D, with a whole frame
        // after it.
        cases = '{
            '{900, 898, 10, 0}, '{800, 798, 6, 0}, '{790, 24, 6, 0}, '{780, 400, 6, 0}, '{777, 775, 6, 0},
            '{776, 2, 6, 1}, '{775, 773, 6, 0}, '{700, 12, 6, 0}, '{400, 200, 6, 0}, '{100, 2, 6, 0},
            '{30, 28, 6, 0}, '{25, 23, 6, 0}, '{24, 22, 6, 0}, '{23, 21, 6, 0}, '{20, 18, 5, 0},
            '{10, 8, 6, 0}, '{3, 1, 6, 1}
        };
        only = 0;
        void'($value$plusargs("restart_distance=%d", only));

        s = default_settings();
        set_angles(s, make_angles(0.0005, -0.0004, 0.001), make_angles(0.001, 0.0005, -0.002));
        start_block(s, 1'b0);
        for (int n = 0; n < 3; n++) begin
            scene = plain_scene(101 + n);
            sources[2 * n] = new(ROWS);
            sources[2 * n + 1] = new(ROWS);
            scene_painter::render(scene, 0, q12_4_to_real(s.focal), q12_4_to_real(s.cx), q12_4_to_real(s.cy), sources[2 * n]);
            scene_painter::render(scene, 1, q12_4_to_real(s.focal), q12_4_to_real(s.cx), q12_4_to_real(s.cy), sources[2 * n + 1]);
        end
        restart_base_valid = 1'b1;
        restart_base_frames = 0;
        restart_base_dropped = 0;
        restart_frames_due = 0;
        restart_drops_due = 0;
        burst_watch = 1'b1;
        foreach (cases[i]) begin
            if (only == 0) begin
                group.push_back(cases[i]);
                if (cases[i].whole) begin
                    restart_group(group, sources);
                    group.delete();
                end
            end else if (cases[i].distance == only) begin
                one = cases[i];
                one.whole = 1'b1;
                group.push_back(one);
                restart_group(group, sources);
                group.delete();
            end
        end
        burst_watch = 1'b0;
        if (only != 0 && reports.size() == 0 && errors == 0) begin
            fail($sformatf("restart: no case at distance %0d", only));
        end
    endtask

    //------------------------------------------------------------------
    // Frame ends against the next frame start
    //------------------------------------------------------------------

    // At 48 lanes the cases run at the shortest line, 1,800 cycles. From 24 lanes down the passes
    // need 3,074 cycles a line, and the cases take the sensor's 3,302.
    localparam int END_LINE = (PASSES_RUN > 2) ? 3302 : LINE_PERIOD;
    localparam int END_PASSES = 756 * PASSES_RUN + 50;
    localparam logic [7:0] DEFERRED = 8'h10;
    localparam homography_t IDENTITY = 288'h40000000_00000000_00000000_00000000_40000000_00000000_00000000_00000000_40000000;

    typedef struct {
        logic [7:0] status;
        logic [95:0] angles;
        int count;
    } outcome_t;

    // First accepted isp_fsync after the line sync T of row 15: the fifth tail tick comes at
    // T + 1 + 5 line periods, the last burst 24 cycles after it, and the tail ends as the array goes
    // idle, END_PASSES after the burst start. That is T + 10,587 at 48 lanes and 1,800-cycle lines,
    // and T + 5 x 3,302 + 3,099 at 16 lanes.
    function automatic int first_start(int line_period);
        return 5 * line_period + 25 + END_PASSES;
    endfunction

    // Random luma in both cameras, the same under every simulator and seed
    function automatic frame_record random_frame(int number, int seed, int line_period, int rows = ROWS);
        frame_record f;

        f = new(number, rows, rows);
        f.line_period = line_period;
        for (int y = 0; y < rows; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                f.source_left.set(x, y, 8'(scene_painter::lattice(x, y, seed)));
                f.source_right.set(x, y, 8'(scene_painter::lattice(x, y, seed + 5000)));
            end
        end
        return f;
    endfunction

    // Left row 13, the last one searched, is flat from strip 40 on. The frame's last residual then
    // leaves the array at least 113 cycles before the rows are done, and its sums are complete
    // before the next frame start can be accepted. This keeps a lost report out of cases 2 to 6.
    function automatic void end_rows_early(frame_record f);
        for (int x = 40 * STRIP_WIDTH; x < WIDTH; x++) begin
            f.source_left.set(x, ROWS - 3, 8'd128);
        end
    endfunction

    // Residuals of a frame that ran on the given homographies
    function automatic void frame_residuals(frame_record f, settings_t s, homography_t h_left, homography_t h_right, int first_row, int last_row, inout strip_result_t residuals[$]);
        sre_image left;
        sre_image right;
        int reach_clamps;
        int edge_clamps;
        int partial;

        left = new(f.rows);
        right = new(f.rows);
        reach_clamps = 0;
        edge_clamps = 0;
        partial = 0;
        for (int y = 0; y < f.rows; y++) begin
            sre_model::remap_row(f.source_left, h_left, y, f.rows, left, reach_clamps, edge_clamps);
            sre_model::remap_row(f.source_right, h_right, y, f.rows, right, reach_clamps, edge_clamps);
        end
        for (int row = first_row; row <= last_row; row++) begin
            sre_model::row_residuals(left, right, row, s.texture_gate, SEARCH_RANGE - LANES, residuals, partial);
        end
    endfunction

    // The frame's solve, bit for bit, with the settings of its own start and the right angles and
    // homographies in force during the frame. The loads of these cases leave the left angles at zero.
    function automatic outcome_t measured_outcome(frame_record f, settings_t s, homography_t h_left, homography_t h_right, logic [95:0] in_force);
        outcome_t outcome;
        strip_result_t residuals[$];
        solve_result_t model;
        angles_t right;

        frame_residuals(f, s, h_left, h_right, 2, f.rows - 3, residuals);
        right = make_angles(fp32_to_real(in_force[31:0]), fp32_to_real(in_force[63:32]), fp32_to_real(in_force[95:64]));
        model = sre_solver_model::solve_step(residuals, make_angles(0.0, 0.0, 0.0), right, solver_settings(s));
        outcome.count = model.count;
        outcome.angles = in_force;
        outcome.status = 8'h02;
        if (model.count >= s.min_residuals) begin
            outcome.status = sre_fp32_model::damped_step(model.jtj, model.jte, s.damping, s.epsilon, s.pivot_min, s.max_step, in_force, 32'h0, outcome.angles);
        end
        if (!outcome.status[STATUS_APPLIED]) begin
            fail($sformatf("frame %0d: the model rejects its solve (status %h), so the case checks no angles", f.number, outcome.status));
        end
        return outcome;
    endfunction

    function automatic outcome_t zero_angle_outcome(frame_record f, settings_t s);
        return measured_outcome(f, s, IDENTITY, IDENTITY, 96'h0);
    endfunction

    function automatic bit last_strip_measured(frame_record f, settings_t s);
        strip_result_t residuals[$];

        frame_residuals(f, s, IDENTITY, IDENTITY, f.rows - 3, f.rows - 3, residuals);
        return residuals[STRIPS - 1].accepted;
    endfunction

    // The next frame started at the gap the case gives, and was accepted
    function automatic void check_start(frame_record previous, frame_record next, int gap);
        longint distance;

        distance = next.fsync_cycle - previous.lsync_cycle[previous.rows - 1];
        if (distance != gap) begin
            fail($sformatf("frame %0d started at T + %0d, not T + %0d", next.number, distance, gap));
        end
        if (next.row_cycle.size() == 0) begin
            fail($sformatf("frame %0d gave no rows at rect_*, so its start at T + %0d was dropped", next.number, distance));
        end
    endfunction

    function automatic void check_report(report_t r, frame_record f, outcome_t expected, logic [7:0] status, int frames);
        if (r.residual_count != expected.count) begin
            fail($sformatf("frame %0d report: RESIDUAL_COUNT %0d, model %0d", f.number, r.residual_count, expected.count));
        end
        if (r.solver_status !== status) begin
            fail($sformatf("frame %0d report: SOLVER_STATUS %h, expected %h", f.number, r.solver_status, status));
        end
        if (r.line_period != f.line_period) begin
            fail($sformatf("frame %0d report: LINE_PERIOD %0d, expected %0d", f.number, r.line_period, f.line_period));
        end
        if (r.frame_count != frames || r.dropped_frames != 0) begin
            fail($sformatf("frame %0d report: FRAME_COUNT %0d and DROPPED_FRAMES %0d, expected %0d and 0", f.number, r.frame_count, r.dropped_frames, frames));
        end
    endfunction

    function automatic void check_angles(report_t r, logic [95:0] expected, string what);
        if (r.angles !== expected) begin
            fail($sformatf("%s: angles %h %h %h (roll, pitch, yaw), expected %h %h %h", what, r.angles[31:0], r.angles[63:32], r.angles[95:64], expected[31:0], expected[63:32], expected[95:64]));
        end
    endfunction

    // wait_after_last_row returns in the cycle before the one it names, and the source drives the
    // frame start in the cycle after that
    task automatic send_after(frame_record previous, frame_record next, int gap);
        wait_after_last_row(previous, gap - 1);
        send_frame(next);
        check_start(previous, next, gap);
    endtask

    // Case 1: frame 1's last residual comes from strip 46 of row 13, which ends the last pass at any
    // lane count and leaves the array one cycle before the rows are done. Frame 2 starts 13 cycles
    // after the first accepted cycle (T + 5 line periods + 1,600 at 48 lanes), with that residual
    // still in the queue.
    task automatic frame_end_lost_report(settings_t s);
        frame_record f1;
        frame_record f2;
        outcome_t expected;
        int seed;
        int gap;

        start_block(s, 1'b0);
        seed = 1100;
        f1 = random_frame(1, seed, END_LINE);
        while (!last_strip_measured(f1, s) && seed < 1120) begin
            seed++;
            f1 = random_frame(1, seed, END_LINE);
        end
        if (!last_strip_measured(f1, s)) begin
            fail("no seed gives a residual from strip 46 of row 13");
        end
        f2 = random_frame(2, seed + 1, END_LINE);
        expected = zero_angle_outcome(f1, s);
        gap = first_start(END_LINE) + 13;
        send_frame(f1);
        send_after(f1, f2, gap);

        // frame 2 ran on zero angles, so frame 1's result could not apply at its start
        if (reports.size() == 0) begin
            fail("frame 1 gave no report by the end of frame 2");
        end else begin
            if (reports[0].cycle < f2.fsync_cycle) begin
                fail("frame 1 reported before frame 2 started, so the case missed its timing");
            end
            check_report(reports[0], f1, expected, expected.status | DEFERRED, 2);
            if (reports[0].h_left != IDENTITY || reports[0].h_right != IDENTITY) begin
                fail("frame 1 report: the homographies of zero angles are not the identity");
            end
        end

        // frame 2 reports too, once a frame
        wait_report(2, 40000, "case 1: frame 2");
    endtask

    // Case 2: frame 1's result applies at frame 3's start, early in frame 2's solve. Frame 2 was
    // measured with zero angles, so its result, in force from frame 4, is its step alone.
    task automatic frame_end_measured_angles(settings_t s);
        frame_record f[4];
        outcome_t expected;
        int gap;

        start_block(s, 1'b0);
        for (int n = 0; n < 4; n++) begin
            f[n] = random_frame(n + 1, 1200 + n, END_LINE);
            end_rows_early(f[n]);
        end
        expected = zero_angle_outcome(f[1], s);
        gap = first_start(END_LINE) + 37;
        send_frame(f[0]);
        for (int n = 1; n < 4; n++) begin
            send_after(f[n - 1], f[n], gap);
        end

        // frame 3's report comes after frame 4's start and shows the angles in force there
        if (reports.size() < 3) begin
            fail($sformatf("%0d reports for the three frames before frame 4's end", reports.size()));
        end else begin
            if (reports[2].cycle < f[3].fsync_cycle) begin
                fail("frame 3 reported before frame 4 started, so the case missed its timing");
            end
            check_angles(reports[2], expected.angles, "frame 4 runs on frame 2's result");
        end
    endtask

    // Case 3: frame 1's result waits in the buffer through frame 2, and frame 3 starts about
    // 1,500 cycles into frame 2's solve, before that result is finished. Frame 3 therefore starts on
    // frame 1's result, the newest finished one, and frame 2's result misses the start and reports
    // DEFERRED. Frame 3's report shows the angles in force during frame 3.
    task automatic frame_end_waiting_result(settings_t s);
        frame_record f[3];
        outcome_t expected;

        start_block(s, 1'b0);
        for (int n = 0; n < 3; n++) begin
            f[n] = random_frame(n + 1, 1300 + n, END_LINE);
            end_rows_early(f[n]);
        end
        expected = zero_angle_outcome(f[0], s);
        send_frame(f[0]);
        send_after(f[0], f[1], first_start(END_LINE) + 37);
        send_after(f[1], f[2], first_start(END_LINE) + 1513);
        wait_report(3, 40000, "case 3: frame 3");

        if (reports.size() == 3) begin
            if (!reports[1].solver_status[STATUS_DEFERRED]) begin
                fail($sformatf("frame 2 report: SOLVER_STATUS %h without DEFERRED", reports[1].solver_status));
            end
            if (reports[2].cycle < f[2].lsync_cycle[f[2].rows - 1]) begin
                fail("frame 3 reported before its last row, so the case missed its timing");
            end
            check_angles(reports[2], expected.angles, "frame 3 runs on frame 1's result");
        end
    endtask

    // Case 4: MAX_STEP is infinite for frame 1, and 1e-6 is committed during it, so that it applies
    // at frame 2's start while frame 1's solve runs
    task automatic frame_end_own_settings(settings_t s);
        frame_record f[3];
        outcome_t expected[2];
        settings_t later;

        s.max_step = 32'h7f80_0000;
        later = s;
        later.max_step = 32'h3586_37bd;
        start_block(s, 1'b0);
        for (int n = 0; n < 3; n++) begin
            f[n] = random_frame(n + 1, 1400 + n, END_LINE);
            end_rows_early(f[n]);
        end
        expected[0] = zero_angle_outcome(f[0], s);
        expected[1] = zero_angle_outcome(f[1], later);
        fork
            send_frame(f[0]);
            begin
                repeat (5 * END_LINE) @(posedge clk_core);
                ahb_write(ADDR_MAX_STEP, later.max_step);
                staged = later;
                commit(1'b0, 1'b1);
            end
        join
        send_after(f[0], f[1], first_start(END_LINE) + 113);
        send_after(f[1], f[2], first_start(END_LINE) + 37);

        // frame 1's result applies at frame 3's start, and frame 2's report comes after it
        if (reports.size() < 2) begin
            fail($sformatf("%0d reports for the two frames before frame 3's end", reports.size()));
        end else begin
            check_report(reports[0], f[0], expected[0], expected[0].status | DEFERRED, 2);
            check_report(reports[1], f[1], expected[1], expected[1].status | DEFERRED, 3);
            check_angles(reports[1], expected[0].angles, "frame 3 runs on frame 1's result");
        end
    endtask

    // Case 5: the sums are complete as the passes end, and the next frame starts at the first
    // accepted cycle, in the cycle in which the solve starts
    task automatic frame_end_solve_start(settings_t s);
        frame_record f1;
        frame_record f2;
        outcome_t expected;

        start_block(s, 1'b0);
        f1 = random_frame(1, 1500, END_LINE);
        for (int y = ROWS - 5; y < ROWS; y++) begin
            for (int x = 560; x < WIDTH; x++) begin
                f1.source_left.set(x, y, 8'd128);
            end
        end
        f2 = random_frame(2, 1501, END_LINE);
        end_rows_early(f2);
        expected = zero_angle_outcome(f1, s);
        send_frame(f1);
        send_after(f1, f2, first_start(END_LINE));
        if (reports.size() == 0) begin
            fail("frame 1 gave no report by the end of frame 2");
        end else begin
            check_report(reports[0], f1, expected, expected.status | DEFERRED, 2);
        end
    endtask

    // Case 6: frame 1 has 300 cycles more a line than frame 2, and its report comes after frame 2's
    // row-1 line sync. At 16 lanes a line of legal length ends after the solve, so frame 2's first
    // line keeps 1,800 cycles; the line syncs of rows 0 to 4 start no burst, so no pass is cut.
    task automatic frame_end_line_period(settings_t s);
        frame_record f1;
        frame_record f2;
        outcome_t expected;

        start_block(s, 1'b0);
        f1 = random_frame(1, 1600, END_LINE + 300);
        end_rows_early(f1);
        f2 = random_frame(2, 1601, END_LINE);
        f2.first_line = LINE_PERIOD;
        end_rows_early(f2);
        expected = zero_angle_outcome(f1, s);
        send_frame(f1);
        send_after(f1, f2, first_start(END_LINE + 300) + 37);
        if (reports.size() == 0) begin
            fail("frame 1 gave no report by the end of frame 2");
        end else begin
            if (reports[0].cycle < f2.lsync_cycle[1]) begin
                fail("frame 1 reported before frame 2's row-1 line sync, so the case missed its timing");
            end
            check_report(reports[0], f1, expected, expected.status | DEFERRED, 2);
        end
    endtask

    // Case 7: frame 2 starts at the minimum blanking, so frame 1's result misses that start and
    // reports DEFERRED. Frames 3, 4 and 5 start as soon as the solver has had its 20,000 cycles
    // (T + 30,600 at 48 lanes), so from frame 2 on each result applies at the next start. Frame 2
    // was measured with zero angles like frame 1, so its result replaces frame 1's, which never
    // applies. Frame 2's seed is chosen so that the two results differ.
    task automatic frame_end_superseded_result(settings_t s);
        frame_record f[5];
        outcome_t expected[5];
        logic [95:0] in_force;
        homography_t built_left;
        homography_t built_right;
        real distance;
        int seed;

        start_block(s, 1'b0);
        f[0] = random_frame(1, 1700, END_LINE);
        end_rows_early(f[0]);
        expected[0] = zero_angle_outcome(f[0], s);
        seed = 1701;
        do begin
            f[1] = random_frame(2, seed, END_LINE);
            end_rows_early(f[1]);
            expected[1] = zero_angle_outcome(f[1], s);
            seed++;
        end while (expected[1].angles == expected[0].angles && seed < 1720);
        if (expected[1].angles == expected[0].angles) begin
            fail("no seed gives frame 2 a result apart from frame 1's");
        end
        for (int n = 2; n < 5; n++) begin
            f[n] = random_frame(n + 1, 1720 + n, END_LINE);
            end_rows_early(f[n]);
        end

        send_frame(f[0]);
        send_after(f[0], f[1], first_start(END_LINE) + 13);
        for (int n = 2; n < 5; n++) begin
            send_after(f[n - 1], f[n], first_start(END_LINE) + 13 + SOLVER_CYCLES);
        end
        wait_report(5, 40000, "case 7: frame 5");
        if (reports.size() != 5) begin
            fail($sformatf("%0d reports for five frames", reports.size()));
            return;
        end

        // frames 1 and 2 run on zero angles
        if (reports[0].cycle < f[1].fsync_cycle) begin
            fail("frame 1 reported before frame 2 started, so the case missed its timing");
        end
        check_report(reports[0], f[0], expected[0], expected[0].status | DEFERRED, 2);
        check_angles(reports[0], 96'h0, "frame 2 runs on zero angles");
        check_report(reports[1], f[1], expected[1], expected[1].status, 2);
        check_angles(reports[1], 96'h0, "frame 2 runs on zero angles at its report");

        // From frame 3 on, each frame runs on the result of the one before. The report of a frame
        // comes before the next start, so its angles and H registers are those of the frame itself.
        in_force = expected[1].angles;
        for (int n = 2; n < 5; n++) begin
            if (reports[n - 1].cycle > f[n].fsync_cycle) begin
                fail($sformatf("frame %0d reported after frame %0d started", n, n + 1));
            end
            if (n == 2 && reports[n].angles === expected[0].angles) begin
                fail("frame 3 runs on frame 1's result, which frame 2's should have replaced");
            end
            check_angles(reports[n], in_force, $sformatf("frame %0d runs on frame %0d's result", n + 1, n));
            sre_model::build_homographies(make_angles(0.0, 0.0, 0.0), make_angles(fp32_to_real(in_force[31:0]), fp32_to_real(in_force[63:32]), fp32_to_real(in_force[95:64])),
                                          q12_4_to_real(s.focal), q12_4_to_real(s.cx), q12_4_to_real(s.cy), built_left, built_right);
            distance = sre_model::homography_distance(built_left, reports[n].h_left, f[n].rows);
            if (sre_model::homography_distance(built_right, reports[n].h_right, f[n].rows) > distance) begin
                distance = sre_model::homography_distance(built_right, reports[n].h_right, f[n].rows);
            end
            if (distance > HOMOGRAPHY_TOLERANCE) begin
                fail($sformatf("frame %0d report: H registers %g pixel from a build of the expected angles", n + 1, distance));
            end
            expected[n] = measured_outcome(f[n], s, reports[n].h_left, reports[n].h_right, in_force);
            check_report(reports[n], f[n], expected[n], expected[n].status, n + 1);
            in_force = expected[n].angles;
        end
    endtask

    // Case 8 writes COMMIT from an HCLK edge 3.4 to 3.65 ns after a clk_core edge in every trial.
    // The handshake then takes the same number of core cycles each time, so only the frame start
    // moves. Over the 45 HCLK edges that follow, no edge comes within 0.13 ns of a clk_core edge.
    localparam real COMMIT_PHASE = 3.4;
    localparam real COMMIT_PHASE_WIDTH = 0.25;

    // At this phase the frame start at offset 10, sampled about 110 ns after the COMMIT write, is
    // accepted in the cycle in which the set is committed. The sweep takes two offsets either side of
    // it. Its first frame must take the old set and its last the new one, so that a shift of the
    // handshake fails the case instead of moving the race out of the sweep.
    localparam int SWEEP_FIRST = 8;
    localparam int SWEEP_LAST = 12;

    realtime core_edge_time;

    always @(posedge clk_core) begin
        core_edge_time = $realtime;
    end

    task automatic align_commit_phase();
        real phase;
        int edges;

        edges = 0;
        do begin
            @(posedge HCLK);
            phase = $realtime - core_edge_time;
            edges++;
        end while ((phase < COMMIT_PHASE || phase >= COMMIT_PHASE + COMMIT_PHASE_WIDTH) && edges < 2000);
        if (phase < COMMIT_PHASE || phase >= COMMIT_PHASE + COMMIT_PHASE_WIDTH) begin
            fail($sformatf("no HCLK edge %.2f to %.2f ns after a clk_core edge in %0d cycles", COMMIT_PHASE, COMMIT_PHASE + COMMIT_PHASE_WIDTH, edges));
        end
    endtask

    // Case 8: FRAME_ROWS 16 and a TEXTURE_GATE above any strip's texture are committed just before
    // a frame of 17 rows, with FRAME_ROWS 17 and TEXTURE_GATE 0 in force. Each trial commits the old
    // set again and moves the frame start one cycle further from the COMMIT write. Every frame must
    // take one whole set, 16 rows and no residuals or 17 rows and the full count. The sets taken
    // change once, from old to new, and since the frame start moves one cycle a trial, one of the
    // trials is accepted in the cycle in which the new set is committed.
    task automatic frame_end_whole_set(settings_t s);
        settings_t later;
        frame_record f;
        strip_result_t residuals[$];
        realtime written;
        real sampled;
        real last_old;
        real first_new;
        int full_count;
        int rows;
        int count;
        int seen;
        bit new_taken;
        string taken;

        s.calib_enable = 1'b0;
        s.frame_rows = 9'd17;
        s.texture_gate = 16'h0000;
        later = s;
        later.frame_rows = 9'(ROWS);
        later.texture_gate = 16'hffff;
        f = random_frame(1, 1800, END_LINE, 17);
        frame_residuals(f, s, IDENTITY, IDENTITY, 2, f.rows - 3, residuals);
        full_count = 0;
        foreach (residuals[i]) begin
            if (residuals[i].accepted) begin
                full_count++;
            end
        end
        if (full_count == 0) begin
            fail("the model finds no residual in the frame, so the two sets look alike");
        end

        // The report of each frame comes as the core goes idle, so the next trial needs no reset.
        start_block(s, 1'b0);
        new_taken = 1'b0;
        last_old = 0.0;
        first_new = 0.0;
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            f = random_frame(offset, 1800, END_LINE, 17);
            if (offset != SWEEP_FIRST) begin
                ahb_write(ADDR_FRAME_ROWS, 32'(s.frame_rows));
                ahb_write(ADDR_TEXTURE_GATE, 32'(s.texture_gate));
                staged = s;
                commit(1'b0, 1'b1);
            end

            // new set
            ahb_write(ADDR_FRAME_ROWS, 32'(later.frame_rows));
            ahb_write(ADDR_TEXTURE_GATE, 32'(later.texture_gate));
            staged = later;
            align_commit_phase();
            commit(1'b0, 1'b0);
            written = $realtime;
            repeat (offset) @(posedge clk_core);

            // the source drives isp_fsync after the next edge, and the port register samples it at
            // the edge after that
            sampled = $realtime + 2.0 * core_period - written;
            seen = reports.size();
            send_frame(f);
            wait_report(seen + 1, 40000, $sformatf("case 8: offset %0d", offset));
            rows = f.rows_seen;
            count = (reports.size() > seen) ? reports[seen].residual_count : -1;

            if (rows == ROWS && count == 0) begin
                taken = "new set";
                if (!new_taken) begin
                    first_new = sampled;
                end
                new_taken = 1'b1;
            end else if (rows == 17 && count == full_count) begin
                taken = "old set";
                last_old = sampled;
                if (new_taken) begin
                    fail($sformatf("isp_fsync sampled %.0f ns after the COMMIT write takes the old set after an earlier frame start took the new one", sampled));
                end
            end else begin
                taken = "split set";
                fail($sformatf("isp_fsync sampled %.0f ns after the COMMIT write: %0d rows and RESIDUAL_COUNT %0d, expected %0d and 0 or 17 and %0d", sampled, rows, count, ROWS, full_count));
            end
            $display("case 8: isp_fsync sampled %.0f ns after the COMMIT write, %0d rows, RESIDUAL_COUNT %0d, %s", sampled, rows, count, taken);
            if (offset == SWEEP_FIRST && taken != "old set") begin
                fail("the first frame start of the sweep does not take the old set, so the sweep no longer spans the change of set and may miss the acceptance cycle");
            end
            if (offset == SWEEP_LAST && taken != "new set") begin
                fail("the last frame start of the sweep does not take the new set, so the sweep no longer spans the change of set and may miss the acceptance cycle");
            end
        end
        if (last_old > 0.0 && first_new > 0.0) begin
            $display("case 8: the set changes between isp_fsync sampled %.0f and %.0f ns after the COMMIT write", last_old, first_new);
        end
    endtask

    // Faults where a frame ends and the next starts; +frame_end_case=N runs case N alone
    task automatic test_frame_end();
        settings_t s;
        int only;
        int errors_before;

        watchdog_limit = 4_000_000;
        only = 0;
        void'($value$plusargs("frame_end_case=%d", only));
        s = default_settings();
        s.calib_enable = 1'b1;
        for (int number = 1; number <= 8; number++) begin
            if (only != 0 && number != only) begin
                continue;
            end
            errors_before = errors;
            fail_context = $sformatf("case %0d", number);
            case (number)
                1: frame_end_lost_report(s);
                2: frame_end_measured_angles(s);
                3: frame_end_waiting_result(s);
                4: frame_end_own_settings(s);
                5: frame_end_solve_start(s);
                6: frame_end_line_period(s);
                7: frame_end_superseded_result(s);
                default: frame_end_whole_set(s);
            endcase
            fail_context = "";
            if (errors == errors_before) begin
                $display("frame_end case %0d: PASS", number);
            end else begin
                $display("frame_end case %0d: FAIL, %0d checks", number, errors - errors_before);
            end

            // the reader finishes its last report before the next reset
            reader_enabled = 1'b0;
            repeat (400) @(posedge clk_core);
        end
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    initial begin
        errors = 0;
        fail_context = "";
        burst_watch = 1'b0;
        burst_length = 0;
        frame_number = 0;
        watchdog_limit = 2_000_000;
        check_core_outputs = 1'b0;
        check_bus_outputs = 1'b0;
        ahb_busy = 1'b0;
        worst_pixels_per_cycle = 1.0e9;
        for (int i = 0; i < 4; i++) begin
            irq_seen[i] = 0;
        end
        staged = default_settings();
        current_output = null;
        out_in_burst = 1'b0;
        out_orphan_reported = 1'b0;
        rst_core_n = 1'b0;
        HRESETn = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h00;
        ahb_hready = 1'b1;
        ahb_hwdata = 32'h0;
        ahb_haddr = 12'h0;
        isp_fsync = 1'b0;
        isp_lsync = 1'b0;
        isp_valid = 1'b0;
        isp_left_pixel = 8'h00;
        isp_right_pixel = 8'h00;
        bus_idle();
        // Power-up: a first reset, then three core cycles with both resets released, so
        // that the core reset synchronizer's output rises and the test's own reset gives
        // every flop behind a closed clock gate a falling reset edge. A two-state simulator
        // starts the synchronizer at zero and sees no edge in the first reset. The output
        // checks start two cycles into the first reset, so that a four-state simulator
        // flags any control output that the reset leaves unknown.
        repeat (2) @(posedge clk_core);
        check_core_outputs = 1'b1;
        check_bus_outputs = 1'b1;
        @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        bus_edge();
        HRESETn = 1'b1;
        repeat (3) @(posedge clk_core);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "identity";
        end
        $display("test %s, LANES %0d, %0d passes", test_name, LANES, PASSES_RUN);
        case (test_name)
            "workload": test_workload();
            "identity": test_identity();
            "rotated": test_rotated();
            "guards": test_guards();
            "envelope": test_envelope();
            "core_reset": test_core_reset();
            "hreset": test_hreset();
            "both_resets": test_both_resets();
            "blanking": test_blanking();
            "ahb": test_ahb();
            "restart": test_restart();
            "frame_end": test_frame_end();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (20) @(posedge clk_core);
        finish_run();
    end

endmodule
