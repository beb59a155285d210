// Residual array: vertical residuals of textured strips from a strip SAD search.
// Rectified rows are written into a three-macro store, and during the burst of output row r+2 the
// left row r is compared with right rows r-2 to r+2 over min(96 / LANES, 4) passes of LANES
// disparities each. The best offset of every strip is kept over the passes, and after the last pass
// each accepted strip gives one sub-pixel residual to the normal equations.
module sre_residual #(
    parameter int LANES = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_start,
    input  logic [8:0]  frame_rows,
    input  logic        burst_start,
    input  logic [8:0]  burst_row,
    input  logic        pix_valid,
    input  logic [7:0]  pix_left,
    input  logic [7:0]  pix_right,
    input  logic [15:0] texture_gate,
    output logic        res_valid,
    output logic [5:0]  res_strip,
    output logic [8:0]  res_row,
    output logic [11:0] res_value,
    output logic        rows_done,
    output logic        passes_busy
);

    // pixel input register
    logic       pixel_valid;
    logic [7:0] pixel_left;
    logic [7:0] pixel_right;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_left  <= 8'd0;
            pixel_right <= 8'd0;
        end else begin
            pixel_valid <= pix_valid;
            pixel_left  <= pix_left;
            pixel_right <= pix_right;
        end
    end

    // sequencing
    logic        write_restart;
    logic [2:0]  write_left_slot;
    logic [2:0]  write_right_slot;
    logic [2:0]  read_left_slot;
    logic [14:0] read_right_slots;
    logic [3:0]  phase;
    logic        next_valid;
    logic [1:0]  next_pass;
    logic [5:0]  next_group;
    logic        current_valid;
    logic [1:0]  current_pass;
    logic [5:0]  current_group;
    logic        lane_enable;
    logic        pass_first;
    logic        strip_first;
    logic        strip_end;
    logic        first_pass;
    logic        last_pass;
    logic        texture_include;
    logic        texture_restart;
    logic [8:0]  pass_row;
    logic        row_finished;

    sre_residual_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .frame_start      (frame_start),
        .frame_rows       (frame_rows),
        .burst_start      (burst_start),
        .burst_row        (burst_row),
        .pixel_valid      (pixel_valid),
        .row_finished     (row_finished),
        .write_restart    (write_restart),
        .write_left_slot  (write_left_slot),
        .write_right_slot (write_right_slot),
        .read_left_slot   (read_left_slot),
        .read_right_slots (read_right_slots),
        .phase            (phase),
        .next_valid       (next_valid),
        .next_pass        (next_pass),
        .next_group       (next_group),
        .current_valid    (current_valid),
        .current_pass     (current_pass),
        .current_group    (current_group),
        .lane_enable      (lane_enable),
        .pass_first       (pass_first),
        .strip_first      (strip_first),
        .strip_end        (strip_end),
        .first_pass       (first_pass),
        .last_pass        (last_pass),
        .texture_include  (texture_include),
        .texture_restart  (texture_restart),
        .pass_row         (pass_row),
        .passes_busy      (passes_busy),
        .rows_done        (rows_done)
    );

    // row store
    logic [7:0]  left_pixel;
    logic [39:0] right_pixels;
    logic        right_valid;

    sre_residual_store #(
        .LANES (LANES)
    ) u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .write_restart    (write_restart),
        .write_valid      (pixel_valid),
        .write_left       (pixel_left),
        .write_right      (pixel_right),
        .write_left_slot  (write_left_slot),
        .write_right_slot (write_right_slot),
        .phase            (phase),
        .next_valid       (next_valid),
        .next_pass        (next_pass),
        .next_group       (next_group),
        .current_valid    (current_valid),
        .current_pass     (current_pass),
        .current_group    (current_group),
        .read_left_slot   (read_left_slot),
        .read_right_slots (read_right_slots),
        .left_pixel       (left_pixel),
        .right_pixels     (right_pixels),
        .right_valid      (right_valid)
    );

    // lanes and argmin
    logic [LANES*60-1:0] costs;
    logic [38:0]         candidate;

    sre_residual_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .lane_enable  (lane_enable),
        .pass_first   (pass_first),
        .strip_first  (strip_first),
        .left_pixel   (left_pixel),
        .right_pixels (right_pixels),
        .right_valid  (right_valid),
        .costs        (costs)
    );

    sre_residual_argmin #(
        .LANES (LANES)
    ) u_argmin (
        .clk   (clk),
        .costs (costs),
        .best  (candidate)
    );

    // texture
    logic textured;

    sre_residual_texture u_texture (
        .clk          (clk),
        .rst_n        (rst_n),
        .left_pixel   (left_pixel),
        .accumulate   (texture_include),
        .restart      (texture_restart),
        .texture_gate (texture_gate),
        .textured     (textured)
    );

    // Strip controls follow the costs. Stage 4 meets the lane sums and stage 8 the argmin result.
    logic [8:1] control_end;
    logic [8:1] control_first_pass;
    logic [8:1] control_last_pass;
    logic [8:4] control_textured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_end        <= '0;
            control_first_pass <= '0;
            control_last_pass  <= '0;
            control_textured   <= '0;
        end else if (frame_start) begin
            control_end <= '0;
        end else begin
            control_end        <= {control_end[7:1], strip_end};
            control_first_pass <= {control_first_pass[7:1], first_pass};
            control_last_pass  <= {control_last_pass[7:1], last_pass};
            control_textured   <= {control_textured[7:4], textured};
        end
    end

    // merge over passes
    logic        merge_flush;
    logic        result_valid;
    logic        result_last;
    logic        result_textured;
    logic [5:0]  result_strip;
    logic [38:0] result;

    assign merge_flush = frame_start || (pass_first && first_pass);

    sre_residual_merge u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .flush           (merge_flush),
        .candidate_valid (control_end[8]),
        .first_pass      (control_first_pass[8]),
        .last_pass       (control_last_pass[8]),
        .textured        (control_textured[8]),
        .candidate       (candidate),
        .result_valid    (result_valid),
        .result_last     (result_last),
        .result_textured (result_textured),
        .result_strip    (result_strip),
        .result          (result)
    );

    // sub-pixel fit
    sre_residual_fit u_fit (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (frame_start),
        .strip_valid    (result_valid),
        .strip_last     (result_last),
        .strip_textured (result_textured),
        .strip_index    (result_strip),
        .strip_best     (result),
        .row            (pass_row),
        .res_valid      (res_valid),
        .res_strip      (res_strip),
        .res_row        (res_row),
        .res_value      (res_value),
        .row_finished   (row_finished)
    );

endmodule
