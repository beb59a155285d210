// Solver microprogram: load clamp, damped solve, homography build
module sre_solver_program
    import sre_solver_pkg::*;
(
    input  logic [7:0]   pc,
    output instruction_t word
);

    always_comb begin
        case (pc)
            // load: clamp the factory angles to the envelope
            LOAD + 8'd0:  word = limit(OP_MAX, L_ROLL, L_ROLL, K_ROLL_LIMIT, B_NEG, FLAG_ENVELOPE);
            LOAD + 8'd1:  word = limit(OP_MIN, L_ROLL, L_ROLL, K_ROLL_LIMIT, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd2:  word = limit(OP_MAX, L_PITCH, L_PITCH, K_ANGLE_LIMIT, B_NEG, FLAG_ENVELOPE);
            LOAD + 8'd3:  word = limit(OP_MIN, L_PITCH, L_PITCH, K_ANGLE_LIMIT, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd4:  word = limit(OP_MAX, L_YAW, L_YAW, K_YAW_LIMIT, B_NEG, FLAG_ENVELOPE);
            LOAD + 8'd5:  word = limit(OP_MIN, L_YAW, L_YAW, K_YAW_LIMIT, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd6:  word = limit(OP_MAX, R_ROLL, R_ROLL, K_ROLL_LIMIT, B_NEG, FLAG_ENVELOPE);
            LOAD + 8'd7:  word = limit(OP_MIN, R_ROLL, R_ROLL, K_ROLL_LIMIT, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd8:  word = limit(OP_MAX, R_YAW, R_YAW, K_YAW_LIMIT, B_NEG, FLAG_ENVELOPE);
            LOAD + 8'd9:  word = limit(OP_MIN, R_YAW, R_YAW, K_YAW_LIMIT, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd10: word = sub(T1, L_PITCH, K_PITCH_LIMIT);
            LOAD + 8'd11: word = add(T2, L_PITCH, K_PITCH_LIMIT);
            LOAD + 8'd12: word = limit(OP_MAX, R_PITCH, R_PITCH, T1, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd13: word = limit(OP_MIN, R_PITCH, R_PITCH, T2, B_PLAIN, FLAG_ENVELOPE);
            LOAD + 8'd14: word = control(OP_JUMP, BUILD);

            // solve: accumulators to FP32, b = -Jte
            SOLVE + 8'd0:  word = convert(A11, INT_JTJ_RR, 6'd8, 1'b0);
            SOLVE + 8'd1:  word = convert(A12, INT_JTJ_RP, 6'd8, 1'b0);
            SOLVE + 8'd2:  word = convert(A13, INT_JTJ_RY, 6'd8, 1'b0);
            SOLVE + 8'd3:  word = convert(A22, INT_JTJ_PP, 6'd8, 1'b0);
            SOLVE + 8'd4:  word = convert(A23, INT_JTJ_PY, 6'd8, 1'b0);
            SOLVE + 8'd5:  word = convert(A33, INT_JTJ_YY, 6'd8, 1'b0);
            SOLVE + 8'd6:  word = convert(B1, INT_JTE_R, 6'd12, 1'b1);
            SOLVE + 8'd7:  word = convert(B2, INT_JTE_P, 6'd12, 1'b1);
            SOLVE + 8'd8:  word = convert(B3, INT_JTE_Y, 6'd12, 1'b1);

            // damping: a_ii += damping * (a_ii + epsilon)
            SOLVE + 8'd9:  word = add(T1, A11, K_EPSILON);
            SOLVE + 8'd10: word = mul(T1, T1, K_DAMPING);
            SOLVE + 8'd11: word = add(A11, A11, T1);
            SOLVE + 8'd12: word = add(T1, A22, K_EPSILON);
            SOLVE + 8'd13: word = mul(T1, T1, K_DAMPING);
            SOLVE + 8'd14: word = add(A22, A22, T1);
            SOLVE + 8'd15: word = add(T1, A33, K_EPSILON);
            SOLVE + 8'd16: word = mul(T1, T1, K_DAMPING);
            SOLVE + 8'd17: word = add(A33, A33, T1);

            // eliminate roll
            SOLVE + 8'd18: word = limit(OP_CMPLT, A11, A11, K_PIVOT_MIN, B_PLAIN, FLAG_PIVOT);
            SOLVE + 8'd19: word = div(INV1, K_ONE, A11);
            SOLVE + 8'd20: word = mul(L21, A12, INV1);
            SOLVE + 8'd21: word = mul(L31, A13, INV1);
            SOLVE + 8'd22: word = mul(T1, L21, A12);
            SOLVE + 8'd23: word = sub(A22, A22, T1);
            SOLVE + 8'd24: word = mul(T1, L21, A13);
            SOLVE + 8'd25: word = sub(A23, A23, T1);
            SOLVE + 8'd26: word = mul(T1, L31, A13);
            SOLVE + 8'd27: word = sub(A33, A33, T1);
            SOLVE + 8'd28: word = mul(T1, L21, B1);
            SOLVE + 8'd29: word = sub(B2, B2, T1);
            SOLVE + 8'd30: word = mul(T1, L31, B1);
            SOLVE + 8'd31: word = sub(B3, B3, T1);

            // eliminate pitch
            SOLVE + 8'd32: word = limit(OP_CMPLT, A22, A22, K_PIVOT_MIN, B_PLAIN, FLAG_PIVOT);
            SOLVE + 8'd33: word = div(INV2, K_ONE, A22);
            SOLVE + 8'd34: word = mul(L32, A23, INV2);
            SOLVE + 8'd35: word = mul(T1, L32, A23);
            SOLVE + 8'd36: word = sub(A33, A33, T1);
            SOLVE + 8'd37: word = mul(T1, L32, B2);
            SOLVE + 8'd38: word = sub(B3, B3, T1);

            // back substitution
            SOLVE + 8'd39: word = limit(OP_CMPLT, A33, A33, K_PIVOT_MIN, B_PLAIN, FLAG_PIVOT);
            SOLVE + 8'd40: word = div(X3, B3, A33);
            SOLVE + 8'd41: word = mul(T1, A23, X3);
            SOLVE + 8'd42: word = sub(T1, B2, T1);
            SOLVE + 8'd43: word = mul(X2, T1, INV2);
            SOLVE + 8'd44: word = mul(T1, A12, X2);
            SOLVE + 8'd45: word = sub(T1, B1, T1);
            SOLVE + 8'd46: word = mul(T2, A13, X3);
            SOLVE + 8'd47: word = sub(T1, T1, T2);
            SOLVE + 8'd48: word = mul(X1, T1, INV1);
            SOLVE + 8'd49: word = control(OP_REJECT, FINISH);

            // step clamp
            SOLVE + 8'd50: word = limit(OP_MAX, X1, X1, K_MAX_STEP, B_NEG_ABS, FLAG_STEP);
            SOLVE + 8'd51: word = limit(OP_MIN, X1, X1, K_MAX_STEP, B_ABS, FLAG_STEP);
            SOLVE + 8'd52: word = limit(OP_MAX, X2, X2, K_MAX_STEP, B_NEG_ABS, FLAG_STEP);
            SOLVE + 8'd53: word = limit(OP_MIN, X2, X2, K_MAX_STEP, B_ABS, FLAG_STEP);
            SOLVE + 8'd54: word = limit(OP_MAX, X3, X3, K_MAX_STEP, B_NEG_ABS, FLAG_STEP);
            SOLVE + 8'd55: word = limit(OP_MIN, X3, X3, K_MAX_STEP, B_ABS, FLAG_STEP);

            // new right angles, clamped to the envelope
            SOLVE + 8'd56: word = add(X1, K_FORCE_ROLL, X1);
            SOLVE + 8'd57: word = limit(OP_MAX, X1, X1, K_ROLL_LIMIT, B_NEG, FLAG_ANGLE);
            SOLVE + 8'd58: word = limit(OP_MIN, X1, X1, K_ROLL_LIMIT, B_PLAIN, FLAG_ANGLE);
            SOLVE + 8'd59: word = add(X3, K_FORCE_YAW, X3);
            SOLVE + 8'd60: word = limit(OP_MAX, X3, X3, K_YAW_LIMIT, B_NEG, FLAG_ANGLE);
            SOLVE + 8'd61: word = limit(OP_MIN, X3, X3, K_YAW_LIMIT, B_PLAIN, FLAG_ANGLE);
            SOLVE + 8'd62: word = add(X2, K_FORCE_PITCH, X2);
            SOLVE + 8'd63: word = sub(T2, L_PITCH, K_PITCH_LIMIT);
            SOLVE + 8'd64: word = limit(OP_MAX, X2, X2, T2, B_PLAIN, FLAG_ANGLE);
            SOLVE + 8'd65: word = add(T2, L_PITCH, K_PITCH_LIMIT);
            SOLVE + 8'd66: word = limit(OP_MIN, X2, X2, T2, B_PLAIN, FLAG_ANGLE);

            // The angle registers and the next-frame buffer may still hold an earlier result
            // that waits for a frame start, so nothing is written to them before the commit.
            SOLVE + 8'd67: word = control(OP_COMMIT, 8'd0);
            SOLVE + 8'd68: word = copy(R_ROLL, X1);
            SOLVE + 8'd69: word = copy(R_YAW, X3);
            SOLVE + 8'd70: word = copy(R_PITCH, X2);
            SOLVE + 8'd71: word = control(OP_JUMP, BUILD);

            // build: intrinsics, then the common vertical offset m
            BUILD + 8'd0: word = convert(F, INT_FOCAL, 6'd4, 1'b0);
            BUILD + 8'd1: word = convert(CX, INT_CX, 6'd4, 1'b0);
            BUILD + 8'd2: word = convert(CY, INT_CY, 6'd4, 1'b0);
            BUILD + 8'd3: word = div(INVF, K_ONE, F);
            BUILD + 8'd4: word = add(M, K_ZERO, K_ZERO);

            // per camera, m += f * r12 / r22 / 2
            OFFSET + 8'd0:  word = control(OP_CALL, TRIG);
            OFFSET + 8'd1:  word = mul(T1, SIN_P, COS_Y);
            OFFSET + 8'd2:  word = mul(T1, COS_R, T1);
            OFFSET + 8'd3:  word = mul(T2, SIN_R, SIN_Y);
            OFFSET + 8'd4:  word = sub(T1, T2, T1);
            OFFSET + 8'd5:  word = mul(T2, VER_P, VER_Y);
            OFFSET + 8'd6:  word = sub(T2, T2, VER_P);
            OFFSET + 8'd7:  word = sub(T2, T2, VER_Y);
            OFFSET + 8'd8:  word = add(T2, K_ONE, T2);
            OFFSET + 8'd9:  word = div(T1, T1, T2);
            OFFSET + 8'd10: word = mul(T1, T1, F);
            OFFSET + 8'd11: word = mul(T1, T1, K_HALF);
            OFFSET + 8'd12: word = add(M, M, T1);
            OFFSET + 8'd13: word = control(OP_CAMERA, OFFSET);
            OFFSET + 8'd14: word = control(OP_JUMP, CAMERA);

            // per camera, H = I + E with E = K (R - I) K^-1, row 1 less m * row 2
            CAMERA + 8'd0:  word = control(OP_CALL, TRIG);
            CAMERA + 8'd1:  word = mul(SPSY, SIN_P, SIN_Y);
            CAMERA + 8'd2:  word = mul(SPCY, SIN_P, COS_Y);

            // row 2
            CAMERA + 8'd3:  word = arith(OP_MUL, T1, COS_P, SIN_Y, 1'b1, B_PLAIN);
            CAMERA + 8'd4:  word = mul(E20, T1, INVF);
            CAMERA + 8'd5:  word = store(H20, E20);
            CAMERA + 8'd6:  word = mul(E21, SIN_P, INVF);
            CAMERA + 8'd7:  word = store(H21, E21);
            CAMERA + 8'd8:  word = mul(T1, VER_P, VER_Y);
            CAMERA + 8'd9:  word = sub(T1, T1, VER_P);
            CAMERA + 8'd10: word = sub(D22, T1, VER_Y);
            CAMERA + 8'd11: word = mul(T1, CX, E20);
            CAMERA + 8'd12: word = sub(T2, D22, T1);
            CAMERA + 8'd13: word = mul(T1, CY, E21);
            CAMERA + 8'd14: word = sub(E22, T2, T1);
            CAMERA + 8'd15: word = store(H22, E22);

            // row 0
            CAMERA + 8'd16: word = mul(T1, VER_R, VER_Y);
            CAMERA + 8'd17: word = sub(T1, T1, VER_R);
            CAMERA + 8'd18: word = sub(T1, T1, VER_Y);
            CAMERA + 8'd19: word = mul(T2, SIN_R, SPSY);
            CAMERA + 8'd20: word = sub(T1, T1, T2);
            CAMERA + 8'd21: word = mul(T2, CX, E20);
            CAMERA + 8'd22: word = add(E00, T1, T2);
            CAMERA + 8'd23: word = store(H00, E00);
            CAMERA + 8'd24: word = mul(T1, SIN_R, COS_P);
            CAMERA + 8'd25: word = mul(T2, CX, E21);
            CAMERA + 8'd26: word = sub(E01, T2, T1);
            CAMERA + 8'd27: word = store(H01, E01);
            CAMERA + 8'd28: word = mul(T1, COS_R, SIN_Y);
            CAMERA + 8'd29: word = mul(T2, SIN_R, SPCY);
            CAMERA + 8'd30: word = add(T1, T1, T2);
            CAMERA + 8'd31: word = mul(T1, F, T1);
            CAMERA + 8'd32: word = sub(T2, D22, E00);
            CAMERA + 8'd33: word = mul(T2, CX, T2);
            CAMERA + 8'd34: word = add(T1, T1, T2);
            CAMERA + 8'd35: word = mul(T2, CY, E01);
            CAMERA + 8'd36: word = sub(T1, T1, T2);
            CAMERA + 8'd37: word = store(H02, T1);

            // row 1
            CAMERA + 8'd38: word = mul(T1, SIN_R, COS_Y);
            CAMERA + 8'd39: word = mul(T2, COS_R, SPSY);
            CAMERA + 8'd40: word = add(T1, T1, T2);
            CAMERA + 8'd41: word = mul(T2, CY, E20);
            CAMERA + 8'd42: word = add(E10, T1, T2);
            CAMERA + 8'd43: word = mul(T2, M, E20);
            CAMERA + 8'd44: word = sub(T1, E10, T2);
            CAMERA + 8'd45: word = store(H10, T1);
            CAMERA + 8'd46: word = mul(T1, VER_R, VER_P);
            CAMERA + 8'd47: word = sub(T1, T1, VER_R);
            CAMERA + 8'd48: word = sub(T1, T1, VER_P);
            CAMERA + 8'd49: word = mul(T2, CY, E21);
            CAMERA + 8'd50: word = add(E11, T1, T2);
            CAMERA + 8'd51: word = mul(T2, M, E21);
            CAMERA + 8'd52: word = sub(T1, E11, T2);
            CAMERA + 8'd53: word = store(H11, T1);
            CAMERA + 8'd54: word = mul(T1, SIN_R, SIN_Y);
            CAMERA + 8'd55: word = mul(T2, COS_R, SPCY);
            CAMERA + 8'd56: word = sub(T1, T1, T2);
            CAMERA + 8'd57: word = mul(T1, F, T1);
            CAMERA + 8'd58: word = mul(T2, CY, D22);
            CAMERA + 8'd59: word = add(T1, T1, T2);
            CAMERA + 8'd60: word = mul(T2, CX, E10);
            CAMERA + 8'd61: word = sub(T1, T1, T2);
            CAMERA + 8'd62: word = mul(T2, CY, E11);
            CAMERA + 8'd63: word = sub(T1, T1, T2);
            CAMERA + 8'd64: word = sub(T1, T1, M);
            CAMERA + 8'd65: word = mul(T2, M, E22);
            CAMERA + 8'd66: word = sub(T1, T1, T2);
            CAMERA + 8'd67: word = store(H12, T1);
            CAMERA + 8'd68: word = control(OP_CAMERA, CAMERA);
            CAMERA + 8'd69: word = control(OP_END, 8'd0);

            // sin a = a - a^3/6, ver a = 1 - cos a = a^2/2 - a^4/24
            TRIG + 8'd0:  word = mul(T1, ROLL, ROLL);
            TRIG + 8'd1:  word = mul(T2, T1, K_SIXTH);
            TRIG + 8'd2:  word = mul(T2, T2, ROLL);
            TRIG + 8'd3:  word = sub(SIN_R, ROLL, T2);
            TRIG + 8'd4:  word = mul(T2, T1, K_TWENTYFOURTH);
            TRIG + 8'd5:  word = sub(T2, K_HALF, T2);
            TRIG + 8'd6:  word = mul(VER_R, T2, T1);
            TRIG + 8'd7:  word = sub(COS_R, K_ONE, VER_R);
            TRIG + 8'd8:  word = mul(T1, PITCH, PITCH);
            TRIG + 8'd9:  word = mul(T2, T1, K_SIXTH);
            TRIG + 8'd10: word = mul(T2, T2, PITCH);
            TRIG + 8'd11: word = sub(SIN_P, PITCH, T2);
            TRIG + 8'd12: word = mul(T2, T1, K_TWENTYFOURTH);
            TRIG + 8'd13: word = sub(T2, K_HALF, T2);
            TRIG + 8'd14: word = mul(VER_P, T2, T1);
            TRIG + 8'd15: word = sub(COS_P, K_ONE, VER_P);
            TRIG + 8'd16: word = mul(T1, YAW, YAW);
            TRIG + 8'd17: word = mul(T2, T1, K_SIXTH);
            TRIG + 8'd18: word = mul(T2, T2, YAW);
            TRIG + 8'd19: word = sub(SIN_Y, YAW, T2);
            TRIG + 8'd20: word = mul(T2, T1, K_TWENTYFOURTH);
            TRIG + 8'd21: word = sub(T2, K_HALF, T2);
            TRIG + 8'd22: word = mul(VER_Y, T2, T1);
            TRIG + 8'd23: word = sub(COS_Y, K_ONE, VER_Y);
            TRIG + 8'd24: word = control(OP_RETURN, 8'd0);

            // a rejected solve leaves the angles and the buffer alone
            FINISH + 8'd0: word = control(OP_END, 8'd0);

            default: word = control(OP_END, 8'd0);
        endcase
    end

endmodule
