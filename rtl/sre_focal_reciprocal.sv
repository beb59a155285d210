// 1/FOCAL in Q0.24 for the Jacobian, recomputed whenever FOCAL changes.
// FOCAL is Q12.4, so the word is round(2^28 / FOCAL), saturated at 2^24 - 1.
// Dividing 2^29 + FOCAL by 2 FOCAL gives the rounded quotient directly.
module sre_focal_reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] focal,
    output logic [23:0] inv_focal
);

    logic        busy;
    logic        known;
    logic [15:0] divisor;
    logic [16:0] remainder;
    logic [29:0] quotient;
    logic [4:0]  count;

    // one quotient bit per cycle, dividend bits from the top
    logic [29:0] dividend;
    logic [31:0] dividend_word;
    logic [17:0] shifted;
    logic [17:0] difference;
    logic        fits;

    assign dividend = {1'b1, 29'd0} + {14'd0, divisor};
    // Widened so that every value of the index selects a bit; only 0 to 29 are used.
    assign dividend_word = {2'b00, dividend};
    assign shifted = {remainder, dividend_word[5'd29 - count]};
    assign difference = shifted - {1'b0, divisor, 1'b0};
    assign fits = (shifted >= {1'b0, divisor, 1'b0});

    logic unused_difference_bit;

    assign unused_difference_bit = difference[17];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            known <= 1'b0;
            divisor <= '0;
            remainder <= '0;
            quotient <= '0;
            count <= '0;
            inv_focal <= '0;
        end else if (busy) begin
            remainder <= fits ? difference[16:0] : shifted[16:0];
            quotient <= {quotient[28:0], fits};
            count <= count + 5'd1;
            if (count == 5'd29) begin
                busy <= 1'b0;
            end
        end else if (!known || (focal != divisor)) begin
            busy <= 1'b1;
            known <= 1'b1;
            divisor <= focal;
            remainder <= '0;
            quotient <= '0;
            count <= '0;
        end else if (quotient[29:24] != '0) begin
            inv_focal <= 24'hffffff;
        end else begin
            inv_focal <= quotient[23:0];
        end
    end

endmodule
