// ============================================================================
// four_state_tb.sv : X and Z check of the top after power-up
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_PERIOD  = 12.5;
    localparam real HCLK_PERIOD  = 20.0;
    localparam real HCLK_PHASE   = 3.7;
    localparam int  MAX_MAPS     = 512;
    localparam int  MAX_EXPECT   = 64;
    localparam int  MAX_ERRORS   = 20;
    localparam int  WAIT_LIMIT   = 64;

    localparam logic [13:0] ADDR_CONTROL  = 14'h0000;
    localparam logic [13:0] ADDR_STATUS   = 14'h0004;
    localparam logic [13:0] ADDR_BUNCHES  = 14'h0040;
    localparam logic [13:0] ADDR_TEMPLATE = 14'h2000;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk_core    = 1'b0;
    logic         hclk        = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic         hresetn     = 1'b0;
    logic [383:0] map_data    = 'x;
    logic         map_valid   = 1'bx;
    logic [11:0]  map_bcid    = 'x;
    wire  [31:0]  result_word;
    wire  [11:0]  result_bcid;
    wire          result_valid;
    logic         hsel        = 1'bx;
    logic [13:0]  haddr       = 'x;
    logic [1:0]   htrans      = 'x;
    logic         hwrite      = 1'bx;
    logic [2:0]   hsize       = 'x;
    logic [31:0]  hwdata      = 'x;
    logic         bus_on      = 1'b0;
    wire          hready;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;
    logic         scan_enable = 1'b0;
    logic         test_mode   = 1'b0;
    logic [19:0]  scan_in     = 'x;
    wire  [19:0]  scan_out;

    // the only slave on the bus, so HREADY is its own HREADYOUT
    assign hready = bus_on ? hreadyout : 1'bx;

    bodrum dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .map_data     (map_data),
        .map_valid    (map_valid),
        .map_bcid     (map_bcid),
        .result_word  (result_word),
        .result_bcid  (result_bcid),
        .result_valid (result_valid),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ========================================================================
    // Clocks, errors and watchdog
    // ========================================================================

    initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_ERRORS) $display("ERROR: %0.3f ns: %s", $realtime, message);
    endtask

    initial begin
        #200000;
        $display("ERROR: watchdog expired");
        $display("FOUR-STATE FAIL");
        $finish;
    end

    // ========================================================================
    // Control outputs, checked at every falling edge once the resets act
    // ========================================================================

    bit checking = 1'b0;

    task automatic check_outputs(input string clock);
        if ($isunknown(result_valid)) fail({"result_valid is unknown at a falling edge of ", clock});
        if ($isunknown(result_word))  fail($sformatf("result_word %h is unknown at a falling edge of %s", result_word, clock));
        if ($isunknown(result_bcid))  fail($sformatf("result_bcid %h is unknown at a falling edge of %s", result_bcid, clock));
        if ($isunknown(hreadyout))    fail({"hreadyout is unknown at a falling edge of ", clock});
        if ($isunknown(hresp))        fail({"hresp is unknown at a falling edge of ", clock});
        if ($isunknown(hrdata))       fail($sformatf("hrdata %h is unknown at a falling edge of %s", hrdata, clock));
        if ($isunknown(scan_out))     fail($sformatf("scan_out %h is unknown at a falling edge of %s", scan_out, clock));
    endtask

    int core_checks = 0;
    int hclk_checks = 0;

    always @(negedge clk_core) if (checking) begin
        check_outputs("clk_core");
        core_checks++;
    end

    always @(negedge hclk) if (checking) begin
        check_outputs("hclk");
        hclk_checks++;
    end

    // ========================================================================
    // Vectors of the latency case
    // ========================================================================

    logic [399:0] map_line      [MAX_MAPS];
    logic [47:0]  expect_line   [MAX_EXPECT];
    logic [23:0]  template_line [1024];
    logic [51:0]  config_line   [16];
    logic [35:0]  counter_line  [5];
    logic [35:0]  count_line    [6];
    int           n_maps;
    int           n_expect;
    int           n_templates;
    int           n_config;

    task automatic load_vectors(input string dir);
        foreach (count_line[i]) count_line[i] = 'x;
        $readmemh({dir, "counts.hex"}, count_line);
        if ($isunknown(count_line[5])) begin
            $display("ERROR: cannot read %scounts.hex", dir);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        n_maps      = int'(count_line[0][31:0]);
        n_expect    = int'(count_line[1][31:0]);
        n_templates = int'(count_line[2][31:0]);
        n_config    = int'(count_line[3][31:0]);
        if (n_maps > MAX_MAPS || n_expect > MAX_EXPECT || n_templates > 1024 || n_config > 16) begin
            $display("ERROR: %scounts.hex is out of range", dir);
            $display("FOUR-STATE FAIL");
            $finish;
        end
        $readmemh({dir, "maps.hex"}, map_line);
        $readmemh({dir, "expect.hex"}, expect_line);
        if (n_templates > 0) $readmemh({dir, "templates.hex"}, template_line);
        if (n_config > 0) $readmemh({dir, "config.hex"}, config_line);
        $readmemh({dir, "counters.hex"}, counter_line);
    endtask

    // ========================================================================
    // AHB-Lite master, single transfers
    // ========================================================================

    // Address and data are driven only in their own phase and are X
    // otherwise, so that no idle bus value can hide an unknown. The bus is
    // sampled 1 ns before each rising edge of hclk.
    task automatic sample_bus(output logic ready, output logic resp, output logic [31:0] rdata);
        @(negedge hclk);
        #(HCLK_PERIOD / 2.0 - 1.0);
        ready = hready;
        resp  = hresp;
        rdata = hrdata;
        @(posedge hclk);
    endtask

    task automatic ahb_transfer(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                                output logic resp, output logic [31:0] rdata);
        logic ready;
        int   waits;
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        hsize  = 3'd2;
        haddr  = addr;
        #(HCLK_PERIOD / 2.0 - 1.0);
        ready = hready;
        @(posedge hclk);
        while (ready !== 1'b1) sample_bus(ready, resp, rdata);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'bx;
        hsize  = 'x;
        haddr  = 'x;
        hwdata = write ? wdata : 'x;
        waits  = 0;
        sample_bus(ready, resp, rdata);
        while (ready !== 1'b1 && waits < WAIT_LIMIT) begin
            waits++;
            sample_bus(ready, resp, rdata);
        end
        if (waits >= WAIT_LIMIT) fail($sformatf("transfer to %04h hangs", addr));
        #1;
        hwdata = 'x;
    endtask

    task automatic write_reg(input logic [13:0] addr, input logic [31:0] data);
        logic        resp;
        logic [31:0] rdata;
        ahb_transfer(1'b1, addr, data, resp, rdata);
        if (resp !== 1'b0) fail($sformatf("write of %08h to %04h ended with response %b", data, addr, resp));
    endtask

    task automatic expect_reg(input logic [13:0] addr, input logic [31:0] expected);
        logic        resp;
        logic [31:0] rdata;
        ahb_transfer(1'b0, addr, 32'h0, resp, rdata);
        if (resp !== 1'b0 || rdata !== expected)
            fail($sformatf("read of %04h gave %08h (response %b), expected %08h", addr, rdata, resp, expected));
    endtask

    // ========================================================================
    // Results against the vectors
    // ========================================================================

    int next_word = 0;

    always @(negedge clk_core) begin
        if (checking && result_valid === 1'b1) begin
            if (next_word >= n_expect)
                fail($sformatf("unexpected result word %08h", result_word));
            else if ({result_bcid, result_word} !== expect_line[next_word])
                fail($sformatf("result %0d is %03h %08h, expected %03h %08h", next_word, result_bcid, result_word,
                               expect_line[next_word][43:32], expect_line[next_word][31:0]));
            next_word++;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        load_vectors("tests/cases/latency/");

        // both resets from power-up, every other input unknown
        repeat (4) @(negedge clk_core);
        checking = 1'b1;
        repeat (6) @(negedge clk_core);
        map_valid = 1'b0;
        hsel      = 1'b0;
        htrans    = 2'b00;
        bus_on    = 1'b1;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        repeat (4) @(negedge clk_core);
        #(2.1);
        rst_core_n = 1'b1;
        repeat (24) @(negedge hclk);
        $display("resets released after %0d core and %0d hclk falling edges were checked", core_checks, hclk_checks);

        // registers and templates
        expect_reg(ADDR_STATUS, 32'h0);
        for (int i = 0; i < n_templates; i++)
            write_reg(ADDR_TEMPLATE | {2'b00, template_line[i][17:8], 2'b00}, {24'h0, template_line[i][7:0]});
        for (int i = 0; i < n_config; i++) begin
            write_reg(config_line[i][45:32], config_line[i][31:0]);
            expect_reg(config_line[i][45:32], config_line[i][31:0]);
        end
        write_reg(ADDR_CONTROL, 32'h1);
        expect_reg(ADDR_STATUS, 32'h1);

        // the bunches, with the map unknown in idle cycles
        for (int i = 0; i < n_maps; i++) begin
            @(negedge clk_core);
            map_valid = map_line[i][396];
            map_bcid  = map_line[i][396] ? map_line[i][395:384] : 'x;
            map_data  = map_line[i][396] ? map_line[i][383:0] : 'x;
        end
        repeat (24) @(negedge clk_core);
        write_reg(ADDR_CONTROL, 32'h0);
        expect_reg(ADDR_STATUS, 32'h0);
        expect_reg(ADDR_BUNCHES, counter_line[0][31:0]);

        if (next_word != n_expect) fail($sformatf("%0d result words seen, %0d expected", next_word, n_expect));
        $display("%0d result words matched, %0d core and %0d hclk falling edges checked", next_word, core_checks, hclk_checks);
        if (errors == 0) $display("FOUR-STATE PASS");
        else $display("FOUR-STATE FAIL: %0d errors", errors);
        $finish;
    end

endmodule
