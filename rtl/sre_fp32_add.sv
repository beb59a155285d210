// FP32 adder in six stages: order, align, add, count, normalize, round.
// A subtraction adds the inverted aligned operand and a carry.
// Round to nearest even. Denormal operands and results are flushed to zero,
// and every NaN leaves as the quiet NaN 0x7FC00000.
module sre_fp32_add (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        done,
    output logic [31:0] result
);

    // unpack
    logic       sign_a;
    logic       sign_b;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic       zero_a;
    logic       zero_b;
    logic       inf_a;
    logic       inf_b;
    logic       nan_a;
    logic       nan_b;

    assign sign_a = a[31];
    assign sign_b = b[31];
    assign exp_a = a[30:23];
    assign exp_b = b[30:23];
    assign zero_a = (exp_a == 8'd0);
    assign zero_b = (exp_b == 8'd0);
    assign inf_a = (exp_a == 8'hff) && (a[22:0] == '0);
    assign inf_b = (exp_b == 8'hff) && (b[22:0] == '0);
    assign nan_a = (exp_a == 8'hff) && (a[22:0] != '0);
    assign nan_b = (exp_b == 8'hff) && (b[22:0] != '0);

    // order by magnitude
    logic        swap;
    logic [23:0] mant_a;
    logic [23:0] mant_b;

    assign swap = (b[30:0] > a[30:0]);
    assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
    assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

    logic        s1_valid;
    logic        s1_sign;
    logic        s1_subtract;
    logic [7:0]  s1_exp;
    logic [7:0]  s1_shift;
    logic [23:0] s1_big;
    logic [23:0] s1_small;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;
    logic        s1_zero_sign;

    always_ff @(posedge clk) begin
        s1_sign <= swap ? sign_b : sign_a;
        s1_subtract <= sign_a ^ sign_b;
        s1_exp <= swap ? exp_b : exp_a;
        s1_shift <= swap ? (exp_b - exp_a) : (exp_a - exp_b);
        s1_big <= swap ? mant_b : mant_a;
        s1_small <= swap ? mant_a : mant_b;
        s1_nan <= nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b));
        s1_inf <= inf_a || inf_b;
        s1_inf_sign <= inf_a ? sign_a : sign_b;
        s1_zero_sign <= sign_a && sign_b;
    end

    // align the smaller operand, keeping a sticky bit
    logic [50:0] aligned_wide;
    logic [26:0] aligned;

    assign aligned_wide = {s1_small, 27'd0} >> s1_shift[4:0];

    always_comb begin
        if (s1_shift >= 8'd32) begin
            aligned = {26'd0, (s1_small != '0)};
        end else begin
            aligned = {aligned_wide[50:25], (aligned_wide[24:0] != '0)};
        end
    end

    logic        s2_valid;
    logic        s2_sign;
    logic        s2_subtract;
    logic [7:0]  s2_exp;
    logic [26:0] s2_big;
    logic [26:0] s2_small;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;
    logic        s2_zero_sign;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_subtract <= s1_subtract;
        s2_exp <= s1_exp;
        s2_big <= {s1_big, 3'd0};
        s2_small <= s1_subtract ? ~aligned : aligned;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_inf_sign <= s1_inf_sign;
        s2_zero_sign <= s1_zero_sign;
    end

    // add or subtract magnitudes
    logic        s3_valid;
    logic        s3_sign;
    logic [7:0]  s3_exp;
    logic [27:0] s3_sum;
    logic        s3_nan;
    logic        s3_inf;
    logic        s3_inf_sign;
    logic        s3_zero_sign;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_exp <= s2_exp;
        s3_sum <= {1'b0, s2_big} + {s2_subtract, s2_small} + {27'd0, s2_subtract};
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_inf_sign <= s2_inf_sign;
        s3_zero_sign <= s2_zero_sign;
    end

    // leading zeros of the sum
    logic [4:0] leading;

    always_comb begin
        leading = 5'd27;
        for (int i = 0; i < 27; i++) begin
            if (s3_sum[i]) begin
                leading = 5'(26 - i);
            end
        end
    end

    logic        s4_valid;
    logic        s4_sign;
    logic [7:0]  s4_exp;
    logic [27:0] s4_sum;
    logic [4:0]  s4_leading;
    logic        s4_nan;
    logic        s4_inf;
    logic        s4_inf_sign;
    logic        s4_zero_sign;

    always_ff @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_exp <= s3_exp;
        s4_sum <= s3_sum;
        s4_leading <= leading;
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_inf_sign <= s3_inf_sign;
        s4_zero_sign <= s3_zero_sign;
    end

    // normalize
    logic [26:0]       normal;
    logic signed [9:0] normal_exp;
    logic              exact_zero;

    always_comb begin
        exact_zero = (s4_sum == '0);
        if (s4_sum[27]) begin
            normal = {s4_sum[27:2], s4_sum[1] | s4_sum[0]};
            normal_exp = $signed({2'b00, s4_exp}) + 10'sd1;
        end else begin
            normal = s4_sum[26:0] << s4_leading;
            normal_exp = $signed({2'b00, s4_exp}) - $signed({5'd0, s4_leading});
        end
    end

    logic              s5_valid;
    logic              s5_sign;
    logic signed [9:0] s5_exp;
    logic [26:0]       s5_normal;
    logic              s5_zero;
    logic              s5_nan;
    logic              s5_inf;
    logic              s5_inf_sign;
    logic              s5_zero_sign;

    always_ff @(posedge clk) begin
        s5_sign <= s4_sign;
        s5_exp <= normal_exp;
        s5_normal <= normal;
        s5_zero <= exact_zero;
        s5_nan <= s4_nan;
        s5_inf <= s4_inf;
        s5_inf_sign <= s4_inf_sign;
        s5_zero_sign <= s4_zero_sign;
    end

    // round to nearest even and pack
    logic              round_up;
    logic [24:0]       rounded;
    logic signed [9:0] final_exp;
    logic [31:0]       packed_result;

    always_comb begin
        round_up = s5_normal[2] && (s5_normal[1] || s5_normal[0] || s5_normal[3]);
        rounded = {1'b0, s5_normal[26:3]} + {24'd0, round_up};
        final_exp = rounded[24] ? s5_exp + 10'sd1 : s5_exp;
        if (s5_nan) begin
            packed_result = 32'h7fc00000;
        end else if (s5_inf) begin
            packed_result = {s5_inf_sign, 8'hff, 23'd0};
        end else if (s5_zero) begin
            packed_result = {s5_zero_sign, 31'd0};
        end else if (final_exp >= 10'sd255) begin
            packed_result = {s5_sign, 8'hff, 23'd0};
        end else if (final_exp <= 10'sd0) begin
            packed_result = {s5_sign, 31'd0};
        end else if (rounded[24]) begin
            packed_result = {s5_sign, final_exp[7:0], rounded[23:1]};
        end else begin
            packed_result = {s5_sign, final_exp[7:0], rounded[22:0]};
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
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            s1_valid <= start;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            done <= s5_valid;
        end
    end

endmodule
