// FP32 multiplier in four stages: two for the mantissa product, then
// normalize and round. Round to nearest even, denormals flushed to zero.
module sre_fp32_mul (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        done,
    output logic [31:0] result
);

    // unpack
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic       zero_a;
    logic       zero_b;
    logic       inf_a;
    logic       inf_b;
    logic       nan_a;
    logic       nan_b;

    assign exp_a = a[30:23];
    assign exp_b = b[30:23];
    assign zero_a = (exp_a == 8'd0);
    assign zero_b = (exp_b == 8'd0);
    assign inf_a = (exp_a == 8'hff) && (a[22:0] == '0);
    assign inf_b = (exp_b == 8'hff) && (b[22:0] == '0);
    assign nan_a = (exp_a == 8'hff) && (a[22:0] != '0);
    assign nan_b = (exp_b == 8'hff) && (b[22:0] != '0);

    // mantissa product
    logic signed [48:0] product;

    sre_multiplier #(
        .A_BITS   (25),
        .B_BITS   (24),
        .B_SIGNED (1'b0)
    ) u_product (
        .clk     (clk),
        .a       ($signed({2'b01, a[22:0]})),
        .b       ({1'b1, b[22:0]}),
        .product (product)
    );

    logic unused_product_sign;

    assign unused_product_sign = product[48];

    // side information follows the product
    logic              s1_valid;
    logic              s1_sign;
    logic signed [9:0] s1_exp;
    logic              s1_nan;
    logic              s1_inf;
    logic              s1_zero;

    always_ff @(posedge clk) begin
        s1_sign <= a[31] ^ b[31];
        s1_exp <= $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd127;
        s1_nan <= nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
        s1_inf <= inf_a || inf_b;
        s1_zero <= zero_a || zero_b;
    end

    logic              s2_valid;
    logic              s2_sign;
    logic signed [9:0] s2_exp;
    logic              s2_nan;
    logic              s2_inf;
    logic              s2_zero;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_exp <= s1_exp;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_zero <= s1_zero;
    end

    // normalize the product into [1, 2) and take guard and sticky
    logic [23:0]       mant;
    logic              guard;
    logic              sticky;
    logic signed [9:0] norm_exp;

    always_comb begin
        if (product[47]) begin
            mant = product[47:24];
            guard = product[23];
            sticky = (product[22:0] != '0);
            norm_exp = s2_exp + 10'sd1;
        end else begin
            mant = product[46:23];
            guard = product[22];
            sticky = (product[21:0] != '0);
            norm_exp = s2_exp;
        end
    end

    logic              s3_valid;
    logic              s3_sign;
    logic signed [9:0] s3_exp;
    logic [23:0]       s3_mant;
    logic              s3_round_up;
    logic              s3_nan;
    logic              s3_inf;
    logic              s3_zero;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_exp <= norm_exp;
        s3_mant <= mant;
        s3_round_up <= guard && (sticky || mant[0]);
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_zero <= s2_zero;
    end

    // round and pack
    logic [24:0]       rounded;
    logic signed [9:0] final_exp;
    logic [31:0]       packed_result;

    always_comb begin
        rounded = {1'b0, s3_mant} + {24'd0, s3_round_up};
        final_exp = rounded[24] ? s3_exp + 10'sd1 : s3_exp;
        if (s3_nan) begin
            packed_result = 32'h7fc00000;
        end else if (s3_inf) begin
            packed_result = {s3_sign, 8'hff, 23'd0};
        end else if (s3_zero) begin
            packed_result = {s3_sign, 31'd0};
        end else if (final_exp >= 10'sd255) begin
            packed_result = {s3_sign, 8'hff, 23'd0};
        end else if (final_exp <= 10'sd0) begin
            packed_result = {s3_sign, 31'd0};
        end else if (rounded[24]) begin
            packed_result = {s3_sign, final_exp[7:0], rounded[23:1]};
        end else begin
            packed_result = {s3_sign, final_exp[7:0], rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        result <= packed_result;
    end

    // valid chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            s1_valid <= start;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            done <= s3_valid;
        end
    end

endmodule
