// Best candidate of each strip over the passes of a row.
// The 47 strips arrive in order in every pass, so the entries form a ring that turns once per strip
// and has entry s at its head when strip s arrives. An earlier pass keeps a tie.
module sre_residual_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        candidate_valid,
    input  logic        first_pass,
    input  logic        last_pass,
    input  logic        textured,
    input  logic [38:0] candidate,
    output logic        result_valid,
    output logic        result_last,
    output logic        result_textured,
    output logic [5:0]  result_strip,
    output logic [38:0] result
);

    localparam int WIDTH = 39;
    localparam int STRIPS = 47;
    localparam int RING_BITS = STRIPS * WIDTH;
    localparam int CHUNKS = (RING_BITS + 15) / 16;

    logic [RING_BITS-1:0] ring;
    logic [WIDTH-1:0]     head;
    logic [WIDTH-1:0]     merged;
    logic [RING_BITS-1:0] ring_next;

    assign head = ring[WIDTH-1:0];
    assign merged = (first_pass || (candidate[11:0] < head[11:0])) ? candidate : head;
    assign ring_next = {merged, ring[RING_BITS-1:WIDTH]};

    for (genvar c = 0; c < CHUNKS; c++) begin : chunk
        localparam int LOW = 16 * c;
        localparam int SIZE = (RING_BITS - LOW < 16) ? RING_BITS - LOW : 16;

        logic            ring_clk;
        logic [SIZE-1:0] bits;

        sre_clock_gate u_gate (
            .clk         (clk),
            .enable      (candidate_valid),
            .test_enable (scan_en),
            .gated_clk   (ring_clk)
        );

        always_ff @(posedge ring_clk) begin
            bits <= ring_next[LOW +: SIZE];
        end

        assign ring[LOW +: SIZE] = bits;
    end

    // strip count
    logic [5:0] strip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strip           <= 6'd0;
            result_valid    <= 1'b0;
            result_last     <= 1'b0;
            result_textured <= 1'b0;
            result_strip    <= 6'd0;
        end else if (flush) begin
            strip        <= 6'd0;
            result_valid <= 1'b0;
            result_last  <= 1'b0;
        end else begin
            result_valid <= candidate_valid && last_pass;
            result_last  <= candidate_valid && last_pass && (strip == 6'(STRIPS - 1));
            if (candidate_valid) begin
                strip           <= (strip == 6'(STRIPS - 1)) ? 6'd0 : strip + 6'd1;
                result_textured <= textured;
                result_strip    <= strip;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            result <= merged;
        end
    end

endmodule
