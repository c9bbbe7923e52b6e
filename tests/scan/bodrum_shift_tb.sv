// ============================================================================
// bodrum_shift_tb.sv : scan shift of the top netlist with its sectors
// ============================================================================

`timescale 1ns/1ps

module bodrum_shift_tb;

    localparam real SHIFT_PERIOD = 50.0;

    // Both clocks come from the tester in phase. No chain crosses a domain.
    logic        clk = 1'b0;
    wire  [19:0] scan_in;
    wire  [19:0] scan_out;
    wire  [31:0] result_word;
    wire  [11:0] result_bcid;
    wire         result_valid;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;

    initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

    // Both resets stay released, so that no asynchronous clear disturbs a chain.
    bodrum dut (
        .clk_core     (clk),
        .rst_core_n   (1'b1),
        .hclk         (clk),
        .hresetn      (1'b1),
        .map_data     (384'h0),
        .map_valid    (1'b0),
        .map_bcid     (12'h0),
        .result_word  (result_word),
        .result_bcid  (result_bcid),
        .result_valid (result_valid),
        .hsel         (1'b0),
        .haddr        (14'h0),
        .htrans       (2'b00),
        .hwrite       (1'b0),
        .hsize        (3'd2),
        .hwdata       (32'h0),
        .hready       (1'b1),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .scan_enable  (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    scan_shifter #(.CHAINS(20)) shifter (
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
