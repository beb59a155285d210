// Lane array: left pixel fan-out, right delay lines and 5 x LANES strip SAD lanes.
// The left pixel reaches every disparity group through two register levels (one copy per eight
// groups, then one per group); the right streams are delayed to match and then shift along the
// groups, so that group d sees R(x - p * LANES - d) next to L(x).
module sre_residual_lanes #(
    parameter int LANES = 48
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  lane_enable,
    input  logic                  pass_first,
    input  logic                  strip_first,
    input  logic [7:0]            left_pixel,
    input  logic [39:0]           right_pixels,
    input  logic                  right_valid,
    output logic [LANES*60-1:0]   costs
);

    localparam int BRANCHES = (LANES + 7) / 8;

    // first fan-out level
    logic [BRANCHES-1:0] branch_enable;
    logic [BRANCHES-1:0] branch_first;
    logic [BRANCHES-1:0] branch_clear;
    logic [7:0]          branch_pixel [BRANCHES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_enable <= '0;
            branch_first  <= '0;
            branch_clear  <= '0;
        end else begin
            branch_enable <= {BRANCHES{lane_enable}};
            branch_first  <= {BRANCHES{strip_first}};
            branch_clear  <= {BRANCHES{pass_first}};
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BRANCHES; b++) begin
            branch_pixel[b] <= left_pixel;
        end
    end

    // right streams, delayed to meet the left copies
    logic [39:0] right_delayed;
    logic        right_valid_delayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            right_delayed       <= 40'd0;
            right_valid_delayed <= 1'b0;
        end else begin
            right_delayed       <= right_pixels;
            right_valid_delayed <= right_valid;
        end
    end

    // disparity groups
    logic [39:0] chain [LANES+1];
    logic        chain_valid [LANES+1];

    assign chain[0] = right_delayed;
    assign chain_valid[0] = right_valid_delayed;

    for (genvar d = 0; d < LANES; d++) begin : group
        logic       group_enable;
        logic       group_first;
        logic [7:0] group_pixel;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_enable <= 1'b0;
                group_first  <= 1'b0;
            end else begin
                group_enable <= branch_enable[d / 8];
                group_first  <= branch_first[d / 8];
            end
        end

        always_ff @(posedge clk) begin
            group_pixel <= branch_pixel[d / 8];
        end

        sre_residual_lane_group #(
            .FIRST (d == 0)
        ) u_lanes (
            .clk             (clk),
            .scan_en         (scan_en),
            .enable          (group_enable),
            .valid_clear     (branch_clear[d / 8]),
            .left_first      (group_first),
            .left_pixel      (group_pixel),
            .right_in        (chain[d]),
            .right_valid_in  (chain_valid[d]),
            .right_out       (chain[d + 1]),
            .right_valid_out (chain_valid[d + 1]),
            .costs           (costs[60 * d +: 60])
        );
    end

endmodule
