// One argmin stage: groups of four candidates, two compare-select levels, registered.
// Candidates are ordered by disparity and then row offset, so the lower-indexed one wins a tie.
module sre_residual_argmin_stage #(
    parameter int INPUTS = 240,
    parameter int WIDTH = 39,
    parameter int OUTPUTS = (INPUTS + 3) / 4
) (
    input  logic                     clk,
    input  logic [INPUTS*WIDTH-1:0]  candidates,
    output logic [OUTPUTS*WIDTH-1:0] winners
);

    // padding never wins, because a winner needs a strictly lower cost
    localparam logic [WIDTH-1:0] PADDING = {{(WIDTH - 12){1'b0}}, 12'hfff};

    for (genvar g = 0; g < OUTPUTS; g++) begin : group
        logic [WIDTH-1:0] entry [4];
        logic [WIDTH-1:0] low_pair;
        logic [WIDTH-1:0] high_pair;
        logic [WIDTH-1:0] best;
        logic [WIDTH-1:0] best_q;

        for (genvar i = 0; i < 4; i++) begin : pick
            if (4 * g + i < INPUTS) begin : used
                assign entry[i] = candidates[(4 * g + i) * WIDTH +: WIDTH];
            end else begin : padded
                assign entry[i] = PADDING;
            end
        end

        assign low_pair = (entry[1][11:0] < entry[0][11:0]) ? entry[1] : entry[0];
        assign high_pair = (entry[3][11:0] < entry[2][11:0]) ? entry[3] : entry[2];
        assign best = (high_pair[11:0] < low_pair[11:0]) ? high_pair : low_pair;

        always_ff @(posedge clk) begin
            best_q <= best;
        end

        assign winners[g * WIDTH +: WIDTH] = best_q;
    end

endmodule
