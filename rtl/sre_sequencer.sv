// Frame and line sequencer for the pixel path.
// It registers the ISP inputs, accepts or drops each frame at its fsync, counts rows and columns
// for the window writes and measures the line period. Every counted line sync schedules a
// coefficient request and, 24 cycles later, the burst of the row five lines up. After the
// lsync of the last row a line timer paces the five tail bursts, and the tail ends once the
// residual passes of the last burst have finished.
module sre_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       isp_fsync,
    input  logic       isp_lsync,
    input  logic       isp_valid,
    input  logic [7:0] isp_left_pixel,
    input  logic [7:0] isp_right_pixel,
    input  logic       core_ready,
    input  logic [8:0] snap_frame_rows,
    input  logic       passes_busy,
    input  logic       burst_running,

    output logic        wr_valid,
    output logic [8:0]  wr_row,
    output logic [9:0]  wr_col,
    output logic [7:0]  wr_left_pixel,
    output logic [7:0]  wr_right_pixel,
    output logic        frame_accept,
    output logic        frame_start,
    output logic [8:0]  frame_rows,
    output logic        coef_request,
    output logic [8:0]  coef_row,
    output logic        burst_start,
    output logic [8:0]  burst_row,
    output logic        tail_done,
    output logic        frame_dropped,
    output logic [15:0] line_period,
    output logic [15:0] frame_count,
    output logic [7:0]  dropped_frames
);

    localparam logic [4:0]  OUT_OFFSET = 5'd24;
    localparam logic [9:0]  LAST_COLUMN = 10'd751;
    localparam logic [10:0] PASS_TIMEOUT = 11'd2047;

    // port registers
    logic       fsync_q;
    logic       lsync_q;
    logic       valid_q;
    logic [7:0] left_q;
    logic [7:0] right_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fsync_q <= 1'b0;
            lsync_q <= 1'b0;
            valid_q <= 1'b0;
            left_q  <= 8'd0;
            right_q <= 8'd0;
        end else begin
            fsync_q <= isp_fsync;
            lsync_q <= isp_lsync;
            valid_q <= isp_valid;
            left_q  <= isp_left_pixel;
            right_q <= isp_right_pixel;
        end
    end

    // frame state
    logic       receiving;
    logic       tail_active;
    logic [8:0] row;
    logic [9:0] col;
    logic [8:0] last_row;
    logic       burst_busy;

    logic       accept;
    logic       row_start;
    logic [8:0] row_next;
    logic [9:0] col_next;
    logic       receiving_now;
    logic       write;
    logic       frame_complete;
    logic       tail_start;
    logic [8:0] rows_clamped;

    always_comb begin
        accept = fsync_q & core_ready & ~receiving & ~tail_active & ~burst_busy;
        row_start = accept | (lsync_q & ~fsync_q & receiving & (row != last_row));
        row_next = accept ? 9'd0 : (row_start ? row + 9'd1 : row);
        col_next = row_start ? 10'd0 : col;
        receiving_now = row_start | (receiving & ~lsync_q & ~fsync_q);
        write = receiving_now & valid_q & (col_next <= LAST_COLUMN);
        frame_complete = write & ~accept & (col_next == LAST_COLUMN) & (row_next == last_row);
        tail_start = row_start & ~accept & (row_next == last_row);

        if (snap_frame_rows < 9'd16) begin
            rows_clamped = 9'd16;
        end else if (snap_frame_rows > 9'd480) begin
            rows_clamped = 9'd480;
        end else begin
            rows_clamped = snap_frame_rows;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            row <= 9'd0;
            col <= 10'd0;
            last_row <= 9'd479;
            frame_rows <= 9'd480;
        end else begin
            receiving <= receiving_now & ~frame_complete;
            row <= row_next;
            col <= col_next + {9'd0, write};
            if (accept) begin
                frame_rows <= rows_clamped;
                last_row <= rows_clamped - 9'd1;
            end
        end
    end

    // FRAME_ROWS and the configuration's other settings take the committed set at the same edge
    assign frame_accept = accept;

    // window writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_row <= 9'd0;
            wr_col <= 10'd0;
            wr_left_pixel <= 8'd0;
            wr_right_pixel <= 8'd0;
        end else begin
            wr_valid <= write;
            wr_row <= row_next;
            wr_col <= col_next;
            wr_left_pixel <= left_q;
            wr_right_pixel <= right_q;
        end
    end

    // frame accounting
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_dropped <= 1'b0;
            frame_count <= 16'd0;
            dropped_frames <= 8'd0;
        end else begin
            frame_start <= accept;
            frame_dropped <= fsync_q & ~accept;
            if (accept) begin
                frame_count <= frame_count + 16'd1;
            end
            if (fsync_q && !accept && dropped_frames != 8'hff) begin
                dropped_frames <= dropped_frames + 8'd1;
            end
        end
    end

    // line period
    // Stored only at the line sync of the last row. A deferred report is taken after the next frame
    // has started, and it must still show the period of its own frame.
    logic [15:0] period_count;
    logic [15:0] period_measured;

    always_comb begin
        if (period_count == 16'hffff) begin
            period_measured = 16'hffff;
        end else begin
            period_measured = period_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= 16'd0;
            line_period <= 16'd0;
        end else begin
            if (row_start) begin
                period_count <= 16'd0;
            end else if (period_count != 16'hffff) begin
                period_count <= period_count + 16'd1;
            end
            if (tail_start) begin
                line_period <= period_measured;
            end
        end
    end

    // tail line timer
    logic        tail_timing;
    logic [15:0] tail_timer;
    logic [2:0]  tail_ticks;
    logic        tail_tick;

    always_comb begin
        tail_tick = tail_timing & (tail_timer == 16'd0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_timing <= 1'b0;
            tail_timer <= 16'd0;
            tail_ticks <= 3'd0;
        end else begin
            if (tail_start) begin
                tail_timing <= 1'b1;
                tail_timer <= period_measured - 16'd1;
                tail_ticks <= 3'd0;
            end else if (tail_tick) begin
                tail_timer <= line_period - 16'd1;
                tail_ticks <= tail_ticks + 3'd1;
                if (tail_ticks == 3'd4) begin
                    tail_timing <= 1'b0;
                end
            end else if (tail_timing) begin
                tail_timer <= tail_timer - 16'd1;
            end
        end
    end

    // request and burst events
    logic       request_event;
    logic [8:0] request_row;
    logic       burst_event;
    logic [8:0] burst_event_row;

    always_comb begin
        request_event = 1'b0;
        request_row = 9'd0;
        burst_event = 1'b0;
        burst_event_row = 9'd0;
        if (row_start && row_next >= 9'd4) begin
            request_event = 1'b1;
            request_row = row_next - 9'd4;
        end
        if (row_start && row_next >= 9'd5) begin
            burst_event = 1'b1;
            burst_event_row = row_next - 9'd5;
        end
        if (tail_tick) begin
            request_event = tail_ticks != 3'd4;
            request_row = last_row - 9'd3 + {6'd0, tail_ticks};
            burst_event = 1'b1;
            burst_event_row = last_row - 9'd4 + {6'd0, tail_ticks};
        end
    end

    // burst offset
    logic [4:0] offset_count;
    logic [8:0] pending_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_request <= 1'b0;
            coef_row <= 9'd0;
            offset_count <= 5'd0;
            pending_row <= 9'd0;
            burst_start <= 1'b0;
            burst_row <= 9'd0;
        end else begin
            coef_request <= request_event;
            if (request_event) begin
                coef_row <= request_row;
            end

            if (burst_event) begin
                offset_count <= OUT_OFFSET - 5'd1;
                pending_row <= burst_event_row;
            end else if (offset_count != 5'd0) begin
                offset_count <= offset_count - 5'd1;
            end

            burst_start <= offset_count == 5'd1;
            if (offset_count == 5'd1) begin
                burst_row <= pending_row;
            end
        end
    end

    // burst busy
    // A burst is pending from its line sync or tail tick until it starts, and then runs in the remap
    // for 752 cycles. A frame start in that time would cut it, so the frame is dropped. The flag is
    // registered and follows the burst by one cycle: in the cycle after a line sync the frame is
    // still being received, and after a tail tick the tail is running.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_busy <= 1'b0;
        end else begin
            burst_busy <= (offset_count != 5'd0) | burst_start | burst_running;
        end
    end

    // tail end
    // The passes of the last burst start some way into it, so we wait for passes_busy to rise
    // and then fall, and give up waiting for the rise after PASS_TIMEOUT cycles.
    logic        passes_waiting;
    logic        passes_seen;
    logic [10:0] passes_timer;
    logic        passes_ended;

    always_comb begin
        passes_ended = passes_waiting & ((passes_seen & ~passes_busy) | (~passes_seen & (passes_timer == PASS_TIMEOUT)));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_active <= 1'b0;
            passes_waiting <= 1'b0;
            passes_seen <= 1'b0;
            passes_timer <= 11'd0;
            tail_done <= 1'b0;
        end else begin
            if (tail_start) begin
                tail_active <= 1'b1;
            end else if (passes_ended) begin
                tail_active <= 1'b0;
            end

            if (burst_start && tail_active && !tail_timing && burst_row == last_row) begin
                passes_waiting <= 1'b1;
                passes_seen <= 1'b0;
                passes_timer <= 11'd0;
            end else if (passes_ended) begin
                passes_waiting <= 1'b0;
            end else if (passes_waiting) begin
                passes_seen <= passes_seen | passes_busy;
                if (passes_timer != PASS_TIMEOUT) begin
                    passes_timer <= passes_timer + 11'd1;
                end
            end

            tail_done <= passes_ended;
        end
    end

endmodule
