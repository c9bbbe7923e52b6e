// ============================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.sv : behavioural model of the template SRAM
// ============================================================================

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
    inout  wire       vccd1,
    inout  wire       vssd1,
`endif
    input  wire       clk0,
    input  wire       csb0,
    input  wire       web0,
    input  wire [0:0] wmask0,
    input  wire [9:0] addr0,
    input  wire [7:0] din0,
    output reg  [7:0] dout0,
    input  wire       clk1,
    input  wire       csb1,
    input  wire [9:0] addr1,
    output reg  [7:0] dout1
);

    reg [7:0] mem [0:1023];

    reg       csb0_q;
    reg       web0_q;
    reg [0:0] wmask0_q;
    reg [9:0] addr0_q;
    reg [7:0] din0_q;
    reg       csb1_q;
    reg [9:0] addr1_q;

    initial begin
        csb0_q   = 1'b1;
        web0_q   = 1'b1;
        wmask0_q = 1'b0;
        addr0_q  = 10'd0;
        din0_q   = 8'd0;
        csb1_q   = 1'b1;
        addr1_q  = 10'd0;
        dout0    = 8'd0;
        dout1    = 8'd0;
    end

    // input registers
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // port 0: write or read at the falling edge
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q && wmask0_q[0]) begin
            mem[addr0_q] <= din0_q;
        end
        if (!csb0_q && web0_q) begin
            dout0 <= mem[addr0_q];
        end
    end

    // port 1: read at the falling edge
    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule
