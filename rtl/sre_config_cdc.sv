// Staged configuration and its copy into the core clock.
// The host writes staging registers in HCLK, and CTRL.COMMIT copies the whole set into a payload
// register that a four-phase request and acknowledge carries into clk_core. The core captures the
// payload when it sees the request, and commits it only when the request is withdrawn while the bus
// side stays out of reset, so a copy cut short by HRESETn is dropped. The committed set applies at the
// next frame start, taken whole at the edge at which the sequencer accepts the frame and takes
// FRAME_ROWS, and while the core asks for a load (after its own reset) the last committed set is
// sent again as a load once the core is out of reset.
module sre_config_cdc (
    // bus side
    input  logic         HCLK,
    input  logic         HRESETn,
    input  logic         scan_en,
    input  logic         read_request,
    input  logic [9:0]   read_address,
    input  logic         access_write,
    input  logic [9:0]   access_address,
    input  logic [3:0]   access_lanes,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data,
    output logic         copy_busy,
    input  logic         core_running,

    // core side
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         frame_accept,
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
    output logic [15:0]  load_cy
);

    // word addresses
    localparam logic [9:0] CTRL_ADDRESS          = 10'h001;
    localparam logic [9:0] EXTRINSICS_ADDRESS    = 10'h008;
    localparam logic [9:0] FOCAL_ADDRESS         = 10'h010;
    localparam logic [9:0] CX_ADDRESS            = 10'h011;
    localparam logic [9:0] CY_ADDRESS            = 10'h012;
    localparam logic [9:0] DAMPING_ADDRESS       = 10'h014;
    localparam logic [9:0] EPSILON_ADDRESS       = 10'h015;
    localparam logic [9:0] PIVOT_MIN_ADDRESS     = 10'h016;
    localparam logic [9:0] MAX_STEP_ADDRESS      = 10'h017;
    localparam logic [9:0] TEXTURE_GATE_ADDRESS  = 10'h018;
    localparam logic [9:0] MIN_RESIDUALS_ADDRESS = 10'h019;
    localparam logic [9:0] FRAME_ROWS_ADDRESS    = 10'h01A;

    // reset values
    localparam logic         CALIB_ENABLE_RESET  = 1'b1;
    localparam logic [15:0]  FOCAL_RESET         = 16'h2D00;
    localparam logic [15:0]  CX_RESET            = 16'h1778;
    localparam logic [15:0]  CY_RESET            = 16'h0EF8;
    localparam logic [31:0]  DAMPING_RESET       = 32'h3C23D70A;
    localparam logic [31:0]  EPSILON_RESET       = 32'h3F800000;
    localparam logic [31:0]  PIVOT_MIN_RESET     = 32'h3A83126F;
    localparam logic [31:0]  MAX_STEP_RESET      = 32'h3A03126F;
    localparam logic [15:0]  TEXTURE_GATE_RESET  = 16'h0100;
    localparam logic [15:0]  MIN_RESIDUALS_RESET = 16'h0040;
    localparam logic [8:0]   FRAME_ROWS_RESET    = 9'h1E0;

    // snapshot layout, lowest field first
    localparam int CONFIG_BITS = 410;
    localparam int TUNING_BITS = 209;

    localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {
        192'd0,
        FRAME_ROWS_RESET,
        MIN_RESIDUALS_RESET,
        TEXTURE_GATE_RESET,
        MAX_STEP_RESET,
        PIVOT_MIN_RESET,
        EPSILON_RESET,
        DAMPING_RESET,
        CY_RESET,
        CX_RESET,
        FOCAL_RESET,
        CALIB_ENABLE_RESET
    };

    // send states
    localparam logic [1:0] SEND_DRAIN   = 2'd0;
    localparam logic [1:0] SEND_IDLE    = 2'd1;
    localparam logic [1:0] SEND_REQUEST = 2'd2;

    // receive states
    localparam logic [1:0] RECEIVE_IDLE        = 2'd0;
    localparam logic [1:0] RECEIVE_ACKNOWLEDGE = 2'd1;
    localparam logic [1:0] RECEIVE_CHECK       = 2'd2;
    localparam logic [1:0] RECEIVE_CLOSE       = 2'd3;

    function automatic logic [31:0] merge_lanes(
        input logic [31:0] old_value,
        input logic [31:0] new_value,
        input logic [3:0]  lanes
    );
        logic [31:0] merged;
        for (int i = 0; i < 4; i++) begin
            merged[8*i +: 8] = lanes[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
        end
        return merged;
    endfunction

    function automatic logic [15:0] merge_low_lanes(
        input logic [15:0] old_value,
        input logic [15:0] new_value,
        input logic [1:0]  lanes
    );
        logic [15:0] merged;
        merged[7:0]  = lanes[0] ? new_value[7:0] : old_value[7:0];
        merged[15:8] = lanes[1] ? new_value[15:8] : old_value[15:8];
        return merged;
    endfunction

    // staging registers
    logic         staged_calib_enable;
    logic [191:0] staged_extrinsics;
    logic [15:0]  staged_focal;
    logic [15:0]  staged_cx;
    logic [15:0]  staged_cy;
    logic [31:0]  staged_damping;
    logic [31:0]  staged_epsilon;
    logic [31:0]  staged_pivot_min;
    logic [31:0]  staged_max_step;
    logic [15:0]  staged_texture_gate;
    logic [15:0]  staged_min_residuals;
    logic [8:0]   staged_frame_rows;

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            staged_calib_enable  <= CALIB_ENABLE_RESET;
            staged_focal         <= FOCAL_RESET;
            staged_cx            <= CX_RESET;
            staged_cy            <= CY_RESET;
            staged_damping       <= DAMPING_RESET;
            staged_epsilon       <= EPSILON_RESET;
            staged_pivot_min     <= PIVOT_MIN_RESET;
            staged_max_step      <= MAX_STEP_RESET;
            staged_texture_gate  <= TEXTURE_GATE_RESET;
            staged_min_residuals <= MIN_RESIDUALS_RESET;
            staged_frame_rows    <= FRAME_ROWS_RESET;
        end else if (access_write) begin
            if (access_address == CTRL_ADDRESS && access_lanes[0]) begin
                staged_calib_enable <= write_data[0];
            end
            if (access_address == FOCAL_ADDRESS) begin
                staged_focal <= merge_low_lanes(staged_focal, write_data[15:0], access_lanes[1:0]);
            end
            if (access_address == CX_ADDRESS) begin
                staged_cx <= merge_low_lanes(staged_cx, write_data[15:0], access_lanes[1:0]);
            end
            if (access_address == CY_ADDRESS) begin
                staged_cy <= merge_low_lanes(staged_cy, write_data[15:0], access_lanes[1:0]);
            end
            if (access_address == DAMPING_ADDRESS) begin
                staged_damping <= merge_lanes(staged_damping, write_data, access_lanes);
            end
            if (access_address == EPSILON_ADDRESS) begin
                staged_epsilon <= merge_lanes(staged_epsilon, write_data, access_lanes);
            end
            if (access_address == PIVOT_MIN_ADDRESS) begin
                staged_pivot_min <= merge_lanes(staged_pivot_min, write_data, access_lanes);
            end
            if (access_address == MAX_STEP_ADDRESS) begin
                staged_max_step <= merge_lanes(staged_max_step, write_data, access_lanes);
            end
            if (access_address == TEXTURE_GATE_ADDRESS) begin
                staged_texture_gate <= merge_low_lanes(staged_texture_gate, write_data[15:0], access_lanes[1:0]);
            end
            if (access_address == MIN_RESIDUALS_ADDRESS) begin
                staged_min_residuals <= merge_low_lanes(staged_min_residuals, write_data[15:0], access_lanes[1:0]);
            end
            if (access_address == FRAME_ROWS_ADDRESS && access_lanes[0]) begin
                staged_frame_rows[7:0] <= write_data[7:0];
            end
            if (access_address == FRAME_ROWS_ADDRESS && access_lanes[1]) begin
                staged_frame_rows[8] <= write_data[8];
            end
        end
    end

    // factory extrinsics, six words
    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            staged_extrinsics <= '0;
        end else if (access_write) begin
            for (int i = 0; i < 6; i++) begin
                if (access_address == EXTRINSICS_ADDRESS + 10'(i)) begin
                    staged_extrinsics[32*i +: 32] <= merge_lanes(staged_extrinsics[32*i +: 32], write_data, access_lanes);
                end
            end
        end
    end

    // staging reads, selected in the address phase
    localparam int READ_WORDS = 17;

    localparam logic [9:0] READ_ADDRESSES [READ_WORDS] = '{
        CTRL_ADDRESS,
        FOCAL_ADDRESS,
        CX_ADDRESS,
        CY_ADDRESS,
        DAMPING_ADDRESS,
        EPSILON_ADDRESS,
        PIVOT_MIN_ADDRESS,
        MAX_STEP_ADDRESS,
        TEXTURE_GATE_ADDRESS,
        MIN_RESIDUALS_ADDRESS,
        FRAME_ROWS_ADDRESS,
        EXTRINSICS_ADDRESS,
        EXTRINSICS_ADDRESS + 10'd1,
        EXTRINSICS_ADDRESS + 10'd2,
        EXTRINSICS_ADDRESS + 10'd3,
        EXTRINSICS_ADDRESS + 10'd4,
        EXTRINSICS_ADDRESS + 10'd5
    };

    logic [READ_WORDS-1:0] read_select;
    logic [31:0]           read_words [READ_WORDS];

    assign read_words[0]  = {31'd0, staged_calib_enable};
    assign read_words[1]  = {16'd0, staged_focal};
    assign read_words[2]  = {16'd0, staged_cx};
    assign read_words[3]  = {16'd0, staged_cy};
    assign read_words[4]  = staged_damping;
    assign read_words[5]  = staged_epsilon;
    assign read_words[6]  = staged_pivot_min;
    assign read_words[7]  = staged_max_step;
    assign read_words[8]  = {16'd0, staged_texture_gate};
    assign read_words[9]  = {16'd0, staged_min_residuals};
    assign read_words[10] = {23'd0, staged_frame_rows};

    for (genvar i = 0; i < 6; i++) begin : gen_extrinsics_read
        assign read_words[11 + i] = staged_extrinsics[32*i +: 32];
    end

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            read_select <= '0;
        end else begin
            for (int i = 0; i < READ_WORDS; i++) begin
                read_select[i] <= read_request && read_address == READ_ADDRESSES[i];
            end
        end
    end

    always_comb begin
        read_data = '0;
        for (int i = 0; i < READ_WORDS; i++) begin
            if (read_select[i]) begin
                read_data = read_data | read_words[i];
            end
        end
    end

    // commit requests
    logic commit;
    logic commit_load;

    assign commit      = access_write && access_address == CTRL_ADDRESS && access_lanes[0] && write_data[1];
    assign commit_load = write_data[2];

    // sending side
    logic [1:0]             send_state;
    logic                   request;
    logic                   commit_pending;
    logic                   pending_load;
    logic [CONFIG_BITS-1:0] payload;
    logic                   payload_load;
    logic                   host_ready;
    logic                   acknowledge;
    logic                   acknowledge_sync;
    logic                   load_wanted;
    logic                   load_wanted_sync;
    logic                   send_start;
    logic                   take_staged;

    // Starts high so that after HRESETn the send waits for the core's own acknowledge to be seen low.
    sre_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_load_wanted_sync (
        .clk   (HCLK),
        .rst_n (HRESETn),
        .d     (load_wanted),
        .q     (load_wanted_sync)
    );

    // Sends wait while the core is seen in reset, so a commit written then is itself the load.
    assign send_start  = send_state == SEND_IDLE && core_running && (commit_pending || load_wanted_sync);
    assign take_staged = send_start && commit_pending;
    assign copy_busy   = send_state != SEND_IDLE || commit_pending;

    // bus side out of reset, for the core's commit check
    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            host_ready <= 1'b0;
        end else begin
            host_ready <= 1'b1;
        end
    end

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            send_state <= SEND_DRAIN;
            request    <= 1'b0;
        end else begin
            case (send_state)
                SEND_DRAIN: begin
                    if (!acknowledge_sync) begin
                        send_state <= SEND_IDLE;
                    end
                end
                SEND_IDLE: begin
                    if (send_start) begin
                        send_state <= SEND_REQUEST;
                        request    <= 1'b1;
                    end
                end
                default: begin
                    if (acknowledge_sync) begin
                        send_state <= SEND_DRAIN;
                        request    <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The payload only moves with no request out, and a new copy never meets an acknowledge left
    // from before HRESETn (which a reset shorter than the minimum can leave).
    payload_held: assert property (@(posedge HCLK) request |-> !take_staged);
    no_stale_acknowledge: assert property (@(posedge HCLK) send_start |-> !acknowledge_sync);

    // one commit can wait behind a copy
    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            commit_pending <= 1'b0;
            pending_load   <= 1'b0;
        end else begin
            commit_pending <= (commit_pending && !take_staged) || commit;
            pending_load   <= (pending_load && !take_staged) || (commit && commit_load);
        end
    end

    // The payload holds from the request until the acknowledge is seen low. HRESETn may clear it in a
    // copy, which is safe because the core took its copy when it saw the request and never commits a
    // copy whose request the reset withdrew.
    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            payload_load <= 1'b0;
        end else if (send_start) begin
            payload_load <= !take_staged || pending_load || load_wanted_sync;
        end
    end

    sre_gated_reset_register #(
        .WIDTH       (CONFIG_BITS),
        .RESET_VALUE (CONFIG_RESET)
    ) u_payload (
        .clk     (HCLK),
        .rst_n   (HRESETn),
        .scan_en (scan_en),
        .enable  (take_staged),
        .d       ({
            staged_extrinsics,
            staged_frame_rows,
            staged_min_residuals,
            staged_texture_gate,
            staged_max_step,
            staged_pivot_min,
            staged_epsilon,
            staged_damping,
            staged_cy,
            staged_cx,
            staged_focal,
            staged_calib_enable
        }),
        .q       (payload)
    );

    // receiving side
    logic [1:0]             receive_state;
    logic                   request_sync;
    logic                   host_ready_sync;
    logic                   capture;
    logic                   commit_copy;
    logic [CONFIG_BITS-1:0] received;
    logic                   received_load;
    logic [CONFIG_BITS-1:0] snapshot;
    logic [TUNING_BITS-1:0] tuning;
    logic                   frame_seen;

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (request),
        .q     (request_sync)
    );

    sre_sync #(
        .RESET_VALUE (1'b0)
    ) u_host_ready_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (host_ready),
        .q     (host_ready_sync)
    );

    // The commit looks at the bus side one cycle after the request was seen low. The two synchronizers
    // can resolve a cycle apart, and a request dropped by HRESETn must find host_ready_sync low.
    assign capture     = receive_state == RECEIVE_IDLE && request_sync;
    assign commit_copy = receive_state == RECEIVE_CHECK && !request_sync && host_ready_sync;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            receive_state <= RECEIVE_IDLE;
            acknowledge   <= 1'b0;
        end else begin
            case (receive_state)
                RECEIVE_IDLE: begin
                    if (request_sync) begin
                        receive_state <= RECEIVE_ACKNOWLEDGE;
                        acknowledge   <= 1'b1;
                    end
                end
                RECEIVE_ACKNOWLEDGE: begin
                    if (!request_sync) begin
                        receive_state <= RECEIVE_CHECK;
                    end
                end
                RECEIVE_CHECK: begin
                    receive_state <= RECEIVE_CLOSE;
                end
                default: begin
                    receive_state <= RECEIVE_IDLE;
                    acknowledge   <= 1'b0;
                end
            endcase
        end
    end

    sre_gated_register #(
        .WIDTH (CONFIG_BITS + 1)
    ) u_received (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (capture),
        .d       ({payload_load, payload}),
        .q       ({received_load, received})
    );

    // committed set
    sre_gated_reset_register #(
        .WIDTH       (CONFIG_BITS),
        .RESET_VALUE (CONFIG_RESET)
    ) u_snapshot (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .scan_en (scan_en),
        .enable  (commit_copy),
        .d       (received),
        .q       (snapshot)
    );

    // load_wanted drops with the commit, a cycle before the acknowledge, so the bus side never sees
    // the copy end while the request for a load still looks pending.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            load_wanted <= 1'b1;
            load_valid  <= 1'b0;
        end else begin
            load_valid <= commit_copy && received_load;
            if (commit_copy && received_load) begin
                load_wanted <= 1'b0;
            end
        end
    end

    // set in force
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_seen <= 1'b0;
        end else if (frame_accept) begin
            frame_seen <= 1'b1;
        end
    end

    sre_gated_reset_register #(
        .WIDTH       (TUNING_BITS),
        .RESET_VALUE (CONFIG_RESET[TUNING_BITS-1:0])
    ) u_tuning (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .scan_en (scan_en),
        .enable  (frame_accept || !frame_seen),
        .d       (snapshot[TUNING_BITS-1:0]),
        .q       (tuning)
    );

    assign cfg_calib_enable  = tuning[0];
    assign cfg_focal         = tuning[16:1];
    assign cfg_cx            = tuning[32:17];
    assign cfg_cy            = tuning[48:33];
    assign cfg_damping       = tuning[80:49];
    assign cfg_epsilon       = tuning[112:81];
    assign cfg_pivot_min     = tuning[144:113];
    assign cfg_max_step      = tuning[176:145];
    assign cfg_texture_gate  = tuning[192:177];
    assign cfg_min_residuals = tuning[208:193];

    assign snap_frame_rows = snapshot[217:209];
    assign load_extrinsics = snapshot[409:218];
    assign load_focal      = snapshot[16:1];
    assign load_cx         = snapshot[32:17];
    assign load_cy         = snapshot[48:33];

endmodule
