// Calibration solver. A small sequencer runs a microprogram on one FP32 adder,
// one multiplier, one divider and two converters, with a 32-word register file.
// A load clamps the factory angles to the envelope and builds both homographies.
// At acc_ready the damped step is solved, guarded and clamped, and the same build
// follows. A build writes a build buffer, and a job's end copies the new angles and
// homographies into a next-frame buffer, where a newer result replaces a waiting one.
// frame_start puts the newest finished result in force. A frame's solve and report
// run on the settings and angles latched at its tail_done, also after the next frame
// start.
module sre_solver
    import sre_solver_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_start,
    input  logic         tail_done,
    input  logic         acc_ready,
    input  logic [383:0] jtj,
    input  logic [191:0] jte,
    input  logic [15:0]  res_count,
    input  logic         calib_enable,
    input  logic [15:0]  focal,
    input  logic [15:0]  cx,
    input  logic [15:0]  cy,
    input  logic [31:0]  damping,
    input  logic [31:0]  epsilon,
    input  logic [31:0]  pivot_min,
    input  logic [31:0]  max_step,
    input  logic [15:0]  min_residuals,
    input  logic         load_valid,
    input  logic [191:0] load_extrinsics,
    input  logic [15:0]  load_focal,
    input  logic [15:0]  load_cx,
    input  logic [15:0]  load_cy,
    output logic         core_ready,
    output logic [287:0] h_left,
    output logic [287:0] h_right,
    output logic [95:0]  angles,
    output logic [7:0]   solver_status,
    output logic [23:0]  inv_focal,
    output logic         report_valid
);

    // Homographies use the intrinsics of the last load, so cx and cy of the
    // configuration in force only reach the Jacobian.
    logic unused_intrinsics;

    assign unused_intrinsics = ^{cx, cy};

    sre_focal_reciprocal u_reciprocal (
        .clk       (clk),
        .rst_n     (rst_n),
        .focal     (focal),
        .inv_focal (inv_focal)
    );

    // sequencer state
    typedef enum logic [1:0] {
        IDLE,
        FETCH,
        READ,
        EXECUTE
    } state_t;

    state_t       state;
    logic [7:0]   pc;
    logic [7:0]   return_pc;
    logic         camera;
    instruction_t word;
    instruction_t instruction;
    logic         issue;
    logic         job_solve;
    logic         job_committed;
    logic         job_deferred;
    logic         flag_pivot;
    logic         flag_step;
    logic         flag_angle;
    logic         flag_envelope;
    logic         flag_nonfinite;

    sre_solver_program u_program (
        .pc   (pc),
        .word (word)
    );

    // buffer and frame state
    logic [95:0] angles_in_force;
    logic        next_valid;
    logic        next_is_load;
    logic        frame_seen;
    logic        envelope_state;
    logic        got_tail;
    logic        got_acc;
    logic        handled;

    // pending load
    logic         load_pending;
    logic [191:0] pending_extrinsics;
    logic [47:0]  pending_intrinsics;
    logic [47:0]  build_intrinsics;

    sre_gated_register #(
        .WIDTH (240)
    ) u_pending (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load_valid),
        .d       ({load_cy, load_cx, load_focal, load_extrinsics}),
        .q       ({pending_intrinsics, pending_extrinsics})
    );

    // job dispatch
    logic start_load;
    logic solve_request;
    logic low_count;
    logic start_solve;
    logic low_count_report;

    assign start_load = (state == IDLE) && load_pending;
    assign solve_request = acc_ready && frame_calib_enable && (state == IDLE) && !load_pending && !next_is_load;

    // frame context
    // The configuration and the angles in force may change at the next frame start, which can
    // come before the ended frame's solve starts, so the solve reads them from this copy.
    logic [95:0] frame_angles;
    logic [31:0] frame_damping;
    logic [31:0] frame_epsilon;
    logic [31:0] frame_pivot_min;
    logic [31:0] frame_max_step;
    logic [15:0] frame_min_residuals;
    logic        frame_calib_enable;

    sre_gated_register #(
        .WIDTH (241)
    ) u_frame_context (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (tail_done),
        .d       ({calib_enable, min_residuals, max_step, pivot_min, epsilon, damping, angles_in_force}),
        .q       ({frame_calib_enable, frame_min_residuals, frame_max_step, frame_pivot_min,
                   frame_epsilon, frame_damping, frame_angles})
    );

    // acc_ready can come in the cycle after tail_done, so the gate is not registered
    assign low_count = (res_count < frame_min_residuals);

    assign start_solve = solve_request && !low_count;
    assign low_count_report = solve_request && low_count;

    sre_gated_register #(
        .WIDTH (48)
    ) u_build_intrinsics (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (start_load),
        .d       (pending_intrinsics),
        .q       (build_intrinsics)
    );

    // register file
    logic [31:0] register_file [32];
    logic        write_enable;
    logic [4:0]  write_address;
    logic [31:0] write_data;

    for (genvar i = 0; i < 32; i++) begin : gen_register
        logic        enable;
        logic [31:0] data;

        if (i < 6) begin : gen_angle
            assign enable = start_load || (write_enable && (write_address == 5'(i)));
            assign data = start_load ? pending_extrinsics[32*i +: 32] : write_data;
        end else begin : gen_temporary
            assign enable = write_enable && (write_address == 5'(i));
            assign data = write_data;
        end

        sre_gated_register #(
            .WIDTH (32)
        ) u_word (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (enable),
            .d       (data),
            .q       (register_file[i])
        );
    end

    // angles in force
    logic        apply;
    logic        job_end;
    logic        result_done;
    logic [95:0] next_angles;

    assign apply = next_valid && (frame_start || !frame_seen);
    assign result_done = job_end && job_committed;

    sre_gated_register #(
        .WIDTH (96)
    ) u_next_angles (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (result_done),
        .d       ({register_file[5], register_file[4], register_file[3]}),
        .q       (next_angles)
    );

    sre_gated_reset_register #(
        .WIDTH (96)
    ) u_angles_in_force (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (apply),
        .d       (next_angles),
        .q       (angles_in_force)
    );

    // operand read, with the camera's angles at addresses 0 to 2
    function automatic logic [5:0] map_address(logic [5:0] address, logic right);
        if (right && (address < 6'd3)) begin
            return address + 6'd3;
        end
        return address;
    endfunction

    logic [5:0]  address_a;
    logic [5:0]  address_b;
    logic [31:0] special [16];
    logic [31:0] read_a;
    logic [31:0] read_b;

    assign address_a = map_address(instruction.src_a, camera);
    assign address_b = map_address(instruction.src_b, camera);

    assign special[0] = FP_ONE;
    assign special[1] = FP_HALF;
    assign special[2] = FP_SIXTH;
    assign special[3] = FP_TWENTYFOURTH;
    assign special[4] = FP_ROLL_LIMIT;
    assign special[5] = FP_YAW_LIMIT;
    assign special[6] = FP_PITCH_LIMIT;
    assign special[7] = FP_ANGLE_LIMIT;
    assign special[8] = frame_damping;
    assign special[9] = frame_epsilon;
    assign special[10] = frame_pivot_min;
    assign special[11] = frame_max_step;
    assign special[12] = frame_angles[31:0];
    assign special[13] = frame_angles[63:32];
    assign special[14] = frame_angles[95:64];
    assign special[15] = 32'd0;

    assign read_a = address_a[5] ? special[address_a[3:0]] : register_file[address_a[4:0]];
    assign read_b = address_b[5] ? special[address_b[3:0]] : register_file[address_b[4:0]];

    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic        sign_b;

    always_comb begin
        case (instruction.mod_b)
            B_NEG: sign_b = !read_b[31];
            B_ABS: sign_b = 1'b0;
            B_NEG_ABS: sign_b = 1'b1;
            default: sign_b = read_b[31];
        endcase
    end

    always_ff @(posedge clk) begin
        if (state == READ) begin
            operand_a <= {read_a[31] ^ instruction.neg_a, read_a[30:0]};
            operand_b <= {sign_b, read_b[30:0]};
        end
    end

    // arithmetic units
    logic        add_done;
    logic [31:0] add_result;
    logic        mul_done;
    logic [31:0] mul_result;
    logic        div_done;
    logic [31:0] div_result;
    logic        convert_done;
    logic [31:0] convert_result;
    logic        store_done;
    logic [31:0] store_result;

    sre_fp32_add u_add (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (issue && (instruction.op == OP_ADD)),
        .a      (operand_a),
        .b      (operand_b),
        .done   (add_done),
        .result (add_result)
    );

    sre_fp32_mul u_mul (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (issue && (instruction.op == OP_MUL)),
        .a      (operand_a),
        .b      (operand_b),
        .done   (mul_done),
        .result (mul_result)
    );

    sre_fp32_div u_div (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (issue && (instruction.op == OP_DIV)),
        .a      (operand_a),
        .b      (operand_b),
        .done   (div_done),
        .result (div_result)
    );

    // integer sources of the conversions
    logic [63:0] integer_value;

    always_comb begin
        case (instruction.aux)
            INT_JTJ_RR: integer_value = jtj[63:0];
            INT_JTJ_RP: integer_value = jtj[127:64];
            INT_JTJ_RY: integer_value = jtj[191:128];
            INT_JTJ_PP: integer_value = jtj[255:192];
            INT_JTJ_PY: integer_value = jtj[319:256];
            INT_JTJ_YY: integer_value = jtj[383:320];
            INT_JTE_R: integer_value = jte[63:0];
            INT_JTE_P: integer_value = jte[127:64];
            INT_JTE_Y: integer_value = jte[191:128];
            INT_FOCAL: integer_value = {48'd0, build_intrinsics[15:0]};
            INT_CX: integer_value = {48'd0, build_intrinsics[31:16]};
            INT_CY: integer_value = {48'd0, build_intrinsics[47:32]};
            default: integer_value = '0;
        endcase
    end

    sre_fp32_from_int u_from_int (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (issue && (instruction.op == OP_I2F)),
        .value  (integer_value),
        .scale  (instruction.target[5:0]),
        .negate (instruction.neg_a),
        .done   (convert_done),
        .result (convert_result)
    );

    // fixed formats of the homography entries
    logic [5:0] fraction_bits;
    logic       add_one;

    always_comb begin
        case (instruction.aux)
            H02, H12: fraction_bits = 6'd20;
            H20, H21: fraction_bits = 6'd40;
            default: fraction_bits = 6'd30;
        endcase
        add_one = (instruction.aux == H00) || (instruction.aux == H11) || (instruction.aux == H22);
    end

    sre_fp32_to_fixed u_to_fixed (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (issue && (instruction.op == OP_F2X)),
        .value         (operand_a),
        .fraction_bits (fraction_bits),
        .add_one       (add_one),
        .done          (store_done),
        .result        (store_result)
    );

    // MIN, MAX and CMPLT take B when A is NaN
    logic        a_less;
    logic        b_less;
    logic        a_nan;
    logic        unused_b_nan;
    logic        compare_done;
    logic [31:0] compare_result;
    logic        compare_flag;

    sre_fp32_less u_a_less (
        .a     (operand_a),
        .b     (operand_b),
        .less  (a_less),
        .a_nan (a_nan)
    );

    sre_fp32_less u_b_less (
        .a     (operand_b),
        .b     (operand_a),
        .less  (b_less),
        .a_nan (unused_b_nan)
    );

    always_ff @(posedge clk) begin
        case (instruction.op)
            OP_MAX: compare_flag <= a_nan || a_less;
            OP_MIN: compare_flag <= a_nan || b_less;
            default: compare_flag <= a_nan || a_less;
        endcase
        case (instruction.op)
            OP_MAX: compare_result <= (a_nan || a_less) ? operand_b : operand_a;
            OP_MIN: compare_result <= (a_nan || b_less) ? operand_b : operand_a;
            default: compare_result <= operand_a;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_done <= 1'b0;
        end else begin
            compare_done <= issue && ((instruction.op == OP_MAX) || (instruction.op == OP_MIN) || (instruction.op == OP_CMPLT));
        end
    end

    // write back
    logic unit_done;
    logic writes_register;

    assign unit_done = add_done || mul_done || div_done || convert_done || store_done || compare_done;
    assign writes_register = (instruction.op != OP_F2X) && (instruction.op != OP_CMPLT);
    assign write_enable = (state == EXECUTE) && unit_done && writes_register;

    logic [5:0] mapped_dst;

    assign mapped_dst = map_address(instruction.dst, camera);
    assign write_address = mapped_dst[4:0];

    logic unused_dst_bit;

    assign unused_dst_bit = mapped_dst[5];

    always_comb begin
        case (instruction.op)
            OP_ADD: write_data = add_result;
            OP_MUL: write_data = mul_result;
            OP_DIV: write_data = div_result;
            OP_I2F: write_data = convert_result;
            default: write_data = compare_result;
        endcase
    end

    // build buffer of both homographies
    logic [31:0] build_entry [18];

    for (genvar i = 0; i < 18; i++) begin : gen_build
        logic enable;

        assign enable = (state == EXECUTE) && store_done && (instruction.aux == 4'(i % 9)) && (camera == (i >= 9));

        sre_gated_register #(
            .WIDTH (32)
        ) u_entry (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (enable),
            .d       (store_result),
            .q       (build_entry[i])
        );
    end

    logic [287:0] build_left;
    logic [287:0] build_right;

    for (genvar i = 0; i < 9; i++) begin : gen_pack
        assign build_left[32*i +: 32] = build_entry[i];
        assign build_right[32*i +: 32] = build_entry[i + 9];
    end

    // next-frame buffer: the last finished result, which a newer one replaces while it waits
    logic [287:0] next_left;
    logic [287:0] next_right;

    sre_gated_register #(
        .WIDTH (576)
    ) u_next (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (result_done),
        .d       ({build_right, build_left}),
        .q       ({next_right, next_left})
    );

    sre_gated_reset_register #(
        .WIDTH (288)
    ) u_left_in_force (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (apply),
        .d       (next_left),
        .q       (h_left)
    );

    sre_gated_reset_register #(
        .WIDTH (288)
    ) u_right_in_force (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (apply),
        .d       (next_right),
        .q       (h_right)
    );

    // sequencer
    // The angle copy after OP_COMMIT and the build write the register file and the build
    // buffer only, so a result that waits in the next-frame buffer stays whole until the
    // job's end replaces it.
    logic reject;

    assign job_end = (state == READ) && (instruction.op == OP_END);
    assign reject = flag_pivot || flag_nonfinite;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pc <= '0;
            return_pc <= '0;
            camera <= 1'b0;
            instruction <= '0;
            issue <= 1'b0;
            job_solve <= 1'b0;
            job_committed <= 1'b0;
            flag_pivot <= 1'b0;
            flag_step <= 1'b0;
            flag_angle <= 1'b0;
            flag_envelope <= 1'b0;
            flag_nonfinite <= 1'b0;
        end else begin
            issue <= 1'b0;
            case (state)
                IDLE: begin
                    if (start_load || start_solve) begin
                        state <= FETCH;
                        pc <= start_load ? LOAD : SOLVE;
                        camera <= 1'b0;
                        job_solve <= !start_load;
                        job_committed <= start_load;
                        flag_pivot <= 1'b0;
                        flag_step <= 1'b0;
                        flag_angle <= 1'b0;
                        flag_envelope <= 1'b0;
                        flag_nonfinite <= 1'b0;
                    end
                end

                FETCH: begin
                    instruction <= word;
                    state <= READ;
                end

                READ: begin
                    state <= FETCH;
                    case (instruction.op)
                        OP_END: begin
                            state <= IDLE;
                        end
                        OP_JUMP: begin
                            pc <= instruction.target;
                        end
                        OP_REJECT: begin
                            pc <= reject ? instruction.target : pc + 8'd1;
                        end
                        OP_CAMERA: begin
                            camera <= !camera;
                            pc <= camera ? pc + 8'd1 : instruction.target;
                        end
                        OP_CALL: begin
                            return_pc <= pc + 8'd1;
                            pc <= instruction.target;
                        end
                        OP_RETURN: begin
                            pc <= return_pc;
                        end
                        OP_COMMIT: begin
                            job_committed <= 1'b1;
                            pc <= pc + 8'd1;
                        end
                        default: begin
                            issue <= 1'b1;
                            state <= EXECUTE;
                        end
                    endcase
                end

                EXECUTE: begin
                    if (unit_done) begin
                        pc <= pc + 8'd1;
                        state <= FETCH;
                        if (compare_done && compare_flag) begin
                            case (instruction.aux)
                                FLAG_PIVOT: flag_pivot <= 1'b1;
                                FLAG_STEP: flag_step <= 1'b1;
                                FLAG_ANGLE: flag_angle <= 1'b1;
                                FLAG_ENVELOPE: flag_envelope <= 1'b1;
                                default: begin
                                end
                            endcase
                        end
                        if ((add_done || mul_done || div_done) && (write_data[30:23] == 8'hff)) begin
                            flag_nonfinite <= 1'b1;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // buffer state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_is_load <= 1'b0;
            frame_seen <= 1'b0;
            core_ready <= 1'b0;
            envelope_state <= 1'b0;
            load_pending <= 1'b0;
            job_deferred <= 1'b0;
        end else begin
            load_pending <= load_valid || (load_pending && !start_load);

            if (frame_start) begin
                frame_seen <= 1'b1;
            end

            if (apply) begin
                core_ready <= 1'b1;
                next_is_load <= 1'b0;
            end
            if (start_load) begin
                next_is_load <= 1'b1;
            end

            if (result_done) begin
                next_valid <= 1'b1;
            end else if (apply || start_load) begin
                next_valid <= 1'b0;
            end

            if (job_end && !job_solve) begin
                envelope_state <= flag_envelope;
            end

            // a result that did not apply at the first frame start after its frame ended
            if (tail_done) begin
                job_deferred <= 1'b0;
            end else if (frame_start) begin
                job_deferred <= 1'b1;
            end
        end
    end

    // end-of-frame report
    logic       solve_report;
    logic       tail_report;
    logic       report;
    logic [7:0] status;

    assign solve_report = job_end && job_solve;
    assign tail_report = got_tail && got_acc && !handled && !solve_report && !low_count_report;
    assign report = solve_report || low_count_report || tail_report;

    always_comb begin
        status = '0;
        status[7] = envelope_state;
        if (solve_report) begin
            status[0] = job_committed;
            status[2] = flag_pivot;
            status[3] = flag_nonfinite;
            status[4] = job_committed && (job_deferred || frame_start);
            status[5] = job_committed && flag_step;
            status[6] = job_committed && flag_angle;
        end else if (low_count_report) begin
            status[1] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            got_tail <= 1'b0;
            got_acc <= 1'b0;
            handled <= 1'b0;
            report_valid <= 1'b0;
            solver_status <= '0;
        end else begin
            report_valid <= report;
            if (report) begin
                solver_status <= status;
            end

            // A frame's report state opens at its tail_done and not at the next frame start,
            // which may come before the frame's sums are complete.
            if (tail_done) begin
                got_tail <= 1'b1;
                got_acc <= 1'b0;
                handled <= 1'b0;
            end else begin
                if (acc_ready) begin
                    got_acc <= 1'b1;
                end
                if (start_solve || low_count_report || tail_report) begin
                    handled <= 1'b1;
                end
            end
        end
    end

    // A frame's solve ends within the next frame, long before that frame's tail_done
    // replaces the context it reads.
    context_held: assert property (@(posedge clk) tail_done |-> !(job_solve && (state != IDLE)));

    sre_gated_reset_register #(
        .WIDTH (96)
    ) u_angles_report (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (report),
        .d       (angles_in_force),
        .q       (angles)
    );

endmodule
