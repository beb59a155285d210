// Signed multiplier in two register stages: four partial products, then their sum
module sre_multiplier #(
    parameter int A_BITS = 25,
    parameter int B_BITS = 24,
    parameter bit B_SIGNED = 1'b1
) (
    input  logic                           clk,
    input  logic signed [A_BITS-1:0]       a,
    input  logic        [B_BITS-1:0]       b,
    output logic signed [A_BITS+B_BITS-1:0] product
);

    localparam int CHUNK = B_BITS / 4;
    localparam int TOP = B_BITS - 3 * CHUNK;
    localparam int PART_BITS = A_BITS + TOP + 1;
    localparam int WIDTH = A_BITS + B_BITS;

    logic signed [PART_BITS-1:0] partial [4];

    // partial products of B in slices, the top slice signed when B is
    for (genvar i = 0; i < 3; i++) begin : gen_low
        logic signed [CHUNK:0] slice;

        assign slice = $signed({1'b0, b[i*CHUNK +: CHUNK]});

        always_ff @(posedge clk) begin
            partial[i] <= PART_BITS'(a * slice);
        end
    end

    logic signed [TOP:0] top_slice;

    if (B_SIGNED) begin : gen_signed_top
        assign top_slice = $signed({b[B_BITS-1], b[B_BITS-1 -: TOP]});
    end else begin : gen_unsigned_top
        assign top_slice = $signed({1'b0, b[B_BITS-1 -: TOP]});
    end

    always_ff @(posedge clk) begin
        partial[3] <= PART_BITS'(a * top_slice);
    end

    // weighted sum
    logic signed [WIDTH-1:0] term [4];

    for (genvar i = 0; i < 4; i++) begin : gen_term
        assign term[i] = WIDTH'(partial[i]) <<< (i * CHUNK);
    end

    always_ff @(posedge clk) begin
        product <= term[0] + term[1] + term[2] + term[3];
    end

endmodule
