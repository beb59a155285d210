// Normal equations of the right-camera angles. Each residual gets its Jacobian
// row in Q.4 fixed point (roll -x', pitch f + y'^2/f, yaw -x'y'/f) and adds the
// six JtJ and three Jte products to 64-bit sums, all through one two-stage
// multiplier over a 17-step schedule. The sums clear when the next frame brings its
// first residual, and acc_ready follows rows_done once the last one has been added.
// A frame that has ended finishes its queue, sums and count after the next frame start,
// on its own intrinsics, while a frame start after an abandoned frame discards its work.
module sre_normeq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_start,
    input  logic         res_valid,
    input  logic [5:0]   res_strip,
    input  logic [8:0]   res_row,
    input  logic [11:0]  res_value,
    input  logic         rows_done,
    input  logic [15:0]  focal,
    input  logic [15:0]  cx,
    input  logic [15:0]  cy,
    input  logic [23:0]  inv_focal,
    output logic [15:0]  frame_focal,
    output logic [383:0] jtj,
    output logic [191:0] jte,
    output logic [15:0]  res_count,
    output logic         acc_ready
);

    // product destinations, 0 to 8 in the order of the jtj and jte words
    localparam logic [3:0] TAG_RR = 4'd0;
    localparam logic [3:0] TAG_RP = 4'd1;
    localparam logic [3:0] TAG_RY = 4'd2;
    localparam logic [3:0] TAG_PP = 4'd3;
    localparam logic [3:0] TAG_PY = 4'd4;
    localparam logic [3:0] TAG_YY = 4'd5;
    localparam logic [3:0] TAG_ER = 4'd6;
    localparam logic [3:0] TAG_EP = 4'd7;
    localparam logic [3:0] TAG_EY = 4'd8;
    localparam logic [3:0] TAG_Q = 4'd9;
    localparam logic [3:0] TAG_JP = 4'd10;
    localparam logic [3:0] TAG_JY = 4'd11;

    localparam logic [4:0] LAST_STEP = 5'd16;

    // Residuals wait in a queue, because the schedule takes 17 cycles and they
    // may arrive every 16. A row brings at most 47 and the next row comes a line
    // period later, so four entries never overflow.
    localparam int DEPTH = 4;

    logic [26:0] queue [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  queued;
    logic        active;
    logic [4:0]  step;
    logic        begin_schedule;
    logic        ready_pending;
    logic        discard;

    assign discard = frame_start && !ready_pending;
    assign begin_schedule = (queued != 3'd0) && (!active || (step == LAST_STEP)) && !discard;

    // Intrinsics of the frame. They follow the configuration in force, and hold from rows_done
    // until the sums are complete, because the next frame start may bring a new set before
    // the last queued residuals have run. inv_focal is derived from frame_focal, so it holds too.
    logic [15:0] frame_cx;
    logic [15:0] frame_cy;

    sre_gated_register #(
        .WIDTH (48)
    ) u_intrinsics (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (!ready_pending),
        .d       ({cy, cx, focal}),
        .q       ({frame_cy, frame_cx, frame_focal})
    );

    always_ff @(posedge clk) begin
        if (res_valid) begin
            queue[write_pointer] <= {res_strip, res_row, res_value};
        end
    end

    logic [5:0]  strip;
    logic [8:0]  row;
    logic [11:0] value;

    assign {strip, row, value} = queue[read_pointer];

    // jr = cx - (16 s + 7.5) and y = r - cy, in Q.4
    logic signed [17:0] jr;
    logic signed [17:0] ypos;
    logic signed [11:0] error;

    always_ff @(posedge clk) begin
        if (begin_schedule) begin
            jr <= $signed({2'b00, frame_cx}) - $signed({4'd0, strip, 8'd120});
            ypos <= $signed({5'd0, row, 4'd0}) - $signed({2'b00, frame_cy});
            error <= $signed(value);
        end
    end

    // terms computed in the schedule
    logic signed [23:0] quotient;
    logic signed [23:0] jp;
    logic signed [23:0] jy;

    // operand selection
    logic signed [24:0] select_a;
    logic signed [23:0] select_b;
    logic [3:0]         select_tag;
    logic               select_valid;

    always_comb begin
        select_a = 25'(jr);
        select_b = 24'(jr);
        select_tag = TAG_RR;
        select_valid = active;
        case (step)
            5'd0: begin
                select_a = $signed({1'b0, inv_focal});
                select_b = 24'(ypos);
                select_tag = TAG_Q;
            end
            5'd1: begin
                select_tag = TAG_RR;
            end
            5'd2: begin
                select_b = 24'(error);
                select_tag = TAG_ER;
            end
            5'd5: begin
                select_a = 25'(ypos);
                select_b = quotient;
                select_tag = TAG_JP;
            end
            5'd6: begin
                select_b = quotient;
                select_tag = TAG_JY;
            end
            5'd10: begin
                select_b = jp;
                select_tag = TAG_RP;
            end
            5'd11: begin
                select_a = 25'(jp);
                select_b = jp;
                select_tag = TAG_PP;
            end
            5'd12: begin
                select_a = 25'(jp);
                select_b = 24'(error);
                select_tag = TAG_EP;
            end
            5'd13: begin
                select_b = jy;
                select_tag = TAG_RY;
            end
            5'd14: begin
                select_a = 25'(jp);
                select_b = jy;
                select_tag = TAG_PY;
            end
            5'd15: begin
                select_a = 25'(jy);
                select_b = jy;
                select_tag = TAG_YY;
            end
            5'd16: begin
                select_a = 25'(jy);
                select_b = 24'(error);
                select_tag = TAG_EY;
            end
            default: begin
                select_valid = 1'b0;
            end
        endcase
    end

    logic signed [24:0] operand_a;
    logic signed [23:0] operand_b;

    always_ff @(posedge clk) begin
        operand_a <= select_a;
        operand_b <= select_b;
    end

    logic signed [48:0] product;

    sre_multiplier #(
        .A_BITS   (25),
        .B_BITS   (24),
        .B_SIGNED (1'b1)
    ) u_multiplier (
        .clk     (clk),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // tags follow the operands through the multiplier
    logic       operand_valid;
    logic [3:0] operand_tag;
    logic       stage1_valid;
    logic [3:0] stage1_tag;
    logic       product_valid;
    logic [3:0] product_tag;

    always_ff @(posedge clk) begin
        operand_tag <= select_tag;
        stage1_tag <= operand_tag;
        product_tag <= stage1_tag;
    end

    // rounded terms: q = y/f in Q.20, jp = f + y q, jy = jr q, both in Q.4.
    // Rounding adds half an LSB before the floor shift, and f rides in the
    // same constant because it sits above the rounding bit.
    logic signed [49:0] rounded_sum;

    always_comb begin
        if (product_tag == TAG_Q) begin
            rounded_sum = (50'(product) + 50'sd128) >>> 8;
        end else if (product_tag == TAG_JP) begin
            rounded_sum = (50'(product) + $signed({14'd0, frame_focal, 1'b1, 19'd0})) >>> 20;
        end else begin
            rounded_sum = (50'(product) + 50'sd524288) >>> 20;
        end
    end

    logic               term_valid;
    logic [3:0]         term_tag;
    logic signed [25:0] term;
    logic               term_high;
    logic               term_low;

    always_ff @(posedge clk) begin
        term_tag <= product_tag;
        term <= rounded_sum[25:0];
        term_high <= (rounded_sum > 50'sd8388607);
        term_low <= (rounded_sum < -50'sd8388608);
    end

    logic signed [23:0] saturated;

    always_comb begin
        if (term_high) begin
            saturated = 24'sh7fffff;
        end else if (term_low) begin
            saturated = -24'sh800000;
        end else begin
            saturated = term[23:0];
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid && (term_tag == TAG_Q)) begin
            quotient <= saturated;
        end
        if (term_valid && (term_tag == TAG_JP)) begin
            jp <= saturated;
        end
        if (term_valid && (term_tag == TAG_JY)) begin
            jy <= saturated;
        end
    end

    logic unused_term_bits;

    assign unused_term_bits = ^term[25:24];

    // accumulation, low half then high half with its carry
    logic [63:0] sum_word [9];
    logic        low_valid;
    logic [3:0]  low_tag;
    logic [31:0] high_addend;
    logic        low_carry;
    logic        accumulate;
    logic [32:0] low_sum;
    logic [31:0] high_sum;

    assign accumulate = product_valid && (product_tag <= TAG_EY);
    assign low_sum = {1'b0, sum_word[product_tag < 4'd9 ? product_tag : 4'd0][31:0]} + {1'b0, product[31:0]};

    always_ff @(posedge clk) begin
        low_tag <= product_tag;
        high_addend <= {{15{product[48]}}, product[48:32]};
        low_carry <= low_sum[32];
    end

    assign high_sum = sum_word[low_tag < 4'd9 ? low_tag : 4'd0][63:32] + high_addend + {31'd0, low_carry};

    // The solver may still be converting the last frame's sums after frame_start, so they clear
    // only when the new frame's first residual starts, or at rows_done if it has none. An ended
    // frame's own queued residuals may still start after frame_start, and they do not clear.
    logic sums_stale;
    logic clear_sums;

    assign clear_sums = sums_stale && !ready_pending && (begin_schedule || rows_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_stale <= 1'b0;
        end else if (frame_start) begin
            sums_stale <= 1'b1;
        end else if (clear_sums) begin
            sums_stale <= 1'b0;
        end
    end

    for (genvar i = 0; i < 9; i++) begin : gen_sum
        logic low_enable;
        logic high_enable;

        assign low_enable = clear_sums || (accumulate && (product_tag == 4'(i)));
        assign high_enable = clear_sums || (low_valid && (low_tag == 4'(i)));

        sre_gated_reset_register #(
            .WIDTH (32)
        ) u_low (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (low_enable),
            .d       (clear_sums ? 32'd0 : low_sum[31:0]),
            .q       (sum_word[i][31:0])
        );

        sre_gated_reset_register #(
            .WIDTH (32)
        ) u_high (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (high_enable),
            .d       (clear_sums ? 32'd0 : high_sum),
            .q       (sum_word[i][63:32])
        );
    end

    for (genvar i = 0; i < 6; i++) begin : gen_jtj
        assign jtj[64*i +: 64] = sum_word[i];
    end

    for (genvar i = 0; i < 3; i++) begin : gen_jte
        assign jte[64*i +: 64] = sum_word[i + 6];
    end

    // residual count, saturating, cleared with the sums
    logic        count_enable;
    logic [15:0] live_count;

    assign count_enable = clear_sums || (begin_schedule && (live_count != 16'hffff));

    sre_gated_reset_register #(
        .WIDTH (16)
    ) u_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (count_enable),
        .d       (clear_sums ? {15'd0, begin_schedule} : live_count + 16'd1),
        .q       (live_count)
    );

    // The frame's count is held from the end of its sums, because a deferred report
    // reads it after the next frame's first residual has cleared the live count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_count <= '0;
        end else if (rows_done || ready_pending) begin
            res_count <= live_count;
        end
    end

    // control
    // A frame start while ready_pending leaves the ended frame's residuals running. Only an
    // abandoned frame, which never raises rows_done, has its queue and pipeline discarded.
    logic in_flight;

    assign in_flight = (queued != 3'd0) || active || operand_valid || stage1_valid || product_valid || low_valid || term_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queued <= '0;
            active <= 1'b0;
            step <= '0;
            operand_valid <= 1'b0;
            stage1_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid <= 1'b0;
            low_valid <= 1'b0;
            ready_pending <= 1'b0;
            acc_ready <= 1'b0;
        end else if (discard) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queued <= '0;
            active <= 1'b0;
            step <= '0;
            operand_valid <= 1'b0;
            stage1_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid <= 1'b0;
            low_valid <= 1'b0;
            ready_pending <= 1'b0;
            acc_ready <= 1'b0;
        end else begin
            if (res_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (begin_schedule) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (res_valid && !begin_schedule) begin
                queued <= queued + 3'd1;
            end else if (begin_schedule && !res_valid) begin
                queued <= queued - 3'd1;
            end

            if (begin_schedule) begin
                active <= 1'b1;
                step <= '0;
            end else if (active) begin
                step <= step + 5'd1;
                if (step == LAST_STEP) begin
                    active <= 1'b0;
                end
            end

            operand_valid <= select_valid;
            stage1_valid <= operand_valid;
            product_valid <= stage1_valid;
            term_valid <= product_valid && (product_tag > TAG_EY);
            low_valid <= accumulate;

            acc_ready <= 1'b0;
            if (rows_done) begin
                ready_pending <= 1'b1;
            end else if (ready_pending && !in_flight) begin
                ready_pending <= 1'b0;
                acc_ready <= 1'b1;
            end
        end
    end

    // the queue never overflows
    always_ff @(posedge clk) begin
        if (!discard) begin
            assert (!(res_valid && (queued == 3'(DEPTH)) && !begin_schedule));
        end
    end

    // Every residual of a frame leaves the array before its rows_done, and the next frame
    // brings its first one thousands of cycles after its start, so no residual arrives while
    // the ended frame's sums are being completed.
    sums_before_next_frame: assert property (@(posedge clk) ready_pending |-> !res_valid);

endmodule
