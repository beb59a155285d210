// Input window of one camera: four pixels a word into four banks of ten row slots.
// Row y goes to slot (y >> 1) mod 5 of the banks of parity y & 1, word w to bank w & 1 at
// address 94 * slot + (w >> 1). The write is pipelined over four stages so that the last
// register can sit at the macro pins, and the read ports belong to the remap.
module sre_window (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         wr_valid,
    input  logic [8:0]   wr_row,
    input  logic [9:0]   wr_col,
    input  logic [7:0]   wr_pixel,
    input  logic         rd_en,
    input  logic [35:0]  rd_addr,
    output logic [127:0] rd_data
);

    // packing
    logic [23:0] pack;
    logic        word_valid;
    logic [31:0] word_data;
    logic [7:0]  word_index;
    logic [8:0]  word_row;

    // Each byte lane has its own enable. Yosys writes a part-select on the left with a variable
    // offset as a select at a negative offset, which Verilator reads as offset zero.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 3; lane++) begin
            if (wr_valid && wr_col[1:0] == 2'(lane)) begin
                pack[8*lane +: 8] <= wr_pixel;
            end
        end
        word_data <= {wr_pixel, pack};
        word_index <= wr_col[9:2];
        word_row <= wr_row;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= wr_valid & (wr_col[1:0] == 2'd3);
        end
    end

    // row slot
    // (y >> 1) mod 5 is taken as the sum of the two nibbles mod 5, because 16 mod 5 = 1.
    logic [4:0]  nibble_sum;
    logic [2:0]  slot;
    logic        slot_valid;
    logic [31:0] slot_data;
    logic [7:0]  slot_index;
    logic        slot_parity;
    logic [2:0]  slot_number;

    always_comb begin
        nibble_sum = {1'b0, word_row[8:5]} + {1'b0, word_row[4:1]};
        case (nibble_sum)
            5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25, 5'd30: slot = 3'd0;
            5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26, 5'd31: slot = 3'd1;
            5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27: slot = 3'd2;
            5'd3, 5'd8, 5'd13, 5'd18, 5'd23, 5'd28: slot = 3'd3;
            default: slot = 3'd4;
        endcase
    end

    always_ff @(posedge clk) begin
        slot_data <= word_data;
        slot_index <= word_index;
        slot_parity <= word_row[0];
        slot_number <= slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= word_valid;
        end
    end

    // bank address
    logic [8:0]  slot_base;
    logic        bank_valid;
    logic [1:0]  bank_select;
    logic [8:0]  bank_address;
    logic [31:0] bank_data;

    always_comb begin
        case (slot_number)
            3'd0: slot_base = 9'd0;
            3'd1: slot_base = 9'd94;
            3'd2: slot_base = 9'd188;
            3'd3: slot_base = 9'd282;
            default: slot_base = 9'd376;
        endcase
    end

    always_ff @(posedge clk) begin
        bank_select <= {slot_parity, slot_index[0]};
        bank_address <= slot_base + {2'd0, slot_index[7:1]};
        bank_data <= slot_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid <= 1'b0;
        end else begin
            bank_valid <= slot_valid;
        end
    end

    // macro pin registers and banks
    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic        pin_wr_en;
        logic [8:0]  pin_wr_addr;
        logic [31:0] pin_wr_data;

        always_ff @(posedge clk) begin
            pin_wr_addr <= bank_address;
            pin_wr_data <= bank_data;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pin_wr_en <= 1'b0;
            end else begin
                pin_wr_en <= bank_valid & (bank_select == 2'(b));
            end
        end

        sre_sram_512x32 u_bank (
            .clk     (clk),
            .wr_en   (pin_wr_en),
            .wr_addr (pin_wr_addr),
            .wr_data (pin_wr_data),
            .rd_en   (rd_en),
            .rd_addr (rd_addr[9*b+8:9*b]),
            .rd_data (rd_data[32*b+31:32*b])
        );
    end

endmodule
