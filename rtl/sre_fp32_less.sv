// FP32 ordering: less is a < b (false when either is NaN), -0 equals +0
module sre_fp32_less (
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        less,
    output logic        a_nan
);

    logic zero_a;
    logic zero_b;
    logic nan_b;
    logic magnitude_less;
    logic magnitude_greater;

    assign zero_a = (a[30:23] == 8'd0);
    assign zero_b = (b[30:23] == 8'd0);
    assign a_nan = (a[30:23] == 8'hff) && (a[22:0] != '0);
    assign nan_b = (b[30:23] == 8'hff) && (b[22:0] != '0);
    assign magnitude_less = (a[30:0] < b[30:0]);
    assign magnitude_greater = (a[30:0] > b[30:0]);

    always_comb begin
        if (a_nan || nan_b || (zero_a && zero_b)) begin
            less = 1'b0;
        end else if (zero_a) begin
            less = !b[31];
        end else if (zero_b) begin
            less = a[31];
        end else if (a[31] != b[31]) begin
            less = a[31];
        end else if (a[31]) begin
            less = magnitude_greater;
        end else begin
            less = magnitude_less;
        end
    end

endmodule
