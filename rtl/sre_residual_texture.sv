// Strip texture: sum of |L(x+1) - L(x)| over the fifteen neighbour pairs of a strip
module sre_residual_texture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  left_pixel,
    input  logic        accumulate,
    input  logic        restart,
    input  logic [15:0] texture_gate,
    output logic        textured
);

    logic [7:0]  previous;
    logic [8:0]  difference;
    logic        accumulate_delayed;
    logic        restart_delayed;
    logic [11:0] sum;
    logic [7:0]  magnitude;

    always_ff @(posedge clk) begin
        previous   <= left_pixel;
        difference <= {1'b0, left_pixel} - {1'b0, previous};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_delayed <= 1'b0;
            restart_delayed <= 1'b0;
            sum             <= 12'd0;
            textured        <= 1'b0;
        end else begin
            accumulate_delayed <= accumulate;
            restart_delayed <= restart;
            if (restart_delayed) begin
                sum <= {4'd0, magnitude} + {11'd0, difference[8]};
            end else if (accumulate_delayed) begin
                sum <= sum + {4'd0, magnitude} + {11'd0, difference[8]};
            end
            textured <= {4'd0, sum} >= texture_gate;
        end
    end

    assign magnitude = difference[7:0] ^ {8{difference[8]}};

endmodule
