// Frame report and core state, carried from the core clock into HCLK.
// On report_valid the core holds the status fields and the homographies in one register and raises a
// request. The bus side copies the register while it sees the request, acknowledges, and raises the
// report interrupts one cycle later. Core reset, core ready and frame drops cross on two-flop
// synchronizers, and the copies read as zero until a report arrives after the core's last reset.
module sre_status_cdc (
    // core side
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic         report_valid,
    input  logic         frame_dropped,
    input  logic         core_ready,
    input  logic [95:0]  angles,
    input  logic [7:0]   solver_status,
    input  logic [15:0]  res_count,
    input  logic [15:0]  frame_count,
    input  logic [15:0]  line_period,
    input  logic [7:0]   dropped_frames,
    input  logic [23:0]  left_reach_clamps,
    input  logic [23:0]  right_reach_clamps,
    input  logic [23:0]  left_edge_clamps,
    input  logic [23:0]  right_edge_clamps,
    input  logic [287:0] h_left,
    input  logic [287:0] h_right,

    // bus side
    input  logic         HCLK,
    input  logic         HRESETn,
    input  logic         read_request,
    input  logic [9:0]   read_address,
    output logic [31:0]  read_data,
    output logic         core_running,
    output logic         core_is_ready,
    output logic         envelope,
    output logic         frame_done_event,
    output logic         solver_reject_event,
    output logic         envelope_event,
    output logic         frame_dropped_event
);

    // word addresses
    localparam logic [9:0] REPORT_ADDRESS  = 10'h020;
    localparam logic [9:0] H_LEFT_ADDRESS  = 10'h030;
    localparam logic [9:0] H_RIGHT_ADDRESS = 10'h040;

    // report layout
    localparam int REPORT_BITS = 832;

    // core report states
    localparam logic [1:0] REPORT_WAIT    = 2'd0;
    localparam logic [1:0] REPORT_IDLE    = 2'd1;
    localparam logic [1:0] REPORT_REQUEST = 2'd2;

    // core state flags
    logic core_up;
    logic core_ready_flag;
    logic drop_toggle;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_up         <= 1'b0;
            core_ready_flag <= 1'b0;
            drop_toggle     <= 1'b0;
        end else begin
            core_up         <= 1'b1;
            core_ready_flag <= core_ready;
            if (frame_dropped) begin
                drop_toggle <= !drop_toggle;
            end
        end
    end

    // report hold in the core
    logic [1:0]             report_state;
    logic                   report_request;
    logic                   report_acknowledge;
    logic                   report_acknowledge_sync;
    logic [REPORT_BITS-1:0] report_hold;

    // Starts high so that after a core reset a new report waits for the bus side's acknowledge to fall.
    sre_sync #(
        .RESET_VALUE (1'b1)
    ) u_report_acknowledge_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (report_acknowledge),
        .q     (report_acknowledge_sync)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            report_state   <= REPORT_WAIT;
            report_request <= 1'b0;
        end else begin
            case (report_state)
                REPORT_WAIT: begin
                    if (!report_acknowledge_sync) begin
                        report_state <= REPORT_IDLE;
                    end
                end
                REPORT_IDLE: begin
                    if (report_valid) begin
                        report_state   <= REPORT_REQUEST;
                        report_request <= 1'b1;
                    end
                end
                default: begin
                    if (report_acknowledge_sync) begin
                        report_state   <= REPORT_WAIT;
                        report_request <= 1'b0;
                    end
                end
            endcase
        end
    end

    // A report that comes while the previous one is still crossing is skipped.
    sre_gated_register #(
        .WIDTH (REPORT_BITS)
    ) u_report_hold (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (report_state == REPORT_IDLE && report_valid),
        .d       ({
            h_right,
            h_left,
            right_edge_clamps,
            left_edge_clamps,
            right_reach_clamps,
            left_reach_clamps,
            dropped_frames,
            line_period,
            frame_count,
            res_count,
            solver_status,
            angles
        }),
        .q       (report_hold)
    );

    // bus side synchronizers
    logic report_request_sync;
    logic core_up_sync;
    logic core_ready_sync;
    logic drop_toggle_sync;

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_report_request_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (report_request),
        .q     (report_request_sync)
    );

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_up_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (core_up),
        .q     (core_up_sync)
    );

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_ready_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (core_ready_flag),
        .q     (core_ready_sync)
    );

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_drop_toggle_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (drop_toggle),
        .q     (drop_toggle_sync)
    );

    assign core_running  = core_up_sync;
    assign core_is_ready = core_ready_sync;

    // report copy
    logic                   take_report;
    logic                   report_taken;
    logic                   report_visible;
    logic                   next_visible;
    logic [REPORT_BITS-1:0] report_copy;

    assign take_report  = report_request_sync && !report_acknowledge;
    assign next_visible = core_up_sync && (report_visible || take_report);

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            report_acknowledge <= 1'b0;
            report_taken       <= 1'b0;
            report_visible     <= 1'b0;
        end else begin
            report_taken   <= take_report && core_up_sync;
            report_visible <= next_visible;
            if (take_report) begin
                report_acknowledge <= 1'b1;
            end else if (!report_request_sync) begin
                report_acknowledge <= 1'b0;
            end
        end
    end

    sre_gated_register #(
        .WIDTH (REPORT_BITS)
    ) u_report_copy (
        .clk     (HCLK),
        .scan_en (scan_en),
        .enable  (take_report),
        .d       (report_hold),
        .q       (report_copy)
    );

    // copy fields
    logic [95:0]  copy_angles;
    logic [7:0]   copy_solver_status;
    logic [15:0]  copy_res_count;
    logic [15:0]  copy_frame_count;
    logic [15:0]  copy_line_period;
    logic [7:0]   copy_dropped_frames;
    logic [95:0]  copy_clamps;
    logic [287:0] copy_h_left;
    logic [287:0] copy_h_right;

    assign copy_angles         = report_copy[95:0];
    assign copy_solver_status  = report_copy[103:96];
    assign copy_res_count      = report_copy[119:104];
    assign copy_frame_count    = report_copy[135:120];
    assign copy_line_period    = report_copy[151:136];
    assign copy_dropped_frames = report_copy[159:152];
    assign copy_clamps         = report_copy[255:160];
    assign copy_h_left         = report_copy[543:256];
    assign copy_h_right        = report_copy[831:544];

    // report interrupts, one cycle after the copy
    assign frame_done_event    = report_taken;
    assign solver_reject_event = report_taken && copy_solver_status[3:1] != 3'd0;
    assign envelope_event      = report_taken && copy_solver_status[7];
    assign envelope            = report_visible && copy_solver_status[7];

    // frame drops
    logic [1:0] live_count;
    logic       core_live;
    logic       drop_toggle_last;
    logic       drop_seen;

    // A core reset clears the toggle, and right after HRESETn the synchronizer shows the toggle's real
    // value for the first time. Edges are counted only once the core has been seen up for three cycles,
    // and an edge is dropped if the core is then seen going into reset.
    assign core_live = core_up_sync && live_count == 2'd3;

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            live_count       <= 2'd0;
            drop_toggle_last <= 1'b0;
            drop_seen        <= 1'b0;
        end else begin
            drop_toggle_last <= drop_toggle_sync;
            drop_seen        <= core_live && drop_toggle_sync != drop_toggle_last;
            if (!core_up_sync) begin
                live_count <= 2'd0;
            end else if (live_count != 2'd3) begin
                live_count <= live_count + 2'd1;
            end
        end
    end

    assign frame_dropped_event = drop_seen && core_up_sync;

    // Status reads are selected in the address phase, together with the visibility that the data phase
    // will see, so they read zero until a report has arrived after the core's last reset.
    localparam int READ_WORDS = 30;

    logic [READ_WORDS-1:0] read_select;
    logic [31:0]           read_words [READ_WORDS];

    assign read_words[0]  = copy_angles[31:0];
    assign read_words[1]  = copy_angles[63:32];
    assign read_words[2]  = copy_angles[95:64];
    assign read_words[3]  = {24'd0, copy_solver_status};
    assign read_words[4]  = {16'd0, copy_res_count};
    assign read_words[5]  = {16'd0, copy_frame_count};
    assign read_words[6]  = {16'd0, copy_line_period};
    assign read_words[7]  = {24'd0, copy_dropped_frames};
    assign read_words[8]  = {8'd0, copy_clamps[23:0]};
    assign read_words[9]  = {8'd0, copy_clamps[47:24]};
    assign read_words[10] = {8'd0, copy_clamps[71:48]};
    assign read_words[11] = {8'd0, copy_clamps[95:72]};

    for (genvar i = 0; i < 9; i++) begin : gen_h_read
        assign read_words[12 + i] = copy_h_left[32*i +: 32];
        assign read_words[21 + i] = copy_h_right[32*i +: 32];
    end

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            read_select <= '0;
        end else begin
            for (int i = 0; i < 12; i++) begin
                read_select[i] <= next_visible && read_request && read_address == REPORT_ADDRESS + 10'(i);
            end
            for (int i = 0; i < 9; i++) begin
                read_select[12 + i] <= next_visible && read_request && read_address == H_LEFT_ADDRESS + 10'(i);
                read_select[21 + i] <= next_visible && read_request && read_address == H_RIGHT_ADDRESS + 10'(i);
            end
        end
    end

    always_comb begin
        read_data = '0;
        for (int i = 0; i < READ_WORDS; i++) begin
            if (read_select[i]) begin
                read_data = read_data | read_words[i];
            end
        end
    end

endmodule
