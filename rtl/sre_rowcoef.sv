// Row coefficients of both cameras from their homographies.
// For the requested row we evaluate each homography at x = 0, 512 and 1024, divide numerator
// by denominator with one shared bit-serial divider, and fit the start, step and step increment
// of the quadratic through the three points. The four groups (left u, left v, right u, right v)
// run one after another, about 640 cycles in all, and each group's results are written as
// soon as its fit ends, so the outputs change only between a request and coef_valid.
module sre_rowcoef (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         coef_request,
    input  logic [8:0]   coef_row,
    input  logic [287:0] h_left,
    input  logic [287:0] h_right,
    output logic         coef_valid,
    output logic [287:0] coef_left,
    output logic [287:0] coef_right
);

    typedef enum logic [3:0] {
        IDLE,
        MULTIPLY,
        START,
        ABSOLUTE,
        CHECK,
        DIVIDE,
        FINISH,
        FIT_SUM,
        FIT_SCALE,
        FIT_WRITE,
        DONE
    } state_t;

    // sequence
    state_t     state;
    logic [8:0] row;
    logic [1:0] group;
    logic [1:0] point;
    logic [5:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            row <= 9'd0;
            group <= 2'd0;
            point <= 2'd0;
            step <= 6'd0;
            coef_valid <= 1'b0;
        end else begin
            coef_valid <= state == DONE;
            case (state)
                IDLE: begin
                    if (coef_request) begin
                        row <= coef_row;
                        group <= 2'd0;
                        state <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    state <= START;
                end
                START: begin
                    point <= 2'd0;
                    state <= ABSOLUTE;
                end
                ABSOLUTE: begin
                    state <= CHECK;
                end
                CHECK: begin
                    step <= 6'd0;
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    step <= step + 6'd1;
                    if (step == 6'd47) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    point <= point + 2'd1;
                    state <= (point == 2'd2) ? FIT_SUM : ABSOLUTE;
                end
                FIT_SUM: begin
                    state <= FIT_SCALE;
                end
                FIT_SCALE: begin
                    state <= FIT_WRITE;
                end
                FIT_WRITE: begin
                    group <= group + 2'd1;
                    state <= (group == 2'd3) ? DONE : MULTIPLY;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // homography entries of the group
    logic [287:0]       h;
    logic signed [31:0] h_x;
    logic signed [31:0] h_y;
    logic signed [31:0] h_offset;
    logic signed [31:0] h_den_x;
    logic signed [31:0] h_den_y;
    logic signed [31:0] h_den_offset;

    always_comb begin
        h = group[1] ? h_right : h_left;
        h_x = group[0] ? h[127:96] : h[31:0];
        h_y = group[0] ? h[159:128] : h[63:32];
        h_offset = group[0] ? h[191:160] : h[95:64];
        h_den_x = h[223:192];
        h_den_y = h[255:224];
        h_den_offset = h[287:256];
    end

    // row products
    logic signed [40:0] num_product;
    logic signed [40:0] den_product;
    logic [81:0]        products_d;
    logic [81:0]        products;

    always_comb begin
        num_product = h_y * $signed({1'b0, row});
        den_product = h_den_y * $signed({1'b0, row});
        products_d = {num_product, den_product};
    end

    sre_gated_register #(
        .WIDTH (82)
    ) u_products (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == MULTIPLY),
        .d       (products_d),
        .q       (products)
    );

    // numerator and denominator of the point
    logic signed [43:0] num;
    logic signed [43:0] den;
    logic signed [43:0] num_d;
    logic signed [43:0] den_d;
    logic [87:0]        terms;

    always_comb begin
        if (state == START) begin
            num_d = 44'(signed'(products[81:41])) + 44'(h_offset) * 44'sd1024;
            den_d = 44'(signed'(products[40:0])) + 44'(h_den_offset) * 44'sd1024;
        end else begin
            num_d = num + 44'(h_x) * 44'sd512;
            den_d = den + 44'(h_den_x) * 44'sd512;
        end
    end

    sre_gated_register #(
        .WIDTH (88)
    ) u_terms (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == START || state == FINISH),
        .d       ({num_d, den_d}),
        .q       (terms)
    );

    assign num = terms[87:44];
    assign den = terms[43:0];

    // divider
    // The quotient num * 2^46 / den has 48 bits, so we start from |num| >> 2 and bring down
    // the two low bits of |num| and then 46 zeros.
    logic [43:0] magnitude;
    logic        negative;
    logic [43:0] magnitude_d;
    logic [44:0] magnitude_word;
    logic [43:0] remainder;
    logic [47:0] quotient;
    logic [1:0]  low_bits;
    logic        overflow;
    logic [44:0] trial;
    logic [43:0] remainder_d;
    logic [47:0] quotient_d;
    logic [1:0]  low_bits_d;
    logic        overflow_d;
    logic [94:0] divider_d;
    logic [94:0] divider;

    always_comb begin
        magnitude_d = num[43] ? 44'(-num) : 44'(num);
        trial = {remainder, low_bits[1]} - {1'b0, den};
        if (state == CHECK) begin
            remainder_d = {2'd0, magnitude[43:2]};
            quotient_d = 48'd0;
            low_bits_d = magnitude[1:0];
            overflow_d = {2'd0, magnitude[43:2]} >= den;
        end else begin
            remainder_d = trial[44] ? {remainder[42:0], low_bits[1]} : trial[43:0];
            quotient_d = {quotient[46:0], ~trial[44]};
            low_bits_d = {low_bits[0], 1'b0};
            overflow_d = overflow;
        end
        divider_d = {remainder_d, quotient_d, low_bits_d, overflow_d};
    end

    sre_gated_register #(
        .WIDTH (45)
    ) u_magnitude (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == ABSOLUTE),
        .d       ({num[43], magnitude_d}),
        .q       (magnitude_word)
    );

    assign negative = magnitude_word[44];
    assign magnitude = magnitude_word[43:0];

    sre_gated_register #(
        .WIDTH (95)
    ) u_divider (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == CHECK || state == DIVIDE),
        .d       (divider_d),
        .q       (divider)
    );

    assign {remainder, quotient, low_bits, overflow} = divider;

    // quotient with floor rounding and saturation
    logic [47:0] result_d;

    always_comb begin
        if (overflow || quotient[47]) begin
            result_d = negative ? 48'h8000_0000_0000 : 48'h7fff_ffff_ffff;
        end else if (negative) begin
            result_d = (remainder == 44'd0) ? -quotient : ~quotient;
        end else begin
            result_d = quotient;
        end
    end

    logic [47:0] q0;
    logic [47:0] q1;
    logic [47:0] q2;

    sre_gated_register #(
        .WIDTH (48)
    ) u_q0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == FINISH && point == 2'd0),
        .d       (result_d),
        .q       (q0)
    );

    sre_gated_register #(
        .WIDTH (48)
    ) u_q1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == FINISH && point == 2'd1),
        .d       (result_d),
        .q       (q1)
    );

    sre_gated_register #(
        .WIDTH (48)
    ) u_q2 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == FINISH && point == 2'd2),
        .d       (result_d),
        .q       (q2)
    );

    // quadratic fit
    logic signed [49:0] curve_d;
    logic signed [48:0] slope_d;
    logic [98:0]        fit_sums;
    logic signed [49:0] curve;
    logic signed [48:0] slope;
    logic signed [58:0] scaled_d;
    logic signed [58:0] scaled;

    always_comb begin
        curve_d = 50'(signed'(q2)) + 50'(signed'(q0)) - 50'(signed'(q1)) * 50'sd2;
        slope_d = 49'(signed'(q1)) - 49'(signed'(q0));
        scaled_d = 59'(curve) * 59'sd512 - 59'(curve);
    end

    sre_gated_register #(
        .WIDTH (99)
    ) u_fit_sums (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == FIT_SUM),
        .d       ({curve_d, slope_d}),
        .q       (fit_sums)
    );

    assign curve = fit_sums[98:49];
    assign slope = fit_sums[48:0];

    sre_gated_register #(
        .WIDTH (59)
    ) u_scaled (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (state == FIT_SCALE),
        .d       (scaled_d),
        .q       (scaled)
    );

    // group results
    logic signed [47:0] start_value;
    logic signed [47:0] step_value;
    logic signed [47:0] increment_value;
    logic [143:0]       group_result;

    always_comb begin
        start_value = q0;
        step_value = 48'((slope >>> 9) - 40'(scaled >>> 19));
        increment_value = 48'(curve >>> 18);
        group_result = {increment_value, step_value, start_value};
    end

    logic [575:0] coef_all;

    for (genvar g = 0; g < 4; g++) begin : gen_result
        sre_gated_register #(
            .WIDTH (144)
        ) u_result (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (state == FIT_WRITE && group == 2'(g)),
            .d       (group_result),
            .q       (coef_all[144*g+143:144*g])
        );
    end

    assign coef_left = coef_all[287:0];
    assign coef_right = coef_all[575:288];

endmodule
