// Host interface: AHB-Lite registers and the crossings to and from the core clock
module sre_ahb (
    // AHB-Lite slave
    input  logic         HCLK,
    input  logic         HRESETn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq,

    // core clock and scan
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,
    input  logic         frame_accept,
    input  logic         frame_dropped,

    // configuration
    output logic         cfg_calib_enable,
    output logic [15:0]  cfg_focal,
    output logic [15:0]  cfg_cx,
    output logic [15:0]  cfg_cy,
    output logic [31:0]  cfg_damping,
    output logic [31:0]  cfg_epsilon,
    output logic [31:0]  cfg_pivot_min,
    output logic [31:0]  cfg_max_step,
    output logic [15:0]  cfg_texture_gate,
    output logic [15:0]  cfg_min_residuals,
    output logic [8:0]   snap_frame_rows,
    output logic         load_valid,
    output logic [191:0] load_extrinsics,
    output logic [15:0]  load_focal,
    output logic [15:0]  load_cx,
    output logic [15:0]  load_cy,

    // status
    input  logic         core_ready,
    input  logic         report_valid,
    input  logic [95:0]  angles,
    input  logic [7:0]   solver_status,
    input  logic [15:0]  res_count,
    input  logic [15:0]  frame_count,
    input  logic [15:0]  line_period,
    input  logic [7:0]   dropped_frames,
    input  logic [23:0]  left_reach_clamps,
    input  logic [23:0]  right_reach_clamps,
    input  logic [23:0]  left_edge_clamps,
    input  logic [23:0]  right_edge_clamps,
    input  logic [287:0] h_left,
    input  logic [287:0] h_right
);

    // Only NONSEQ and SEQ matter, and every access is treated alike.
    logic unused_bus_inputs;

    assign unused_bus_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot};

    // address and data phase
    logic        read_request;
    logic [9:0]  read_address;
    logic        access_write;
    logic [9:0]  access_address;
    logic [3:0]  access_lanes;
    logic [31:0] config_read_data;
    logic [31:0] status_read_data;

    // state and events
    logic copy_busy;
    logic core_running;
    logic core_is_ready;
    logic envelope;
    logic frame_done_event;
    logic solver_reject_event;
    logic envelope_event;
    logic frame_dropped_event;

    sre_ahb_regs u_regs (
        .HCLK                (HCLK),
        .HRESETn             (HRESETn),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans_active   (ahb_htrans[1]),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata_low      (ahb_hwdata[3:0]),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hresp           (ahb_hresp),
        .irq                 (irq),
        .read_request        (read_request),
        .read_address        (read_address),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_lanes        (access_lanes),
        .config_read_data    (config_read_data),
        .status_read_data    (status_read_data),
        .copy_busy           (copy_busy),
        .core_running        (core_running),
        .core_is_ready       (core_is_ready),
        .envelope            (envelope),
        .frame_done_event    (frame_done_event),
        .solver_reject_event (solver_reject_event),
        .frame_dropped_event (frame_dropped_event),
        .envelope_event      (envelope_event)
    );

    sre_config_cdc u_config (
        .HCLK              (HCLK),
        .HRESETn           (HRESETn),
        .scan_en           (scan_en),
        .read_request      (read_request),
        .read_address      (read_address),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_lanes      (access_lanes),
        .write_data        (ahb_hwdata),
        .read_data         (config_read_data),
        .copy_busy         (copy_busy),
        .core_running      (core_running),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .frame_accept      (frame_accept),
        .cfg_calib_enable  (cfg_calib_enable),
        .cfg_focal         (cfg_focal),
        .cfg_cx            (cfg_cx),
        .cfg_cy            (cfg_cy),
        .cfg_damping       (cfg_damping),
        .cfg_epsilon       (cfg_epsilon),
        .cfg_pivot_min     (cfg_pivot_min),
        .cfg_max_step      (cfg_max_step),
        .cfg_texture_gate  (cfg_texture_gate),
        .cfg_min_residuals (cfg_min_residuals),
        .snap_frame_rows   (snap_frame_rows),
        .load_valid        (load_valid),
        .load_extrinsics   (load_extrinsics),
        .load_focal        (load_focal),
        .load_cx           (load_cx),
        .load_cy           (load_cy)
    );

    sre_status_cdc u_status (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .scan_en             (scan_en),
        .report_valid        (report_valid),
        .frame_dropped       (frame_dropped),
        .core_ready          (core_ready),
        .angles              (angles),
        .solver_status       (solver_status),
        .res_count           (res_count),
        .frame_count         (frame_count),
        .line_period         (line_period),
        .dropped_frames      (dropped_frames),
        .left_reach_clamps   (left_reach_clamps),
        .right_reach_clamps  (right_reach_clamps),
        .left_edge_clamps    (left_edge_clamps),
        .right_edge_clamps   (right_edge_clamps),
        .h_left              (h_left),
        .h_right             (h_right),
        .HCLK                (HCLK),
        .HRESETn             (HRESETn),
        .read_request        (read_request),
        .read_address        (read_address),
        .read_data           (status_read_data),
        .core_running        (core_running),
        .core_is_ready       (core_is_ready),
        .envelope            (envelope),
        .frame_done_event    (frame_done_event),
        .solver_reject_event (solver_reject_event),
        .envelope_event      (envelope_event),
        .frame_dropped_event (frame_dropped_event)
    );

endmodule
