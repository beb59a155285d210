// Register group with a reset value on cloned clock gates, one gate per 16 flops
module sre_gated_reset_register #(
    parameter int               WIDTH       = 16,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GROUP = 16;
    localparam int GATES = (WIDTH + GROUP - 1) / GROUP;

    // The reset is asynchronous and reaches the flops without a clock, so the gates take the
    // enable alone, and the reset reaches no clock gate's enable. A two-state simulation must
    // give rst_n a falling edge; the integration notes say how.

    for (genvar g = 0; g < GATES; g++) begin : gen_group
        localparam int LOW = g * GROUP;
        localparam int HIGH = (LOW + GROUP > WIDTH) ? WIDTH - 1 : LOW + GROUP - 1;

        logic            gated_clk;
        logic [HIGH:LOW] group_q;

        sre_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                group_q <= RESET_VALUE[HIGH:LOW];
            end else begin
                group_q <= d[HIGH:LOW];
            end
        end

        assign q[HIGH:LOW] = group_q;
    end

endmodule
