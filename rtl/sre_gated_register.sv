// Register group on cloned clock gates, one gate per 16 flops
module sre_gated_register #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GROUP = 16;
    localparam int GATES = (WIDTH + GROUP - 1) / GROUP;

    for (genvar g = 0; g < GATES; g++) begin : gen_group
        localparam int LOW = g * GROUP;
        localparam int HIGH = (LOW + GROUP > WIDTH) ? WIDTH - 1 : LOW + GROUP - 1;

        logic             gated_clk;
        logic [HIGH:LOW] group_q;

        sre_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            group_q <= d[HIGH:LOW];
        end

        assign q[HIGH:LOW] = group_q;
    end

endmodule
