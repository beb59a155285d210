// FP32 divider, one quotient bit every two cycles (53 cycles an operation):
// the trial subtraction is registered before the select.
// The dividend mantissa is doubled first when it is below the divisor, so the
// quotient lies in [1, 2) and 25 bits give the mantissa and a guard bit; the
// remainder supplies the sticky bit. Round to nearest even, denormals flushed.
module sre_fp32_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        done,
    output logic [31:0] result
);

    // unpack
    logic [7:0]  exp_a;
    logic [7:0]  exp_b;
    logic        zero_a;
    logic        zero_b;
    logic        inf_a;
    logic        inf_b;
    logic        nan_a;
    logic        nan_b;
    logic [23:0] mant_a;
    logic [23:0] mant_b;
    logic        prescale;

    assign exp_a = a[30:23];
    assign exp_b = b[30:23];
    assign zero_a = (exp_a == 8'd0);
    assign zero_b = (exp_b == 8'd0);
    assign inf_a = (exp_a == 8'hff) && (a[22:0] == '0);
    assign inf_b = (exp_b == 8'hff) && (b[22:0] == '0);
    assign nan_a = (exp_a == 8'hff) && (a[22:0] != '0);
    assign nan_b = (exp_b == 8'hff) && (b[22:0] != '0);
    assign mant_a = {1'b1, a[22:0]};
    assign mant_b = {1'b1, b[22:0]};
    assign prescale = (mant_a < mant_b);

    // iteration state
    logic              busy;
    logic [4:0]        count;
    logic [24:0]       remainder;
    logic [23:0]       divisor;
    logic [24:0]       quotient;
    logic              sign;
    logic signed [9:0] exponent;
    logic              nan;
    logic              inf;
    logic              zero;
    logic              finish;

    logic        select;
    logic [25:0] difference;
    logic        fits;

    always_ff @(posedge clk) begin
        difference <= {1'b0, remainder} - {2'b00, divisor};
    end

    assign fits = !difference[25];

    logic unused_difference_bit;

    assign unused_difference_bit = difference[24];

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= prescale ? {mant_a, 1'b0} : {1'b0, mant_a};
            divisor <= mant_b;
            quotient <= '0;
            sign <= a[31] ^ b[31];
            exponent <= $signed({2'b00, exp_a}) - $signed({2'b00, exp_b}) + 10'sd127 - (prescale ? 10'sd1 : 10'sd0);
            nan <= nan_a || nan_b || (zero_a && zero_b) || (inf_a && inf_b);
            inf <= inf_a || zero_b;
            zero <= zero_a || inf_b;
        end else if (busy && select) begin
            quotient <= {quotient[23:0], fits};
            if (fits) begin
                remainder <= {difference[23:0], 1'b0};
            end else begin
                remainder <= {remainder[23:0], 1'b0};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            select <= 1'b0;
            count <= '0;
            finish <= 1'b0;
        end else begin
            finish <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                select <= 1'b0;
                count <= '0;
            end else if (busy) begin
                select <= !select;
            end
            if (busy && select) begin
                count <= count + 5'd1;
                if (count == 5'd24) begin
                    busy <= 1'b0;
                    finish <= 1'b1;
                end
            end
        end
    end

    // round and pack
    logic              round_up;
    logic [24:0]       rounded;
    logic signed [9:0] final_exp;
    logic [31:0]       packed_result;

    always_comb begin
        round_up = quotient[0] && ((remainder != '0) || quotient[1]);
        rounded = {1'b0, quotient[24:1]} + {24'd0, round_up};
        final_exp = rounded[24] ? exponent + 10'sd1 : exponent;
        if (nan) begin
            packed_result = 32'h7fc00000;
        end else if (inf) begin
            packed_result = {sign, 8'hff, 23'd0};
        end else if (zero) begin
            packed_result = {sign, 31'd0};
        end else if (final_exp >= 10'sd255) begin
            packed_result = {sign, 8'hff, 23'd0};
        end else if (final_exp <= 10'sd0) begin
            packed_result = {sign, 31'd0};
        end else if (rounded[24]) begin
            packed_result = {sign, final_exp[7:0], rounded[23:1]};
        end else begin
            packed_result = {sign, final_exp[7:0], rounded[22:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish;
        end
    end

    always_ff @(posedge clk) begin
        result <= packed_result;
    end

endmodule
