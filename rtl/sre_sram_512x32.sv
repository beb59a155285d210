// One 512x32 bank, port 0 writes and port 1 reads
module sre_sram_512x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] unused_dout0;

    // Read data follows the falling edge; the user registers it at the next rising edge
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (unused_dout0),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

endmodule
