// ============================================================================
// template_ram.sv : one copy of the shape-template table
// ============================================================================

module template_ram (
    input  logic       clk,

    input  logic       select0,
    input  logic       write0,
    input  logic [9:0] address0,
    input  logic [7:0] write_data0,
    output logic [7:0] read_data0,

    input  logic       select1,
    input  logic [9:0] address1,
    output logic [7:0] read_data1
);

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
        .clk0   (clk),
        .csb0   (~select0),
        .web0   (~write0),
        .wmask0 (1'b1),
        .addr0  (address0),
        .din0   (write_data0),
        .dout0  (read_data0),
        .clk1   (clk),
        .csb1   (~select1),
        .addr1  (address1),
        .dout1  (read_data1)
    );

endmodule
