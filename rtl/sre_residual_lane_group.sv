// Five strip SAD lanes of one disparity, with their taps of the five right delay lines
module sre_residual_lane_group #(
    parameter bit FIRST = 1'b0
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        valid_clear,
    input  logic        left_first,
    input  logic [7:0]  left_pixel,
    input  logic [39:0] right_in,
    input  logic        right_valid_in,
    output logic [39:0] right_out,
    output logic        right_valid_out,
    output logic [59:0] costs
);

    // one gate per tap and difference, one per sum (the first also clocks the tap flags)
    logic [4:0] pipe_clk;
    logic [4:0] sum_clk;

    for (genvar k = 0; k < 5; k++) begin : gate
        sre_clock_gate u_pipe_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (pipe_clk[k])
        );

        sre_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (sum_clk[k])
        );
    end

    // valid tap and strip flags
    logic tap_valid;
    logic first_delayed;
    logic valid_delayed;

    // Taps that still hold the previous pass are cleared at the pass start, so that a lane whose
    // strip reaches left of column 0 sees an invalid tap.
    always_ff @(posedge sum_clk[0]) begin
        if (valid_clear && !FIRST) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= right_valid_in;
        end
        first_delayed <= left_first;
        valid_delayed <= tap_valid;
    end

    assign right_valid_out = tap_valid;

    for (genvar k = 0; k < 5; k++) begin : lane
        logic [7:0]  tap;
        logic [8:0]  difference;
        logic [11:0] sum;
        logic [11:0] sum_base;
        logic [7:0]  magnitude;
        logic        strip_valid;

        always_ff @(posedge pipe_clk[k]) begin
            tap        <= right_in[8 * k +: 8];
            difference <= {1'b0, left_pixel} - {1'b0, tap};
        end

        // |L - R| as the ones' complement plus a carry in
        assign magnitude = difference[7:0] ^ {8{difference[8]}};
        assign sum_base = first_delayed ? 12'd0 : sum;

        // each lane keeps its own copy of the strip flag, to spare the argmin a fan-out of 60
        always_ff @(posedge sum_clk[k]) begin
            sum <= sum_base + {4'd0, magnitude} + {11'd0, difference[8]};
            if (first_delayed) begin
                strip_valid <= valid_delayed;
            end
        end

        assign right_out[8 * k +: 8] = tap;
        assign costs[12 * k +: 12] = sum | {12{!strip_valid}};
    end

endmodule
