// Signed 64-bit integer to FP32, scaled by 2^-scale, in six stages:
// invert, increment, leading zeros, normalize, round (nearest even), pack.
module sre_fp32_from_int (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [63:0] value,
    input  logic [5:0]  scale,
    input  logic        negate,
    output logic        done,
    output logic [31:0] result
);

    logic              s1_valid;
    logic [63:0]       s1_value;
    logic [5:0]        s1_scale;
    logic              s1_negate;

    always_ff @(posedge clk) begin
        s1_value <= value;
        s1_scale <= scale;
        s1_negate <= negate;
    end

    // magnitude, as the inverse plus one for a negative value
    logic              s1b_valid;
    logic [63:0]       s1b_value;
    logic              s1b_increment;
    logic              s1b_sign;
    logic [5:0]        s1b_scale;

    always_ff @(posedge clk) begin
        s1b_value <= s1_value[63] ? ~s1_value : s1_value;
        s1b_increment <= s1_value[63];
        s1b_sign <= s1_value[63] ^ s1_negate;
        s1b_scale <= s1_scale;
    end

    logic              s2_valid;
    logic [63:0]       s2_magnitude;
    logic              s2_sign;
    logic [5:0]        s2_scale;

    always_ff @(posedge clk) begin
        s2_magnitude <= s1b_value + {63'd0, s1b_increment};
        s2_sign <= s1b_sign;
        s2_scale <= s1b_scale;
    end

    // leading zeros
    logic [5:0] leading;

    always_comb begin
        leading = 6'd63;
        for (int i = 0; i < 64; i++) begin
            if (s2_magnitude[i]) begin
                leading = 6'(63 - i);
            end
        end
    end

    logic              s3_valid;
    logic [63:0]       s3_magnitude;
    logic [5:0]        s3_leading;
    logic              s3_zero;
    logic              s3_sign;
    logic [5:0]        s3_scale;

    always_ff @(posedge clk) begin
        s3_magnitude <= s2_magnitude;
        s3_leading <= leading;
        s3_zero <= (s2_magnitude == '0);
        s3_sign <= s2_sign;
        s3_scale <= s2_scale;
    end

    // normalize, keep 24 bits, guard and sticky
    logic [63:0] normal;

    assign normal = s3_magnitude << s3_leading;

    logic              s4_valid;
    logic [23:0]       s4_mant;
    logic              s4_guard;
    logic              s4_sticky;
    logic signed [9:0] s4_exp;
    logic              s4_zero;
    logic              s4_sign;

    always_ff @(posedge clk) begin
        s4_mant <= normal[63:40];
        s4_guard <= normal[39];
        s4_sticky <= (normal[38:0] != '0);
        s4_exp <= 10'sd190 - $signed({4'd0, s3_leading}) - $signed({4'd0, s3_scale});
        s4_zero <= s3_zero;
        s4_sign <= s3_sign;
    end

    // round and pack
    logic              round_up;
    logic [24:0]       rounded;
    logic signed [9:0] final_exp;
    logic [31:0]       packed_result;

    always_comb begin
        round_up = s4_guard && (s4_sticky || s4_mant[0]);
        rounded = {1'b0, s4_mant} + {24'd0, round_up};
        final_exp = rounded[24] ? s4_exp + 10'sd1 : s4_exp;
        if (s4_zero) begin
            packed_result = 32'd0;
        end else if (rounded[24]) begin
            packed_result = {s4_sign, final_exp[7:0], rounded[23:1]};
        end else begin
            packed_result = {s4_sign, final_exp[7:0], rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        result <= packed_result;
    end

    // the exponent stays within 0 to 190
    logic [1:0] unused_exp_bits;

    assign unused_exp_bits = final_exp[9:8];

    // valid chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1b_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            s1_valid <= start;
            s1b_valid <= s1_valid;
            s2_valid <= s1b_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            done <= s4_valid;
        end
    end

endmodule
