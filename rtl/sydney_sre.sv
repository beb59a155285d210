// Sydney-SRE: stereo rectification and autocalibration
module sydney_sre #(
`ifdef SRE_LANES
    parameter int LANES = `SRE_LANES
`else
    parameter int LANES = 48
`endif
) (
    // clocks, resets and test
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        HCLK,
    input  logic        HRESETn,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // ISP pixel input
    input  logic        isp_fsync,
    input  logic        isp_lsync,
    input  logic        isp_valid,
    input  logic [7:0]  isp_left_pixel,
    input  logic [7:0]  isp_right_pixel,

    // disparity engine output
    output logic        rect_fsync,
    output logic        rect_lsync,
    output logic        rect_valid,
    output logic [7:0]  rect_left_pixel,
    output logic [7:0]  rect_right_pixel,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        irq
);

    // Chains are stitched in the layout
    assign scan_out = 8'h00;

    // core reset
    logic rst_n;

    sre_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // configuration in force, and the load path
    logic         cfg_calib_enable;
    logic [15:0]  cfg_focal;
    logic [15:0]  cfg_cx;
    logic [15:0]  cfg_cy;
    logic [31:0]  cfg_damping;
    logic [31:0]  cfg_epsilon;
    logic [31:0]  cfg_pivot_min;
    logic [31:0]  cfg_max_step;
    logic [15:0]  cfg_texture_gate;
    logic [15:0]  cfg_min_residuals;
    logic [8:0]   snap_frame_rows;
    logic         load_valid;
    logic [191:0] load_extrinsics;
    logic [15:0]  load_focal;
    logic [15:0]  load_cx;
    logic [15:0]  load_cy;

    // frame and line timing
    logic        wr_valid;
    logic [8:0]  wr_row;
    logic [9:0]  wr_col;
    logic [7:0]  wr_left_pixel;
    logic [7:0]  wr_right_pixel;
    logic        frame_accept;
    logic        frame_start;
    logic [8:0]  frame_rows;
    logic        coef_request;
    logic [8:0]  coef_row;
    logic        burst_start;
    logic [8:0]  burst_row;
    logic        tail_done;
    logic        frame_dropped;
    logic [15:0] line_period;
    logic [15:0] frame_count;
    logic [7:0]  dropped_frames;

    // solver results
    logic         core_ready;
    logic [287:0] h_left;
    logic [287:0] h_right;
    logic [95:0]  angles;
    logic [7:0]   solver_status;
    logic [23:0]  inv_focal;
    logic         report_valid;

    // row coefficients
    logic         coef_valid;
    logic [287:0] coef_left;
    logic [287:0] coef_right;

    // window read ports
    logic         left_rd_en;
    logic [35:0]  left_rd_addr;
    logic [127:0] left_rd_data;
    logic         right_rd_en;
    logic [35:0]  right_rd_addr;
    logic [127:0] right_rd_data;

    // rectified streams
    logic        left_pix_valid;
    logic        left_pix_first;
    logic        left_pix_frame_first;
    logic [7:0]  left_pix_value;
    logic        right_pix_valid;
    logic        right_pix_first;
    logic        right_pix_frame_first;
    logic [7:0]  right_pix_value;
    logic        left_burst_running;
    logic        right_burst_running;
    logic [23:0] left_reach_clamps;
    logic [23:0] left_edge_clamps;
    logic [23:0] right_reach_clamps;
    logic [23:0] right_edge_clamps;

    // residuals and normal equations
    logic         res_valid;
    logic [5:0]   res_strip;
    logic [8:0]   res_row;
    logic [11:0]  res_value;
    logic         rows_done;
    logic         passes_busy;
    logic [383:0] jtj;
    logic [191:0] jte;
    logic [15:0]  res_count;
    logic         acc_ready;
    logic [15:0]  frame_focal;

    sre_sequencer u_sequencer (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .isp_fsync       (isp_fsync),
        .isp_lsync       (isp_lsync),
        .isp_valid       (isp_valid),
        .isp_left_pixel  (isp_left_pixel),
        .isp_right_pixel (isp_right_pixel),
        .core_ready      (core_ready),
        .snap_frame_rows (snap_frame_rows),
        .passes_busy     (passes_busy),
        .burst_running   (left_burst_running),
        .wr_valid        (wr_valid),
        .wr_row          (wr_row),
        .wr_col          (wr_col),
        .wr_left_pixel   (wr_left_pixel),
        .wr_right_pixel  (wr_right_pixel),
        .frame_accept    (frame_accept),
        .frame_start     (frame_start),
        .frame_rows      (frame_rows),
        .coef_request    (coef_request),
        .coef_row        (coef_row),
        .burst_start     (burst_start),
        .burst_row       (burst_row),
        .tail_done       (tail_done),
        .frame_dropped   (frame_dropped),
        .line_period     (line_period),
        .frame_count     (frame_count),
        .dropped_frames  (dropped_frames)
    );

    sre_window u_left_window (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .wr_valid (wr_valid),
        .wr_row   (wr_row),
        .wr_col   (wr_col),
        .wr_pixel (wr_left_pixel),
        .rd_en    (left_rd_en),
        .rd_addr  (left_rd_addr),
        .rd_data  (left_rd_data)
    );

    sre_window u_right_window (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .wr_valid (wr_valid),
        .wr_row   (wr_row),
        .wr_col   (wr_col),
        .wr_pixel (wr_right_pixel),
        .rd_en    (right_rd_en),
        .rd_addr  (right_rd_addr),
        .rd_data  (right_rd_data)
    );

    sre_rowcoef u_rowcoef (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .coef_request (coef_request),
        .coef_row     (coef_row),
        .h_left       (h_left),
        .h_right      (h_right),
        .coef_valid   (coef_valid),
        .coef_left    (coef_left),
        .coef_right   (coef_right)
    );

    sre_remap u_left_remap (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame_start     (frame_start),
        .frame_rows      (frame_rows),
        .burst_start     (burst_start),
        .burst_row       (burst_row),
        .burst_running   (left_burst_running),
        .coef_valid      (coef_valid),
        .coef            (coef_left),
        .rd_en           (left_rd_en),
        .rd_addr         (left_rd_addr),
        .rd_data         (left_rd_data),
        .pix_valid       (left_pix_valid),
        .pix_first       (left_pix_first),
        .pix_frame_first (left_pix_frame_first),
        .pix_value       (left_pix_value),
        .reach_clamps    (left_reach_clamps),
        .edge_clamps     (left_edge_clamps)
    );

    sre_remap u_right_remap (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame_start     (frame_start),
        .frame_rows      (frame_rows),
        .burst_start     (burst_start),
        .burst_row       (burst_row),
        .burst_running   (right_burst_running),
        .coef_valid      (coef_valid),
        .coef            (coef_right),
        .rd_en           (right_rd_en),
        .rd_addr         (right_rd_addr),
        .rd_data         (right_rd_data),
        .pix_valid       (right_pix_valid),
        .pix_first       (right_pix_first),
        .pix_frame_first (right_pix_frame_first),
        .pix_value       (right_pix_value),
        .reach_clamps    (right_reach_clamps),
        .edge_clamps     (right_edge_clamps)
    );

    sre_rect_out u_rect_out (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .pix_valid        (left_pix_valid),
        .pix_first        (left_pix_first),
        .pix_frame_first  (left_pix_frame_first),
        .left_value       (left_pix_value),
        .right_value      (right_pix_value),
        .rect_fsync       (rect_fsync),
        .rect_lsync       (rect_lsync),
        .rect_valid       (rect_valid),
        .rect_left_pixel  (rect_left_pixel),
        .rect_right_pixel (rect_right_pixel)
    );

    sre_residual #(
        .LANES (LANES)
    ) u_residual (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .frame_start  (frame_start),
        .frame_rows   (frame_rows),
        .burst_start  (burst_start),
        .burst_row    (burst_row),
        .pix_valid    (left_pix_valid),
        .pix_left     (left_pix_value),
        .pix_right    (right_pix_value),
        .texture_gate (cfg_texture_gate),
        .res_valid    (res_valid),
        .res_strip    (res_strip),
        .res_row      (res_row),
        .res_value    (res_value),
        .rows_done    (rows_done),
        .passes_busy  (passes_busy)
    );

    sre_normeq u_normeq (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .frame_start (frame_start),
        .res_valid   (res_valid),
        .res_strip   (res_strip),
        .res_row     (res_row),
        .res_value   (res_value),
        .rows_done   (rows_done),
        .focal       (cfg_focal),
        .cx          (cfg_cx),
        .cy          (cfg_cy),
        .inv_focal   (inv_focal),
        .frame_focal (frame_focal),
        .jtj         (jtj),
        .jte         (jte),
        .res_count   (res_count),
        .acc_ready   (acc_ready)
    );

    sre_solver u_solver (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame_start     (frame_start),
        .tail_done       (tail_done),
        .acc_ready       (acc_ready),
        .jtj             (jtj),
        .jte             (jte),
        .res_count       (res_count),
        .calib_enable    (cfg_calib_enable),
        .focal           (frame_focal),
        .cx              (cfg_cx),
        .cy              (cfg_cy),
        .damping         (cfg_damping),
        .epsilon         (cfg_epsilon),
        .pivot_min       (cfg_pivot_min),
        .max_step        (cfg_max_step),
        .min_residuals   (cfg_min_residuals),
        .load_valid      (load_valid),
        .load_extrinsics (load_extrinsics),
        .load_focal      (load_focal),
        .load_cx         (load_cx),
        .load_cy         (load_cy),
        .core_ready      (core_ready),
        .h_left          (h_left),
        .h_right         (h_right),
        .angles          (angles),
        .solver_status   (solver_status),
        .inv_focal       (inv_focal),
        .report_valid    (report_valid)
    );

    sre_ahb u_ahb (
        .HCLK               (HCLK),
        .scan_en            (scan_en),
        .HRESETn            (HRESETn),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hburst         (ahb_hburst),
        .ahb_hprot          (ahb_hprot),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .clk_core           (clk_core),
        .rst_core_n         (rst_n),
        .frame_accept       (frame_accept),
        .frame_dropped      (frame_dropped),
        .cfg_calib_enable   (cfg_calib_enable),
        .cfg_focal          (cfg_focal),
        .cfg_cx             (cfg_cx),
        .cfg_cy             (cfg_cy),
        .cfg_damping        (cfg_damping),
        .cfg_epsilon        (cfg_epsilon),
        .cfg_pivot_min      (cfg_pivot_min),
        .cfg_max_step       (cfg_max_step),
        .cfg_texture_gate   (cfg_texture_gate),
        .cfg_min_residuals  (cfg_min_residuals),
        .snap_frame_rows    (snap_frame_rows),
        .load_valid         (load_valid),
        .load_extrinsics    (load_extrinsics),
        .load_focal         (load_focal),
        .load_cx            (load_cx),
        .load_cy            (load_cy),
        .core_ready         (core_ready),
        .report_valid       (report_valid),
        .angles             (angles),
        .solver_status      (solver_status),
        .res_count          (res_count),
        .frame_count        (frame_count),
        .line_period        (line_period),
        .dropped_frames     (dropped_frames),
        .left_reach_clamps  (left_reach_clamps),
        .right_reach_clamps (right_reach_clamps),
        .left_edge_clamps   (left_edge_clamps),
        .right_edge_clamps  (right_edge_clamps),
        .h_left             (h_left),
        .h_right            (h_right)
    );

endmodule
