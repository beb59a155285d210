// Simulation model of the kit's 512x32 1rw1r SRAM, quiet and with its read timing
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] mem [0:511];
    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [8:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [8:0]  addr1_reg;

    // inputs are registered on the rising edge
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
        dout1     <= #1 'x;
        dout0     <= #1 'x;
    end

    // write and read on the falling edge, read data 3 ns later
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
