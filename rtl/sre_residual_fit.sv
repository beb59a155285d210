// Sub-pixel fit of a strip's best row offset.
// A strip is accepted when it is textured, its best offset is -1, 0 or 1 and the parabola through
// the offset and its two neighbours opens upwards. The fraction (c(k-1) - c(k+1)) / (2 * denom) is
// found by an eight-step restoring divider, truncated toward zero and held to half a row.
module sre_residual_fit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        strip_valid,
    input  logic        strip_last,
    input  logic        strip_textured,
    input  logic [5:0]  strip_index,
    input  logic [38:0] strip_best,
    input  logic [8:0]  row,
    output logic        res_valid,
    output logic [5:0]  res_strip,
    output logic [8:0]  res_row,
    output logic [11:0] res_value,
    output logic        row_finished
);

    typedef enum logic [2:0] {
        IDLE,
        SIDES,
        TERMS,
        DIVIDE,
        ROUND
    } state_t;

    state_t state;

    logic [11:0] cost;
    logic [11:0] below;
    logic [11:0] above;
    logic [2:0]  offset;

    assign cost = strip_best[11:0];
    assign below = strip_best[23:12];
    assign above = strip_best[35:24];
    assign offset = strip_best[38:36];

    // working registers
    logic        last;
    logic        candidate;
    logic [5:0]  strip;
    logic [2:0]  best_offset;
    logic [12:0] rise_below;
    logic [12:0] rise_above;
    logic [13:0] denominator;
    logic [13:0] numerator;
    logic        negative;
    logic [14:0] remainder;
    logic [7:0]  quotient;
    logic [2:0]  step;

    logic [13:0] magnitude;
    logic [14:0] trial;
    logic [7:0]  fraction;
    logic [11:0] signed_fraction;
    logic [11:0] whole;

    assign magnitude = numerator[13] ? 14'(-numerator) : numerator;
    assign trial = remainder - {1'b0, denominator};
    assign fraction = quotient[7] ? 8'd128 : quotient;
    assign signed_fraction = negative ? 12'(-{4'd0, fraction}) : {4'd0, fraction};

    always_comb begin
        case (best_offset)
            3'd1: whole = 12'hf00;
            3'd3: whole = 12'h100;
            default: whole = 12'h000;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            last         <= 1'b0;
            candidate    <= 1'b0;
            step         <= 3'd0;
            res_valid    <= 1'b0;
            res_strip    <= 6'd0;
            res_row      <= 9'd0;
            res_value    <= 12'd0;
            row_finished <= 1'b0;
        end else if (flush) begin
            state        <= IDLE;
            res_valid    <= 1'b0;
            res_strip    <= 6'd0;
            res_row      <= 9'd0;
            res_value    <= 12'd0;
            row_finished <= 1'b0;
        end else begin
            assert (!strip_valid || state == IDLE);
            res_valid    <= 1'b0;
            res_strip    <= 6'd0;
            res_row      <= 9'd0;
            res_value    <= 12'd0;
            row_finished <= 1'b0;

            case (state)
                IDLE: begin
                    if (strip_valid) begin
                        state       <= SIDES;
                        last        <= strip_last;
                        strip       <= strip_index;
                        best_offset <= offset;
                        candidate   <= strip_textured && (offset >= 3'd1) && (offset <= 3'd3);
                        rise_below  <= {1'b0, below} - {1'b0, cost};
                        rise_above  <= {1'b0, above} - {1'b0, cost};
                    end
                end

                SIDES: begin
                    state       <= TERMS;
                    denominator <= {rise_below[12], rise_below} + {rise_above[12], rise_above};
                    numerator   <= {rise_below[12], rise_below} - {rise_above[12], rise_above};
                end

                TERMS: begin
                    state     <= DIVIDE;
                    candidate <= candidate && !denominator[13] && (denominator != 14'd0);
                    negative  <= numerator[13];
                    remainder <= {1'b0, magnitude};
                    quotient  <= 8'd0;
                    step      <= 3'd0;
                end

                DIVIDE: begin
                    if (trial[14]) begin
                        remainder <= {remainder[13:0], 1'b0};
                        quotient  <= {quotient[6:0], 1'b0};
                    end else begin
                        remainder <= {trial[13:0], 1'b0};
                        quotient  <= {quotient[6:0], 1'b1};
                    end
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= ROUND;
                    end
                end

                ROUND: begin
                    state        <= IDLE;
                    row_finished <= last;
                    if (candidate) begin
                        res_valid <= 1'b1;
                        res_strip <= strip;
                        res_row   <= row;
                        res_value <= whole + signed_fraction;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
