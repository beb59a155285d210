// Remap of one camera: second-order coordinate walk, clamps, quad fetch and bilinear blend.
// Once a row's coefficients have arrived and the previous burst has left the front end, we load
// the accumulators and step them until the clamped first coordinate waits one stage short of the
// coordinate register. The coordinate register holds the four bank addresses, so they reach the
// macro pins without logic, and the pixel register is loaded at the end of cycle 5 after it.
module sre_remap (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_start,
    input  logic [8:0]   frame_rows,
    input  logic         burst_start,
    input  logic [8:0]   burst_row,
    output logic         burst_running,
    input  logic         coef_valid,
    input  logic [287:0] coef,
    output logic         rd_en,
    output logic [35:0]  rd_addr,
    input  logic [127:0] rd_data,
    output logic         pix_valid,
    output logic         pix_first,
    output logic         pix_frame_first,
    output logic [7:0]   pix_value,
    output logic [23:0]  reach_clamps,
    output logic [23:0]  edge_clamps
);

    localparam logic [9:0] LAST_COLUMN = 10'd751;

    typedef enum logic [1:0] {
        FILL_IDLE,
        FILL_STEP1,
        FILL_STEP2,
        FILL_READY
    } fill_state_t;

    // burst control
    fill_state_t fill_state;
    logic        coef_fresh;
    logic        running;
    logic [9:0]  issue_count;
    logic [8:0]  next_row;
    logic [2:0]  next_slot;
    logic [8:0]  fill_row;
    logic [2:0]  fill_slot;
    logic        fill_last_row;

    logic load;
    logic issue;
    logic advance;
    logic issue_last;

    always_comb begin
        issue = burst_start | running;
        load = coef_fresh & ~issue & (fill_state != FILL_STEP1) & (fill_state != FILL_STEP2);
        advance = issue | (fill_state == FILL_STEP1) | (fill_state == FILL_STEP2);
        issue_last = running & (issue_count == LAST_COLUMN);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_state <= FILL_IDLE;
            coef_fresh <= 1'b0;
            running <= 1'b0;
            issue_count <= 10'd0;
            next_row <= 9'd0;
            next_slot <= 3'd0;
            fill_row <= 9'd0;
            fill_slot <= 3'd0;
            fill_last_row <= 1'b0;
        end else if (frame_start) begin
            fill_state <= FILL_IDLE;
            coef_fresh <= 1'b0;
            next_row <= 9'd0;
            next_slot <= 3'd0;
        end else begin
            if (coef_valid) begin
                coef_fresh <= 1'b1;
            end else if (load) begin
                coef_fresh <= 1'b0;
            end

            if (load) begin
                fill_state <= FILL_STEP1;
                fill_row <= next_row;
                fill_slot <= next_slot;
                fill_last_row <= next_row == frame_rows - 9'd1;
            end else if (fill_state == FILL_STEP1) begin
                fill_state <= FILL_STEP2;
            end else if (fill_state == FILL_STEP2) begin
                fill_state <= FILL_READY;
            end else if (burst_start) begin
                fill_state <= FILL_IDLE;
            end

            if (burst_start) begin
                running <= 1'b1;
                issue_count <= 10'd1;
                next_row <= fill_row + 9'd1;
                if (fill_row[0]) begin
                    next_slot <= (fill_slot == 3'd4) ? 3'd0 : fill_slot + 3'd1;
                end else begin
                    next_slot <= fill_slot;
                end
            end else if (issue_last) begin
                running <= 1'b0;
            end else if (running) begin
                issue_count <= issue_count + 10'd1;
            end
        end
    end

    // The sequencer holds off frame starts while a burst runs, since a frame start would cut it.
    assign burst_running = running;

    // The front end is filled before the burst, so a burst must find it ready and on its row.
    burst_ready: assert property (@(posedge clk) burst_start |-> fill_state == FILL_READY && !coef_fresh);
    burst_on_row: assert property (@(posedge clk) burst_start |-> burst_row == fill_row);

    // A frame start resets the front end, so the sequencer lets none come while a burst runs.
    frame_between_bursts: assert property (@(posedge clk) frame_start |-> !burst_start && !running);

    // row constants
    logic [8:0]   row_low;
    logic [8:0]   row_high;
    logic [8:0]   row_last;
    logic [2:0]   index_low;
    logic [3:0]   index_high;
    logic [71:0]  slot_bases;
    logic [114:0] row_constants_d;
    logic [114:0] row_constants;

    always_comb begin
        row_last = frame_rows - 9'd1;
        row_low = (next_row >= 9'd4) ? next_row - 9'd4 : 9'd0;
        row_high = (next_row + 9'd4 <= row_last) ? next_row + 9'd4 : row_last;
        index_low = (next_row >= 9'd4) ? 3'd0 : 3'(9'd4 - next_row);
        index_high = 4'(row_high - next_row + 9'd4);

        // The table holds 47 * slot, half of each slot's base address, which is always even.
        for (int i = 0; i < 9; i++) begin
            logic [3:0] slot_sum;
            logic [2:0] slot;
            slot_sum = {1'b0, next_slot} + 4'(({3'd0, next_row[0]} + 4'(i)) >> 1) + 4'd3;
            slot = (slot_sum >= 4'd10) ? 3'(slot_sum - 4'd10) : ((slot_sum >= 4'd5) ? 3'(slot_sum - 4'd5) : 3'(slot_sum));
            slot_bases[8*i +: 8] = 8'(slot) * 8'd47;
        end
        row_constants_d = {index_high, index_low, row_last, row_high, row_low, next_row, slot_bases};
    end

    sre_gated_register #(
        .WIDTH (115)
    ) u_row_constants (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (row_constants_d),
        .q       (row_constants)
    );

    logic [71:0] table_base;
    logic [8:0]  row_y;
    logic [8:0]  bound_low;
    logic [8:0]  bound_high;
    logic [8:0]  bound_last;
    logic [2:0]  bound_index_low;
    logic [3:0]  bound_index_high;
    logic [11:0] reach_low;
    logic [11:0] reach_high;

    always_comb begin
        {bound_index_high, bound_index_low, bound_last, bound_high, bound_low, row_y, table_base} = row_constants;
        reach_low = {3'd0, row_y} - 12'd4;
        reach_high = {3'd0, row_y} + 12'd4;
    end

    // coordinate accumulators
    logic [47:0] u;
    logic [47:0] du;
    logic [47:0] v;
    logic [47:0] dv;
    logic [95:0] second_steps;
    logic [47:0] ddu;
    logic [47:0] ddv;

    sre_gated_register #(
        .WIDTH (96)
    ) u_second_steps (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       ({coef[287:240], coef[143:96]}),
        .q       (second_steps)
    );

    assign {ddv, ddu} = second_steps;

    always_ff @(posedge clk) begin
        if (load) begin
            u <= coef[47:0];
            du <= coef[95:48];
            v <= coef[191:144];
            dv <= coef[239:192];
        end else if (advance) begin
            u <= u + du;
            du <= du + ddu;
            v <= v + dv;
            dv <= dv + ddv;
        end
    end

    // bound comparisons
    logic [11:0] u_int;
    logic [11:0] v_int;
    logic        u_fraction_nonzero;
    logic        v_fraction_nonzero;

    logic        compare_u_negative;
    logic        compare_u_high;
    logic        compare_u_edge;
    logic [9:0]  compare_u_int;
    logic [5:0]  compare_u_fraction;
    logic        compare_v_low;
    logic        compare_v_high;
    logic        compare_v_edge;
    logic        compare_v_reach;
    logic [3:0]  compare_v_int;
    logic [5:0]  compare_v_fraction;

    always_comb begin
        u_int = u[47:36];
        v_int = v[47:36];
        u_fraction_nonzero = |u[35:0];
        v_fraction_nonzero = |v[35:0];
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            compare_u_negative <= u[47];
            compare_u_high <= !u[47] && (u_int >= 12'd751);
            compare_u_edge <= u[47] || (u_int > 12'd751) || (u_int == 12'd751 && u_fraction_nonzero);
            compare_u_int <= u_int[9:0];
            compare_u_fraction <= u[35:30];
            compare_v_low <= $signed(v_int) < $signed({3'd0, bound_low});
            compare_v_high <= $signed(v_int) >= $signed({3'd0, bound_high});
            compare_v_edge <= v[47] || ($signed(v_int) > $signed({3'd0, bound_last})) || (v_int == {3'd0, bound_last} && v_fraction_nonzero);
            compare_v_reach <= ($signed(v_int) < $signed(reach_low)) || ($signed(v_int) > $signed(reach_high)) || (v_int == reach_high && v_fraction_nonzero);
            compare_v_int <= v_int[3:0];
            compare_v_fraction <= v[35:30];
        end
    end

    // clamped coordinate
    logic [9:0] iu;
    logic [3:0] row_index;
    logic       row_parity;
    logic       column_replace;
    logic       row_replace;
    logic [3:0] other_index;
    logic       byte_wrap;
    logic [1:0] next_byte;
    logic       next_word_parity;

    logic [3:0] clamp_index_even;
    logic [3:0] clamp_index_odd;
    logic [6:0] clamp_pair_even;
    logic [6:0] clamp_pair_odd;
    logic [3:0] clamp_select00;
    logic [3:0] clamp_select01;
    logic [3:0] clamp_select10;
    logic [3:0] clamp_select11;
    logic [5:0] clamp_fu;
    logic [5:0] clamp_fv;
    logic       clamp_edge;
    logic       clamp_reach;

    always_comb begin
        if (compare_u_negative) begin
            iu = 10'd0;
        end else if (compare_u_high) begin
            iu = LAST_COLUMN;
        end else begin
            iu = compare_u_int;
        end
        column_replace = compare_u_high;

        if (compare_v_low) begin
            row_index = {1'b0, bound_index_low};
            row_parity = bound_low[0];
        end else if (compare_v_high) begin
            row_index = bound_index_high;
            row_parity = bound_high[0];
        end else begin
            row_index = compare_v_int - reach_low[3:0];
            row_parity = compare_v_int[0];
        end
        row_replace = compare_v_high;

        // The bank that does not hold row iv reads row iv - 1 when iv is the last row, so that it
        // never reads the slot that the window is writing.
        other_index = row_replace ? row_index - 4'd1 : row_index + 4'd1;

        byte_wrap = (iu[1:0] == 2'd3) & ~column_replace;
        next_byte = column_replace ? iu[1:0] : iu[1:0] + 2'd1;
        next_word_parity = byte_wrap ? ~iu[2] : iu[2];
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            clamp_index_even <= row_parity ? other_index : row_index;
            clamp_index_odd <= row_parity ? row_index : other_index;
            clamp_pair_odd <= iu[9:3];
            clamp_pair_even <= (iu[2] && iu[9:3] != 7'd93) ? iu[9:3] + 7'd1 : iu[9:3];
            clamp_select00 <= {row_parity, iu[2:0]};
            clamp_select01 <= {row_parity, next_word_parity, next_byte};
            clamp_select10 <= {row_parity ^ ~row_replace, iu[2:0]};
            clamp_select11 <= {row_parity ^ ~row_replace, next_word_parity, next_byte};
            clamp_fu <= (compare_u_negative | compare_u_high) ? 6'd0 : compare_u_fraction;
            clamp_fv <= (compare_v_low | compare_v_high) ? 6'd0 : compare_v_fraction;
            clamp_edge <= compare_u_edge | compare_v_edge;
            clamp_reach <= compare_v_reach;
        end
    end

    // coordinate register
    logic [127:0] table_padded;
    logic [7:0]   base_even;
    logic [7:0]   base_odd;

    logic        coordinate_valid;
    logic        coordinate_first;
    logic        coordinate_frame_first;
    logic        coordinate_frame_last;
    logic [35:0] coordinate_address;
    logic [15:0] coordinate_select;
    logic [5:0]  coordinate_fu;
    logic [5:0]  coordinate_fv;
    logic        coordinate_edge;
    logic        coordinate_reach;

    always_comb begin
        table_padded = {56'd0, table_base};
        base_even = table_padded[8*clamp_index_even +: 8];
        base_odd = table_padded[8*clamp_index_odd +: 8];
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            coordinate_address[8:0] <= {base_even + {2'd0, clamp_pair_even[6:1]}, clamp_pair_even[0]};
            coordinate_address[17:9] <= {base_even + {2'd0, clamp_pair_odd[6:1]}, clamp_pair_odd[0]};
            coordinate_address[26:18] <= {base_odd + {2'd0, clamp_pair_even[6:1]}, clamp_pair_even[0]};
            coordinate_address[35:27] <= {base_odd + {2'd0, clamp_pair_odd[6:1]}, clamp_pair_odd[0]};
            coordinate_select <= {clamp_select11, clamp_select10, clamp_select01, clamp_select00};
            coordinate_fu <= clamp_fu;
            coordinate_fv <= clamp_fv;
            coordinate_edge <= clamp_edge;
            coordinate_reach <= clamp_reach;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coordinate_valid <= 1'b0;
            coordinate_first <= 1'b0;
            coordinate_frame_first <= 1'b0;
            coordinate_frame_last <= 1'b0;
        end else begin
            coordinate_valid <= issue;
            coordinate_first <= burst_start;
            coordinate_frame_first <= burst_start & (fill_row == 9'd0);
            coordinate_frame_last <= issue_last & fill_last_row;
        end
    end

    assign rd_en = coordinate_valid;
    assign rd_addr = coordinate_address;

    // clamp counters
    logic [23:0] edge_running;
    logic [23:0] reach_running;
    logic        counts_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_running <= 24'd0;
            reach_running <= 24'd0;
            counts_final <= 1'b0;
            edge_clamps <= 24'd0;
            reach_clamps <= 24'd0;
        end else begin
            if (frame_start) begin
                edge_running <= 24'd0;
                reach_running <= 24'd0;
            end else if (coordinate_valid) begin
                if (coordinate_edge && edge_running != 24'hffffff) begin
                    edge_running <= edge_running + 24'd1;
                end
                if (coordinate_reach && reach_running != 24'hffffff) begin
                    reach_running <= reach_running + 24'd1;
                end
            end
            counts_final <= coordinate_frame_last;
            if (counts_final) begin
                edge_clamps <= edge_running;
                reach_clamps <= reach_running;
            end
        end
    end

    // read cycle and read data register
    logic         read_valid;
    logic         read_first;
    logic         read_frame_first;
    logic [15:0]  read_select;
    logic [5:0]   read_fu;
    logic [5:0]   read_fv;

    logic         data_valid;
    logic         data_first;
    logic         data_frame_first;
    logic [15:0]  data_select;
    logic [5:0]   data_fu;
    logic [5:0]   data_fv;
    logic [127:0] data_word;

    always_ff @(posedge clk) begin
        read_select <= coordinate_select;
        read_fu <= coordinate_fu;
        read_fv <= coordinate_fv;
        data_select <= read_select;
        data_fu <= read_fu;
        data_fv <= read_fv;
    end

    always_ff @(posedge clk) begin
        data_word <= rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_frame_first <= 1'b0;
            data_valid <= 1'b0;
            data_first <= 1'b0;
            data_frame_first <= 1'b0;
        end else begin
            read_valid <= coordinate_valid;
            read_first <= coordinate_first;
            read_frame_first <= coordinate_frame_first;
            data_valid <= read_valid;
            data_first <= read_first;
            data_frame_first <= read_frame_first;
        end
    end

    // byte select
    logic [7:0] tap00;
    logic [7:0] tap01;
    logic [7:0] tap10;
    logic [7:0] tap11;

    always_comb begin
        tap00 = data_word[8*data_select[3:0] +: 8];
        tap01 = data_word[8*data_select[7:4] +: 8];
        tap10 = data_word[8*data_select[11:8] +: 8];
        tap11 = data_word[8*data_select[15:12] +: 8];
    end

    logic              pick_valid;
    logic              pick_first;
    logic              pick_frame_first;
    logic [7:0]        pick_top;
    logic [7:0]        pick_bottom;
    logic signed [8:0] pick_top_step;
    logic signed [8:0] pick_bottom_step;
    logic [5:0]        pick_fu;
    logic [5:0]        pick_fv;

    always_ff @(posedge clk) begin
        pick_top <= tap00;
        pick_bottom <= tap10;
        pick_top_step <= $signed({1'b0, tap01}) - $signed({1'b0, tap00});
        pick_bottom_step <= $signed({1'b0, tap11}) - $signed({1'b0, tap10});
        pick_fu <= data_fu;
        pick_fv <= data_fv;
    end

    // horizontal blend
    logic              horizontal_valid;
    logic              horizontal_first;
    logic              horizontal_frame_first;
    logic [13:0]       horizontal_top;
    logic [13:0]       horizontal_bottom;
    logic [5:0]        horizontal_fv;
    logic signed [13:0] top_product;
    logic signed [13:0] bottom_product;

    // The blend is exact modulo 2^14 because its result lies in 0 to 16320.
    always_comb begin
        top_product = pick_top_step * $signed({1'b0, pick_fu});
        bottom_product = pick_bottom_step * $signed({1'b0, pick_fu});
    end

    always_ff @(posedge clk) begin
        horizontal_top <= {pick_top, 6'd0} + top_product;
        horizontal_bottom <= {pick_bottom, 6'd0} + bottom_product;
        horizontal_fv <= pick_fv;
    end

    // vertical difference
    logic               vertical_valid;
    logic               vertical_first;
    logic               vertical_frame_first;
    logic [13:0]        vertical_top;
    logic signed [14:0] vertical_step;
    logic [5:0]         vertical_fv;

    always_ff @(posedge clk) begin
        vertical_top <= horizontal_top;
        vertical_step <= $signed({1'b0, horizontal_bottom}) - $signed({1'b0, horizontal_top});
        vertical_fv <= horizontal_fv;
    end

    // vertical blend and rounding
    logic signed [21:0] blend_sum;

    always_comb begin
        blend_sum = $signed({2'd0, vertical_top, 6'd0}) + vertical_step * $signed({1'b0, vertical_fv}) + 22'sd2048;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_first <= 1'b0;
            pick_frame_first <= 1'b0;
            horizontal_valid <= 1'b0;
            horizontal_first <= 1'b0;
            horizontal_frame_first <= 1'b0;
            vertical_valid <= 1'b0;
            vertical_first <= 1'b0;
            vertical_frame_first <= 1'b0;
            pix_valid <= 1'b0;
            pix_first <= 1'b0;
            pix_frame_first <= 1'b0;
            pix_value <= 8'd0;
        end else begin
            pick_valid <= data_valid;
            pick_first <= data_first;
            pick_frame_first <= data_frame_first;
            horizontal_valid <= pick_valid;
            horizontal_first <= pick_first;
            horizontal_frame_first <= pick_frame_first;
            vertical_valid <= horizontal_valid;
            vertical_first <= horizontal_first;
            vertical_frame_first <= horizontal_frame_first;
            pix_valid <= vertical_valid;
            pix_first <= vertical_first;
            pix_frame_first <= vertical_frame_first;
            pix_value <= vertical_valid ? 8'(blend_sum >>> 12) : 8'd0;
        end
    end

endmodule
