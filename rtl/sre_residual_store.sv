// The residual row store shares three macros between two write streams and six read streams.
// Words are interleaved over the macros (macro = word mod 3, address = slot * 64 + word / 3), and every
// stream moves three words in each 12-cycle frame. Writes go out as soon as a word is packed, the right
// word one cycle after the left, and reads follow a fixed table into a three-word prefetch buffer per
// stream, from which each stream hands on one pixel per cycle.
module sre_residual_store #(
    parameter int LANES = 48
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // write streams
    input  logic        write_restart,
    input  logic        write_valid,
    input  logic [7:0]  write_left,
    input  logic [7:0]  write_right,
    input  logic [2:0]  write_left_slot,
    input  logic [2:0]  write_right_slot,

    // read schedule
    input  logic [3:0]  phase,
    input  logic        next_valid,
    input  logic [1:0]  next_pass,
    input  logic [5:0]  next_group,
    input  logic        current_valid,
    input  logic [1:0]  current_pass,
    input  logic [5:0]  current_group,
    input  logic [2:0]  read_left_slot,
    input  logic [14:0] read_right_slots,

    // pixel streams, one cycle after the pass time
    output logic [7:0]  left_pixel,
    output logic [39:0] right_pixels,
    output logic        right_valid
);

    localparam int WORDS_1 = 1 * LANES / 4;
    localparam int WORDS_2 = 2 * LANES / 4;
    localparam int WORDS_3 = 3 * LANES / 4;

    localparam logic [2:0] STREAM_LEFT = 3'd5;
    localparam logic [2:0] STREAM_NONE = 3'd7;

    // packing
    logic [1:0]  byte_count;
    logic [1:0]  word_position;
    logic [5:0]  write_group;
    logic [23:0] left_shift;
    logic [23:0] right_shift;
    logic        word_done;

    assign word_done = write_valid && (byte_count == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count    <= 2'd0;
            word_position <= 2'd0;
            write_group   <= 6'd0;
        end else if (write_restart) begin
            byte_count    <= 2'd0;
            word_position <= 2'd0;
            write_group   <= 6'd0;
        end else if (write_valid) begin
            byte_count <= byte_count + 2'd1;
            if (word_done) begin
                if (word_position == 2'd2) begin
                    word_position <= 2'd0;
                    write_group   <= write_group + 6'd1;
                end else begin
                    word_position <= word_position + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            left_shift  <= {write_left, left_shift[23:8]};
            right_shift <= {write_right, right_shift[23:8]};
        end
    end

    // right word follows one cycle later
    logic        right_pending;
    logic [1:0]  right_macro;
    logic [8:0]  right_address;
    logic [31:0] right_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            right_pending <= 1'b0;
            right_macro   <= 2'd0;
        end else begin
            right_pending <= word_done;
            right_macro   <= word_position;
        end
    end

    always_ff @(posedge clk) begin
        if (word_done) begin
            right_address <= {write_right_slot, write_group};
            right_word    <= {write_right, right_shift};
        end
    end

    // write ports
    logic [2:0]  left_write_request;
    logic [2:0]  right_write_request;
    logic [8:0]  left_address;
    logic [31:0] left_word;
    logic [2:0]  write_enable;
    logic [8:0]  write_address [3];
    logic [31:0] write_data [3];

    assign left_address = {write_left_slot, write_group};
    assign left_word = {write_left, left_shift};

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            left_write_request[m] = word_done && (word_position == 2'(m));
            right_write_request[m] = right_pending && (right_macro == 2'(m));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 3'b000;
        end else begin
            write_enable <= left_write_request | right_write_request;
            assert ((left_write_request & right_write_request) == 3'b000);
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            if (left_write_request[m]) begin
                write_address[m] <= left_address;
                write_data[m]    <= left_word;
            end else if (right_write_request[m]) begin
                write_address[m] <= right_address;
                write_data[m]    <= right_word;
            end
        end
    end

    // pass offsets in words, as groups of three and a remainder
    function automatic logic [5:0] pass_groups(input logic [1:0] pass);
        case (pass)
            2'd1: return 6'(WORDS_1 / 3);
            2'd2: return 6'(WORDS_2 / 3);
            2'd3: return 6'(WORDS_3 / 3);
            default: return 6'd0;
        endcase
    endfunction

    function automatic logic [1:0] pass_rotation(input logic [1:0] pass);
        case (pass)
            2'd1: return 2'(WORDS_1 % 3);
            2'd2: return 2'(WORDS_2 % 3);
            2'd3: return 2'(WORDS_3 % 3);
            default: return 2'd0;
        endcase
    endfunction

    // Read table by phase. A read reaches its buffer four cycles after the decision, which is after
    // the word it replaces has been used and before the new word is needed, for every pass offset.
    logic [2:0] lane_stream [3];
    logic [2:0] lane_use_next;

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            lane_stream[j] = STREAM_NONE;
        end
        lane_use_next = 3'b111;
        case (phase)
            4'd0: begin
                lane_stream[0] = 3'd0;
                lane_stream[2] = 3'd3;
                lane_use_next[2] = 1'b0;
            end
            4'd1: begin
                lane_stream[0] = 3'd1;
                lane_stream[2] = 3'd4;
                lane_use_next[2] = 1'b0;
            end
            4'd2: lane_stream[0] = 3'd2;
            4'd3: lane_stream[0] = 3'd3;
            4'd4: begin
                lane_stream[0] = 3'd4;
                lane_stream[1] = 3'd0;
            end
            4'd5: lane_stream[1] = 3'd1;
            4'd6: lane_stream[1] = 3'd2;
            4'd7: lane_stream[1] = 3'd3;
            4'd8: begin
                lane_stream[0] = STREAM_LEFT;
                lane_stream[1] = STREAM_LEFT;
                lane_stream[2] = STREAM_LEFT;
            end
            4'd9: begin
                lane_stream[1] = 3'd4;
                lane_stream[2] = 3'd0;
            end
            4'd10: lane_stream[2] = 3'd1;
            4'd11: lane_stream[2] = 3'd2;
            default: ;
        endcase
    end

    // addresses of the scheduled reads
    logic [2:0] lane_scheduled;
    logic [2:0] lane_valid;
    logic [1:0] lane_macro [3];
    logic [8:0] lane_address [3];

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            logic       target_valid;
            logic [1:0] target_pass;
            logic [5:0] target_group;
            logic [1:0] rotation;
            logic [6:0] group_offset;
            logic [6:0] source_group;
            logic [2:0] slot;

            target_valid = lane_use_next[j] ? next_valid : current_valid;
            target_pass = lane_use_next[j] ? next_pass : current_pass;
            target_group = lane_use_next[j] ? next_group : current_group;
            rotation = pass_rotation(target_pass);
            group_offset = {1'b0, pass_groups(target_pass)} + {6'd0, (2'(j) < rotation)};

            case (lane_stream[j])
                3'd0: slot = read_right_slots[2:0];
                3'd1: slot = read_right_slots[5:3];
                3'd2: slot = read_right_slots[8:6];
                3'd3: slot = read_right_slots[11:9];
                3'd4: slot = read_right_slots[14:12];
                default: begin
                    slot = read_left_slot;
                    rotation = 2'd0;
                    group_offset = 7'd0;
                end
            endcase

            source_group = {1'b0, target_group} - group_offset;
            lane_scheduled[j] = (lane_stream[j] != STREAM_NONE);
            lane_valid[j] = lane_scheduled[j] && target_valid && !source_group[6]
                            && !(target_group == 6'd62 && j == 2);

            if (2'(j) >= rotation) begin
                lane_macro[j] = 2'(j) - rotation;
            end else begin
                lane_macro[j] = 2'(j) + 2'd3 - rotation;
            end
            lane_address[j] = {slot, source_group[5:0]};
        end
    end

    // read ports, one request per macro
    logic [2:0] read_request;
    logic [8:0] read_request_address [3];
    logic [2:0] read_collision;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            logic [2:0] hit;
            for (int j = 0; j < 3; j++) begin
                hit[j] = lane_valid[j] && (lane_macro[j] == 2'(m));
            end
            read_request[m] = |hit;
            read_request_address[m] = ({9{hit[0]}} & lane_address[0])
                                    | ({9{hit[1]}} & lane_address[1])
                                    | ({9{hit[2]}} & lane_address[2]);
            read_collision[m] = (hit[0] && hit[1]) || (hit[0] && hit[2]) || (hit[1] && hit[2]);
        end
    end

    logic [2:0] read_enable;
    logic [8:0] read_address [3];
    logic [2:0] same_address;

    // a read and a write of one address in one cycle would return the old word
    always_comb begin
        for (int m = 0; m < 3; m++) begin
            same_address[m] = read_enable[m] && write_enable[m] && (read_address[m] == write_address[m]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 3'b000;
        end else begin
            read_enable <= read_request;
            assert (read_collision == 3'b000);
            assert (same_address == 3'b000);
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            if (read_request[m]) begin
                read_address[m] <= read_request_address[m];
            end
        end
    end

    // macros
    logic [31:0] read_data [3];

    for (genvar m = 0; m < 3; m++) begin : bank
        sre_sram_512x32 u_sram (
            .clk     (clk),
            .wr_en   (write_enable[m]),
            .wr_addr (write_address[m]),
            .wr_data (write_data[m]),
            .rd_en   (read_enable[m]),
            .rd_addr (read_address[m]),
            .rd_data (read_data[m])
        );
    end

    // read data capture at the dout pins
    logic [2:0]  capture_enable;
    logic [31:0] capture [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 3'b000;
        end else begin
            capture_enable <= read_enable;
        end
    end

    for (genvar m = 0; m < 3; m++) begin : capture_bank
        for (genvar h = 0; h < 2; h++) begin : half
            logic        capture_clk;
            logic [15:0] bits;

            sre_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_enable[m]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always_ff @(posedge capture_clk) begin
                bits <= read_data[m][16 * h +: 16];
            end

            assign capture[m][16 * h +: 16] = bits;
        end
    end

    // steering of each read lane to its stream buffer, three cycles after the decision
    logic [2:0] steer_stream [3][3];
    logic [2:0] steer_valid [3];
    logic [1:0] steer_macro [3][3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                steer_valid[s] <= 3'b000;
                for (int j = 0; j < 3; j++) begin
                    steer_stream[s][j] <= STREAM_NONE;
                    steer_macro[s][j] <= 2'd0;
                end
            end
        end else begin
            steer_valid[0] <= lane_valid;
            for (int j = 0; j < 3; j++) begin
                steer_stream[0][j] <= lane_stream[j];
                steer_macro[0][j] <= lane_macro[j];
            end
            for (int s = 1; s < 3; s++) begin
                steer_valid[s] <= steer_valid[s - 1];
                steer_stream[s] <= steer_stream[s - 1];
                steer_macro[s] <= steer_macro[s - 1];
            end
        end
    end

    logic [31:0] lane_data [3];

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            case (steer_macro[2][j])
                2'd1: lane_data[j] = capture[1];
                2'd2: lane_data[j] = capture[2];
                default: lane_data[j] = capture[0];
            endcase
        end
    end

    // prefetch buffers, three words and their valid flags per stream
    logic [17:0] buffer_load;
    logic [17:0] buffer_flag;
    logic [31:0] buffer_word [18];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_load <= 18'd0;
            buffer_flag <= 18'd0;
        end else begin
            for (int s = 0; s < 6; s++) begin
                for (int j = 0; j < 3; j++) begin
                    buffer_load[3 * s + j] <= steer_valid[1][j] && (steer_stream[1][j] == 3'(s));
                    if (steer_stream[2][j] == 3'(s)) begin
                        buffer_flag[3 * s + j] <= steer_valid[2][j];
                    end
                end
            end
        end
    end

    for (genvar b = 0; b < 18; b++) begin : buffer
        for (genvar h = 0; h < 2; h++) begin : half
            logic        buffer_clk;
            logic [15:0] bits;

            sre_clock_gate u_gate (
                .clk         (clk),
                .enable      (buffer_load[b]),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always_ff @(posedge buffer_clk) begin
                bits <= lane_data[b % 3][16 * h +: 16];
            end

            assign buffer_word[b][16 * h +: 16] = bits;
        end
    end

    // pixel hand-off
    logic [7:0] stream_pixel [6];
    logic [5:0] stream_valid;

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            logic [31:0] word;

            case (phase[3:2])
                2'd1: begin
                    word = buffer_word[3 * s + 1];
                    stream_valid[s] = buffer_flag[3 * s + 1];
                end
                2'd2: begin
                    word = buffer_word[3 * s + 2];
                    stream_valid[s] = buffer_flag[3 * s + 2];
                end
                default: begin
                    word = buffer_word[3 * s];
                    stream_valid[s] = buffer_flag[3 * s];
                end
            endcase
            stream_valid[s] = stream_valid[s] && current_valid;
            stream_pixel[s] = stream_valid[s] ? word[8 * phase[1:0] +: 8] : 8'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_pixel   <= 8'd0;
            right_pixels <= 40'd0;
            right_valid  <= 1'b0;
        end else begin
            left_pixel  <= stream_pixel[5];
            right_valid <= stream_valid[0];
            for (int s = 0; s < 5; s++) begin
                right_pixels[8 * s +: 8] <= stream_pixel[s];
            end
        end
    end

endmodule
