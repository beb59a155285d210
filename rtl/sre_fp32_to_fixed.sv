// FP32 to a signed 32-bit fixed-point word with a chosen number of fraction
// bits, rounded to nearest even and saturated. With add_one the value 1.0
// (2^30, only used with 30 fraction bits) is added after rounding, so a
// diagonal entry near one keeps the precision of its small deviation.
module sre_fp32_to_fixed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] value,
    input  logic [5:0]  fraction_bits,
    input  logic        add_one,
    output logic        done,
    output logic [31:0] result
);

    // scaled exponent: the value is mant * 2^shift
    logic [7:0]        exponent;
    logic signed [9:0] shift;

    assign exponent = value[30:23];
    assign shift = $signed({2'b00, exponent}) - 10'sd150 + $signed({4'd0, fraction_bits});

    logic              s1_valid;
    logic              s1_sign;
    logic [23:0]       s1_mant;
    logic signed [9:0] s1_shift;
    logic              s1_zero;
    logic              s1_nan;
    logic              s1_add_one;

    always_ff @(posedge clk) begin
        s1_sign <= value[31];
        s1_mant <= {1'b1, value[22:0]};
        s1_shift <= shift;
        s1_zero <= (exponent == 8'd0);
        s1_nan <= (exponent == 8'hff) && (value[22:0] != '0);
        s1_add_one <= add_one;
    end

    // place the mantissa with 32 extra fraction bits
    logic [62:0] placed;
    logic        overflow;
    logic        underflow;
    logic [5:0]  place;

    always_comb begin
        overflow = (s1_shift >= 10'sd8);
        underflow = (s1_shift < -10'sd32);
        place = 6'(s1_shift + 10'sd32);
        placed = {39'd0, s1_mant} << place;
    end

    logic        s2_valid;
    logic        s2_sign;
    logic [30:0] s2_integer;
    logic        s2_guard;
    logic        s2_sticky;
    logic        s2_saturate;
    logic        s2_add_one;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_saturate <= overflow && !s1_zero && !s1_nan;
        s2_add_one <= s1_add_one;
        if (s1_zero || s1_nan || underflow || overflow) begin
            s2_integer <= '0;
            s2_guard <= 1'b0;
            s2_sticky <= 1'b0;
        end else begin
            s2_integer <= placed[62:32];
            s2_guard <= placed[31];
            s2_sticky <= (placed[30:0] != '0);
        end
    end

    // round to nearest even
    logic        s3_valid;
    logic        s3_sign;
    logic [31:0] s3_magnitude;
    logic        s3_saturate;
    logic        s3_add_one;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_magnitude <= {1'b0, s2_integer} + {31'd0, s2_guard && (s2_sticky || s2_integer[0])};
        s3_saturate <= s2_saturate;
        s3_add_one <= s2_add_one;
    end

    // sign
    logic               s4_valid;
    logic               s4_sign;
    logic signed [33:0] s4_value;
    logic               s4_saturate;
    logic               s4_add_one;

    always_ff @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_saturate <= s3_saturate;
        s4_add_one <= s3_add_one;
        if (s3_sign) begin
            s4_value <= -$signed({2'b00, s3_magnitude});
        end else begin
            s4_value <= $signed({2'b00, s3_magnitude});
        end
    end

    // offset and saturation
    logic signed [33:0] signed_value;
    logic [31:0]        saturated;

    always_comb begin
        signed_value = s4_value;
        if (s4_add_one) begin
            signed_value = s4_value + 34'sd1073741824;
        end
        if (s4_saturate) begin
            saturated = s4_sign ? 32'h80000000 : 32'h7fffffff;
        end else if (signed_value > 34'sd2147483647) begin
            saturated = 32'h7fffffff;
        end else if (signed_value < -34'sd2147483648) begin
            saturated = 32'h80000000;
        end else begin
            saturated = signed_value[31:0];
        end
    end

    always_ff @(posedge clk) begin
        result <= saturated;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            s1_valid <= start;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            done <= s4_valid;
        end
    end

endmodule
