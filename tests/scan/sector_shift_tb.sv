// ============================================================================
// sector_shift_tb.sv : scan shift of the sector netlist
// ============================================================================

`timescale 1ns/1ps

module sector_shift_tb;

    localparam real SHIFT_PERIOD = 50.0;

    logic        clk = 1'b0;
    wire  [3:0]  scan_in;
    wire  [3:0]  scan_out;
    wire  [97:0] map_thru_out;
    wire  [5:0]  halo_lo_out;
    wire  [5:0]  halo_hi_out;
    wire  [1:0]  desc_valid;
    wire  [39:0] desc_data;
    wire  [6:0]  desc_overflow;
    wire  [48:0] desc_thru_out;

    initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

    sector dut (
        .clk_core      (clk),
        .rst_n         (1'b1),
        .scan_enable   (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .map_in_data   (96'h0),
        .map_in_valid  (1'b0),
        .map_in_half   (1'b0),
        .map_thru_in   (98'h0),
        .map_thru_out  (map_thru_out),
        .halo_lo_in    (6'h0),
        .halo_lo_out   (halo_lo_out),
        .halo_hi_in    (6'h0),
        .halo_hi_out   (halo_hi_out),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_overflow (desc_overflow),
        .desc_thru_in  (49'h0),
        .desc_thru_out (desc_thru_out)
    );

    scan_shifter #(.CHAINS(4)) shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        #(SHIFT_PERIOD / 4.0);
        wait (shifter.rising >= shifter.cycles || !shifter.ready);
        #(SHIFT_PERIOD);
        shifter.report();
        $finish;
    end

endmodule
