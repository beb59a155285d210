// Solver microinstruction format, operand names and helpers
package sre_solver_pkg;

    // operations
    typedef enum logic [3:0] {
        OP_END    = 4'd0,
        OP_ADD    = 4'd1,
        OP_MUL    = 4'd2,
        OP_DIV    = 4'd3,
        OP_I2F    = 4'd4,
        OP_F2X    = 4'd5,
        OP_MAX    = 4'd6,
        OP_MIN    = 4'd7,
        OP_CMPLT  = 4'd8,
        OP_REJECT = 4'd9,
        OP_JUMP   = 4'd10,
        OP_CAMERA = 4'd11,
        OP_CALL   = 4'd12,
        OP_RETURN = 4'd13,
        OP_COMMIT = 4'd14
    } op_t;

    // modifier of operand B
    localparam logic [1:0] B_PLAIN = 2'd0;
    localparam logic [1:0] B_NEG = 2'd1;
    localparam logic [1:0] B_ABS = 2'd2;
    localparam logic [1:0] B_NEG_ABS = 2'd3;

    // job flags set by MIN, MAX and CMPLT
    localparam logic [3:0] FLAG_NONE = 4'd0;
    localparam logic [3:0] FLAG_PIVOT = 4'd1;
    localparam logic [3:0] FLAG_STEP = 4'd2;
    localparam logic [3:0] FLAG_ANGLE = 4'd3;
    localparam logic [3:0] FLAG_ENVELOPE = 4'd4;

    // integer sources of I2F
    localparam logic [3:0] INT_JTJ_RR = 4'd0;
    localparam logic [3:0] INT_JTJ_RP = 4'd1;
    localparam logic [3:0] INT_JTJ_RY = 4'd2;
    localparam logic [3:0] INT_JTJ_PP = 4'd3;
    localparam logic [3:0] INT_JTJ_PY = 4'd4;
    localparam logic [3:0] INT_JTJ_YY = 4'd5;
    localparam logic [3:0] INT_JTE_R = 4'd6;
    localparam logic [3:0] INT_JTE_P = 4'd7;
    localparam logic [3:0] INT_JTE_Y = 4'd8;
    localparam logic [3:0] INT_FOCAL = 4'd9;
    localparam logic [3:0] INT_CX = 4'd10;
    localparam logic [3:0] INT_CY = 4'd11;

    // homography entries, in port order
    localparam logic [3:0] H00 = 4'd0;
    localparam logic [3:0] H01 = 4'd1;
    localparam logic [3:0] H02 = 4'd2;
    localparam logic [3:0] H10 = 4'd3;
    localparam logic [3:0] H11 = 4'd4;
    localparam logic [3:0] H12 = 4'd5;
    localparam logic [3:0] H20 = 4'd6;
    localparam logic [3:0] H21 = 4'd7;
    localparam logic [3:0] H22 = 4'd8;

    // register file. Addresses 0 to 2 name the angles of the camera being
    // built, and select 3 to 5 while the right camera is built.
    localparam logic [5:0] L_ROLL = 6'd0;
    localparam logic [5:0] L_PITCH = 6'd1;
    localparam logic [5:0] L_YAW = 6'd2;
    localparam logic [5:0] R_ROLL = 6'd3;
    localparam logic [5:0] R_PITCH = 6'd4;
    localparam logic [5:0] R_YAW = 6'd5;
    localparam logic [5:0] ROLL = 6'd0;
    localparam logic [5:0] PITCH = 6'd1;
    localparam logic [5:0] YAW = 6'd2;

    // build temporaries
    localparam logic [5:0] F = 6'd6;
    localparam logic [5:0] CX = 6'd7;
    localparam logic [5:0] CY = 6'd8;
    localparam logic [5:0] INVF = 6'd9;
    localparam logic [5:0] M = 6'd10;
    localparam logic [5:0] SIN_R = 6'd11;
    localparam logic [5:0] COS_R = 6'd12;
    localparam logic [5:0] VER_R = 6'd13;
    localparam logic [5:0] SIN_P = 6'd14;
    localparam logic [5:0] COS_P = 6'd15;
    localparam logic [5:0] VER_P = 6'd16;
    localparam logic [5:0] SIN_Y = 6'd17;
    localparam logic [5:0] COS_Y = 6'd18;
    localparam logic [5:0] VER_Y = 6'd19;
    localparam logic [5:0] SPSY = 6'd20;
    localparam logic [5:0] SPCY = 6'd21;
    localparam logic [5:0] E20 = 6'd22;
    localparam logic [5:0] E21 = 6'd23;
    localparam logic [5:0] D22 = 6'd24;
    localparam logic [5:0] E22 = 6'd25;
    localparam logic [5:0] E00 = 6'd26;
    localparam logic [5:0] E01 = 6'd27;
    localparam logic [5:0] E10 = 6'd26;
    localparam logic [5:0] E11 = 6'd27;
    localparam logic [5:0] T1 = 6'd28;
    localparam logic [5:0] T2 = 6'd29;

    // solve temporaries
    localparam logic [5:0] A11 = 6'd6;
    localparam logic [5:0] A12 = 6'd7;
    localparam logic [5:0] A13 = 6'd8;
    localparam logic [5:0] A22 = 6'd9;
    localparam logic [5:0] A23 = 6'd10;
    localparam logic [5:0] A33 = 6'd11;
    localparam logic [5:0] B1 = 6'd12;
    localparam logic [5:0] B2 = 6'd13;
    localparam logic [5:0] B3 = 6'd14;
    localparam logic [5:0] INV1 = 6'd15;
    localparam logic [5:0] INV2 = 6'd16;
    localparam logic [5:0] L21 = 6'd17;
    localparam logic [5:0] L31 = 6'd18;
    localparam logic [5:0] L32 = 6'd19;
    localparam logic [5:0] X1 = 6'd20;
    localparam logic [5:0] X2 = 6'd21;
    localparam logic [5:0] X3 = 6'd22;

    // constants and inputs
    localparam logic [5:0] K_ONE = 6'd32;
    localparam logic [5:0] K_HALF = 6'd33;
    localparam logic [5:0] K_SIXTH = 6'd34;
    localparam logic [5:0] K_TWENTYFOURTH = 6'd35;
    localparam logic [5:0] K_ROLL_LIMIT = 6'd36;
    localparam logic [5:0] K_YAW_LIMIT = 6'd37;
    localparam logic [5:0] K_PITCH_LIMIT = 6'd38;
    localparam logic [5:0] K_ANGLE_LIMIT = 6'd39;
    localparam logic [5:0] K_DAMPING = 6'd40;
    localparam logic [5:0] K_EPSILON = 6'd41;
    localparam logic [5:0] K_PIVOT_MIN = 6'd42;
    localparam logic [5:0] K_MAX_STEP = 6'd43;
    localparam logic [5:0] K_FORCE_ROLL = 6'd44;
    localparam logic [5:0] K_FORCE_PITCH = 6'd45;
    localparam logic [5:0] K_FORCE_YAW = 6'd46;
    localparam logic [5:0] K_ZERO = 6'd47;

    localparam logic [31:0] FP_ONE = 32'h3f800000;
    localparam logic [31:0] FP_HALF = 32'h3f000000;
    localparam logic [31:0] FP_SIXTH = 32'h3e2aaaab;
    localparam logic [31:0] FP_TWENTYFOURTH = 32'h3d2aaaab;
    localparam logic [31:0] FP_ROLL_LIMIT = 32'h3b51b717;
    localparam logic [31:0] FP_YAW_LIMIT = 32'h3bd1b717;
    localparam logic [31:0] FP_PITCH_LIMIT = 32'h3b30f27c;
    localparam logic [31:0] FP_ANGLE_LIMIT = 32'h3d4ccccd;

    // program entry points
    localparam logic [7:0] LOAD = 8'd0;
    localparam logic [7:0] SOLVE = 8'd16;
    localparam logic [7:0] BUILD = 8'd88;
    localparam logic [7:0] OFFSET = 8'd93;
    localparam logic [7:0] CAMERA = 8'd112;
    localparam logic [7:0] FINISH = 8'd184;
    localparam logic [7:0] TRIG = 8'd192;

    typedef struct packed {
        op_t        op;
        logic [5:0] dst;
        logic [5:0] src_a;
        logic [5:0] src_b;
        logic       neg_a;
        logic [1:0] mod_b;
        logic [3:0] aux;
        logic [7:0] target;
    } instruction_t;

    function automatic instruction_t arith(op_t op, logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b,
                                           logic neg_a, logic [1:0] mod_b);
        instruction_t word;
        word = '0;
        word.op = op;
        word.dst = dst;
        word.src_a = src_a;
        word.src_b = src_b;
        word.neg_a = neg_a;
        word.mod_b = mod_b;
        return word;
    endfunction

    function automatic instruction_t add(logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b);
        return arith(OP_ADD, dst, src_a, src_b, 1'b0, B_PLAIN);
    endfunction

    function automatic instruction_t sub(logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b);
        return arith(OP_ADD, dst, src_a, src_b, 1'b0, B_NEG);
    endfunction

    function automatic instruction_t mul(logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b);
        return arith(OP_MUL, dst, src_a, src_b, 1'b0, B_PLAIN);
    endfunction

    function automatic instruction_t div(logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b);
        return arith(OP_DIV, dst, src_a, src_b, 1'b0, B_PLAIN);
    endfunction

    function automatic instruction_t limit(op_t op, logic [5:0] dst, logic [5:0] src_a, logic [5:0] src_b,
                                           logic [1:0] mod_b, logic [3:0] flag);
        instruction_t word;
        word = arith(op, dst, src_a, src_b, 1'b0, mod_b);
        word.aux = flag;
        return word;
    endfunction

    function automatic instruction_t copy(logic [5:0] dst, logic [5:0] src_a);
        return limit(OP_MAX, dst, src_a, src_a, B_PLAIN, FLAG_NONE);
    endfunction

    function automatic instruction_t convert(logic [5:0] dst, logic [3:0] source, logic [5:0] scale,
                                             logic negate);
        instruction_t word;
        word = '0;
        word.op = OP_I2F;
        word.dst = dst;
        word.neg_a = negate;
        word.aux = source;
        word.target = {2'b00, scale};
        return word;
    endfunction

    function automatic instruction_t store(logic [3:0] entry, logic [5:0] src_a);
        instruction_t word;
        word = '0;
        word.op = OP_F2X;
        word.src_a = src_a;
        word.aux = entry;
        return word;
    endfunction

    function automatic instruction_t control(op_t op, logic [7:0] target);
        instruction_t word;
        word = '0;
        word.op = op;
        word.target = target;
        return word;
    endfunction

endpackage
