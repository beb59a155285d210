// Row set-up and pass timing of the residual array.
// Each burst writes its rows into the slots of its row number, and a burst of output row y with
// 4 <= y <= H-1 also runs the passes of left row y-2. The first pass starts 24 cycles after the first
// pixel, so that it reads right row y only behind the writes, and passes follow at 756 cycles
// (63 schedule frames of 12 cycles).
module sre_residual_sequencer #(
    parameter int LANES = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_start,
    input  logic [8:0]  frame_rows,
    input  logic        burst_start,
    input  logic [8:0]  burst_row,
    input  logic        pixel_valid,
    input  logic        row_finished,

    // store
    output logic        write_restart,
    output logic [2:0]  write_left_slot,
    output logic [2:0]  write_right_slot,
    output logic [2:0]  read_left_slot,
    output logic [14:0] read_right_slots,
    output logic [3:0]  phase,
    output logic        next_valid,
    output logic [1:0]  next_pass,
    output logic [5:0]  next_group,
    output logic        current_valid,
    output logic [1:0]  current_pass,
    output logic [5:0]  current_group,

    // pass controls, aligned with the store's pixels
    output logic        lane_enable,
    output logic        pass_first,
    output logic        strip_first,
    output logic        strip_end,
    output logic        first_pass,
    output logic        last_pass,
    output logic        texture_include,
    output logic        texture_restart,

    output logic [8:0]  pass_row,
    output logic        passes_busy,
    output logic        rows_done
);

    localparam int PASSES = (96 / LANES > 4) ? 4 : 96 / LANES;
    localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);

    typedef enum logic [2:0] {
        IDLE,
        ARMED,
        LEAD,
        RUN,
        FINISH
    } state_t;

    state_t state;

    // burst set-up
    logic       setup;
    logic [8:0] row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup <= 1'b0;
            row   <= 9'd0;
        end else begin
            setup <= burst_start;
            assert (!burst_start || state == IDLE);
            if (burst_start) begin
                row <= burst_row;
            end
        end
    end

    assign write_restart = setup;

    logic [2:0] row_mod5;
    logic [1:0] row_mod3;
    logic       row_eligible;
    logic       row_is_last;

    assign row_mod5 = 3'(row % 9'd5);
    assign row_mod3 = 2'(row % 9'd3);
    assign row_eligible = (row >= 9'd4) && (row < frame_rows);
    assign row_is_last = (row == frame_rows - 9'd1);

    logic armed_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_left_slot  <= 3'd5;
            write_right_slot <= 3'd0;
            read_left_slot   <= 3'd5;
            read_right_slots <= 15'd0;
        end else if (setup) begin
            write_right_slot <= row_mod5;
            write_left_slot  <= 3'd5 + {1'b0, row_mod3};
            read_left_slot   <= (row_mod3 == 2'd2) ? 3'd5 : 3'd6 + {1'b0, row_mod3};
            for (int i = 0; i < 5; i++) begin
                logic [3:0] sum;
                sum = {1'b0, row_mod5} + 4'(i + 1);
                read_right_slots[3 * i +: 3] <= (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
            end
        end
    end

    // first pixel of the burst
    logic pixel_seen;
    logic first_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_seen <= 1'b0;
        end else if (setup) begin
            pixel_seen <= 1'b0;
        end else if (pixel_valid) begin
            pixel_seen <= 1'b1;
        end
    end

    assign first_pixel = pixel_valid && !pixel_seen && !setup;

    // pass counters
    logic [3:0] lead_count;
    logic [9:0] tau;
    logic [3:0] drain_count;
    logic       row_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            armed_last    <= 1'b0;
            row_last      <= 1'b0;
            pass_row      <= 9'd0;
            lead_count    <= 4'd0;
            phase         <= 4'd0;
            tau           <= 10'd0;
            next_valid    <= 1'b0;
            next_pass     <= 2'd0;
            next_group    <= 6'd0;
            current_valid <= 1'b0;
            current_pass  <= 2'd0;
            current_group <= 6'd0;
            drain_count   <= 4'd0;
            rows_done     <= 1'b0;
        end else if (frame_start) begin
            state         <= IDLE;
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
            drain_count   <= 4'd0;
            rows_done     <= 1'b0;
        end else begin
            rows_done <= 1'b0;
            if (drain_count != 4'd0) begin
                drain_count <= drain_count - 4'd1;
            end

            case (state)
                IDLE: begin
                    if (setup && row_eligible) begin
                        state      <= ARMED;
                        armed_last <= row_is_last;
                    end
                end

                ARMED: begin
                    if (first_pixel) begin
                        state      <= LEAD;
                        lead_count <= 4'd10;
                        pass_row   <= row - 9'd2;
                        row_last   <= armed_last;
                    end
                end

                LEAD: begin
                    if (lead_count == 4'd0) begin
                        state         <= RUN;
                        phase         <= 4'd0;
                        tau           <= 10'd0;
                        next_valid    <= 1'b1;
                        next_pass     <= 2'd0;
                        next_group    <= 6'd0;
                        current_valid <= 1'b0;
                    end else begin
                        lead_count <= lead_count - 4'd1;
                    end
                end

                RUN: begin
                    tau <= tau + 10'd1;
                    if (phase == 4'd11) begin
                        phase         <= 4'd0;
                        current_valid <= next_valid;
                        current_pass  <= next_pass;
                        current_group <= next_group;
                        if (next_group == 6'd0) begin
                            tau <= 10'd0;
                        end
                        if (next_group == 6'd62) begin
                            next_group <= 6'd0;
                            if (next_pass == LAST_PASS) begin
                                next_valid <= 1'b0;
                            end else begin
                                next_pass <= next_pass + 2'd1;
                            end
                        end else begin
                            next_group <= next_group + 6'd1;
                        end
                        if (!next_valid) begin
                            state       <= FINISH;
                            drain_count <= 4'd15;
                        end
                    end else begin
                        phase <= phase + 4'd1;
                    end
                end

                FINISH: begin
                    if (row_finished) begin
                        state     <= IDLE;
                        rows_done <= row_last;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign passes_busy = (state != IDLE);

    // controls for the pixels that the store hands on in the next cycle
    logic in_row;

    assign in_row = current_valid && (tau < 10'd752);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable     <= 1'b0;
            pass_first      <= 1'b0;
            strip_first     <= 1'b0;
            strip_end       <= 1'b0;
            first_pass      <= 1'b0;
            last_pass       <= 1'b0;
            texture_include <= 1'b0;
            texture_restart <= 1'b0;
        end else begin
            lane_enable     <= (state == RUN) || (drain_count != 4'd0);
            pass_first      <= current_valid && (tau == 10'd0);
            strip_first     <= in_row && (tau[3:0] == 4'd0);
            strip_end       <= in_row && (tau[3:0] == 4'd15);
            first_pass      <= (current_pass == 2'd0);
            last_pass       <= (current_pass == LAST_PASS);
            texture_include <= tau[3:0] != 4'd0;
            texture_restart <= tau[3:0] == 4'd1;
        end
    end

endmodule
