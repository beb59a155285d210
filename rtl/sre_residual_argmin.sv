// Pipelined argmin over the 5 x LANES lane costs, four stages of four-to-one.
// A candidate is {row offset index, cost at k+1, cost at k-1, cost}. The neighbours of a lane are
// the lanes of the same disparity one row offset up and down, and 4095 past -2 and 2.
module sre_residual_argmin #(
    parameter int LANES = 48
) (
    input  logic                 clk,
    input  logic [LANES*60-1:0]  costs,
    output logic [38:0]          best
);

    localparam int WIDTH = 39;
    localparam int LEAVES = 5 * LANES;
    localparam int LEVEL1 = (LEAVES + 3) / 4;
    localparam int LEVEL2 = (LEVEL1 + 3) / 4;
    localparam int LEVEL3 = (LEVEL2 + 3) / 4;

    // leaves
    logic [LEAVES*WIDTH-1:0] leaves;

    for (genvar d = 0; d < LANES; d++) begin : disparity
        for (genvar k = 0; k < 5; k++) begin : offset
            logic [11:0] below;
            logic [11:0] above;

            if (k == 0) begin : bottom
                assign below = 12'hfff;
            end else begin : inner_below
                assign below = costs[60 * d + 12 * (k - 1) +: 12];
            end

            if (k == 4) begin : top
                assign above = 12'hfff;
            end else begin : inner_above
                assign above = costs[60 * d + 12 * (k + 1) +: 12];
            end

            assign leaves[(5 * d + k) * WIDTH +: WIDTH] = {3'(k), above, below, costs[60 * d + 12 * k +: 12]};
        end
    end

    // stages
    logic [LEVEL1*WIDTH-1:0] level1;
    logic [LEVEL2*WIDTH-1:0] level2;
    logic [LEVEL3*WIDTH-1:0] level3;

    sre_residual_argmin_stage #(
        .INPUTS (LEAVES),
        .WIDTH  (WIDTH)
    ) u_stage1 (
        .clk        (clk),
        .candidates (leaves),
        .winners    (level1)
    );

    sre_residual_argmin_stage #(
        .INPUTS (LEVEL1),
        .WIDTH  (WIDTH)
    ) u_stage2 (
        .clk        (clk),
        .candidates (level1),
        .winners    (level2)
    );

    sre_residual_argmin_stage #(
        .INPUTS (LEVEL2),
        .WIDTH  (WIDTH)
    ) u_stage3 (
        .clk        (clk),
        .candidates (level2),
        .winners    (level3)
    );

    sre_residual_argmin_stage #(
        .INPUTS (LEVEL3),
        .WIDTH  (WIDTH)
    ) u_stage4 (
        .clk        (clk),
        .candidates (level3),
        .winners    (best)
    );

endmodule
