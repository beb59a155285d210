// Rectified output register at the east edge
module sre_rect_out (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pix_valid,
    input  logic       pix_first,
    input  logic       pix_frame_first,
    input  logic [7:0] left_value,
    input  logic [7:0] right_value,
    output logic       rect_fsync,
    output logic       rect_lsync,
    output logic       rect_valid,
    output logic [7:0] rect_left_pixel,
    output logic [7:0] rect_right_pixel
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rect_fsync <= 1'b0;
            rect_lsync <= 1'b0;
            rect_valid <= 1'b0;
            rect_left_pixel <= 8'd0;
            rect_right_pixel <= 8'd0;
        end else begin
            rect_fsync <= pix_valid & pix_frame_first;
            rect_lsync <= pix_valid & pix_first;
            rect_valid <= pix_valid;
            rect_left_pixel <= pix_valid ? left_value : 8'd0;
            rect_right_pixel <= pix_valid ? right_value : 8'd0;
        end
    end

endmodule
