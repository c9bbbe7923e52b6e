// ============================================================================
// sector_ports_tb.sv : sector partition driven at its own ports
// ============================================================================

`timescale 1ns/1ps

module sector_ports_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  CYCLE_A      = 6;
    localparam int  CYCLE_B      = 7;
    localparam int  RESET_EDGES  = 10;
    localparam int  MAX_ERRORS   = 20;
    localparam real WATCHDOG_US  = 100.0;

    // ========================================================================
    // Clock and device
    // ========================================================================

    string test_name   = "ports";
    real   core_period = 12.5;

    logic        clk_core      = 1'b0;
    logic        rst_n         = 1'b0;
    logic [95:0] map_in_data   = '0;
    logic        map_in_valid  = 1'b0;
    logic        map_in_half   = 1'b0;
    logic        test_mode     = 1'b0;
    logic [97:0] map_thru_in   = '0;
    logic [48:0] desc_thru_in  = '0;
    wire  [3:0]  scan_out;
    wire  [97:0] map_thru_out;
    wire  [5:0]  halo_lo_out;
    wire  [5:0]  halo_hi_out;
    wire  [1:0]  desc_valid;
    wire  [39:0] desc_data;
    wire  [6:0]  desc_overflow;
    wire  [48:0] desc_thru_out;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "ports";
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
        #0.001;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    int core_edge = 0;
    always @(posedge clk_core) core_edge <= core_edge + 1;

    // Neighbours stay empty, so both halo inputs are 0 in every cycle
    sector dut (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .scan_enable   (1'b0),
        .test_mode     (test_mode),
        .scan_in       (4'b0),
        .scan_out      (scan_out),
        .map_in_data   (map_in_data),
        .map_in_valid  (map_in_valid),
        .map_in_half   (map_in_half),
        .map_thru_in   (map_thru_in),
        .map_thru_out  (map_thru_out),
        .halo_lo_in    (6'b0),
        .halo_lo_out   (halo_lo_out),
        .halo_hi_in    (6'b0),
        .halo_hi_out   (halo_hi_out),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_overflow (desc_overflow),
        .desc_thru_in  (desc_thru_in),
        .desc_thru_out (desc_thru_out)
    );

    // ========================================================================
    // Failure reporting and watchdog
    // ========================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_ERRORS) $display("ERROR: %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors, run stopped", errors);
            $finish;
        end
    endtask

    initial begin
        #(WATCHDOG_US * 1000.0);
        $display("ERROR: watchdog expired after %0.0f us", WATCHDOG_US);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // ========================================================================
    // Expected outputs
    // ========================================================================

    // Keyed by the edge after which the pins hold the value; every other
    // cycle belongs to no bunch and must show 0 on all descriptor pins.
    logic [1:0]  want_valid    [int];
    logic [39:0] want_data     [int];
    logic [6:0]  want_overflow [int];
    logic [95:0] sampled_slice [int];
    int          checks_from = 1 << 30;
    int          halo_checks = 0;
    int          desc_checks = 0;
    int          descriptors = 0;

    int unsigned random_state = 32'h1F2E_3D4C;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Isolated pixel: region of one, key 1, size 1, width code 0
    function automatic logic [19:0] isolated_word(input int row);
        return {2'd0, 4'(row), 4'd1, 10'd1};
    endfunction

    function automatic logic [95:0] half_of(input int columns[$], input int rows[$], input int half);
        logic [95:0] data = '0;
        foreach (columns[i]) begin
            if (rows[i] / 6 == half) data[6 * columns[i] + rows[i] % 6] = 1'b1;
        end
        return data;
    endfunction

    // Fired pixels at even columns and even rows: 24 isolated seeds a half
    function automatic logic [95:0] junk_half();
        logic [95:0] data = '0;
        for (int c = 0; c < 16; c += 2) begin
            for (int r = 0; r < 6; r += 2) data[6 * c + r] = 1'b1;
        end
        return data;
    endfunction

    // ========================================================================
    // Port driving and checking
    // ========================================================================

    task automatic check_outputs();
        logic [1:0]  valid    = want_valid.exists(core_edge)    ? want_valid[core_edge]    : 2'b0;
        logic [39:0] data     = want_data.exists(core_edge)     ? want_data[core_edge]     : 40'b0;
        logic [6:0]  overflow = want_overflow.exists(core_edge) ? want_overflow[core_edge] : 7'b0;

        if (map_thru_out !== map_thru_in)
            fail($sformatf("map_thru_out %h differs from map_thru_in %h", map_thru_out, map_thru_in));
        if (desc_thru_out !== desc_thru_in)
            fail($sformatf("desc_thru_out %h differs from desc_thru_in %h", desc_thru_out, desc_thru_in));

        if (sampled_slice.exists(core_edge)) begin
            halo_checks++;
            if (halo_lo_out !== sampled_slice[core_edge][5:0])
                fail($sformatf("halo_lo_out %b, own column 0 of the sampled half is %b", halo_lo_out, sampled_slice[core_edge][5:0]));
            if (halo_hi_out !== sampled_slice[core_edge][95:90])
                fail($sformatf("halo_hi_out %b, own column 15 of the sampled half is %b", halo_hi_out, sampled_slice[core_edge][95:90]));
        end

        if (core_edge < checks_from) return;
        desc_checks++;
        if (desc_valid === 2'b01 || desc_valid === 2'b10) descriptors++;
        if (desc_valid === 2'b11) descriptors += 2;
        if (desc_valid !== valid || desc_data !== data || desc_overflow !== overflow) begin
            if (!want_valid.exists(core_edge))
                fail($sformatf("descriptor pins valid %b data %h overflow %0d in a cycle of no bunch, expected all 0",
                               desc_valid, desc_data, desc_overflow));
            else
                fail($sformatf("descriptor pins valid %b data %h overflow %0d, expected valid %b data %h overflow %0d",
                               desc_valid, desc_data, desc_overflow, valid, data, overflow));
        end
    endtask

    // One core cycle: check what the last edge left, then set up the next edge
    task automatic step(input logic valid, input logic half, input logic [95:0] data, input logic reset_n = 1'b1);
        @(negedge clk_core);
        check_outputs();
        rst_n        = reset_n;
        map_in_valid = valid;
        map_in_half  = half;
        map_in_data  = data;
        map_thru_in  = {next_random(), next_random(), next_random(), next_random()};
        desc_thru_in = {next_random(), next_random()};
        if (valid && reset_n) sampled_slice[core_edge + 1] = data;
    endtask

    // Descriptors of isolated pixels, given in seed order, for the bunch
    // whose half 0 is set up by the next step
    task automatic expect_bunch(input string name, input int columns[$], input int rows[$]);
        int          sample = core_edge + 3;
        logic [19:0] words[4];
        int          count = columns.size();

        foreach (columns[i]) begin
            if (i > 0 && 16 * rows[i] + columns[i] <= 16 * rows[i-1] + columns[i-1])
                fail($sformatf("bench: %s pixels not in seed order", name));
            for (int j = 0; j < i; j++) begin
                if (columns[i] - columns[j] <= 1 && columns[j] - columns[i] <= 1 &&
                    rows[i] - rows[j] <= 1 && rows[j] - rows[i] <= 1)
                    fail($sformatf("bench: %s pixels %0d and %0d touch", name, j, i));
            end
        end

        foreach (words[i]) words[i] = (i < count) ? isolated_word(rows[i]) : 20'b0;
        want_valid[sample + CYCLE_A]    = {count > 1, count > 0};
        want_data[sample + CYCLE_A]     = {words[1], words[0]};
        want_overflow[sample + CYCLE_A] = (count > 4) ? 7'(count - 4) : 7'd0;
        want_valid[sample + CYCLE_B]    = {count > 3, count > 2};
        want_data[sample + CYCLE_B]     = {words[3], words[2]};
        want_overflow[sample + CYCLE_B] = 7'd0;
    endtask

    // A bunch of isolated pixels, given in seed order
    task automatic send_bunch(input string name, input int columns[$], input int rows[$], input bit reaches_pins = 1'b1);
        if (reaches_pins) expect_bunch(name, columns, rows);
        step(1'b1, 1'b0, half_of(columns, rows, 0));
        step(1'b1, 1'b1, half_of(columns, rows, 1));
    endtask

    // Valid low with the half flag and data of a dense bunch
    task automatic send_junk(input int cycles);
        for (int i = 0; i < cycles; i++) step(1'b0, i % 3 != 1, junk_half());
    endtask

    // ========================================================================
    // Run: descriptor and halo ports
    // ========================================================================

    task automatic run_ports();
        // Reset, then map cycles without a slice
        for (int i = 0; i < RESET_EDGES; i++) step(1'b0, 1'b0, '0, 1'b0);
        checks_from = core_edge + 1;
        send_junk(3);

        // Three seeds, lane 1 of cycle B empty
        send_bunch("first", '{3, 10, 7}, '{1, 4, 8});

        // Valid low must load nothing, whatever the half flag and data
        send_junk(12);

        // Six seeds, two counted as overflow; then back to back
        send_bunch("second", '{1, 5, 12, 2, 9, 14}, '{0, 0, 2, 7, 9, 11});
        send_bunch("third", '{4, 11}, '{2, 9});
        send_junk(12);

        // Reset right after a half 1: the interrupted bunch never appears.
        // The sector's reset follows the top's, which stays low for at least
        // 8 cycles, so a pulse of one or two edges is outside the contract.
        send_bunch("interrupted", '{6}, '{3}, 1'b0);
        for (int i = 0; i < RESET_EDGES; i++) step(1'b0, 1'b1, junk_half(), 1'b0);

        // First edge of normal operation takes a half 0
        send_bunch("after reset", '{0, 15, 8}, '{5, 6, 11});
        send_junk(12);

        if (descriptors != 12) fail($sformatf("bench: %0d descriptors seen, 12 expected", descriptors));
    endtask

    // ========================================================================
    // Run: clock gates in test mode
    // ========================================================================

    // In test mode every clock gate is open, so the half-0 register and the
    // image register load in every cycle. Group 0 is registered at E3 from
    // the image that E2 loaded, but group 1 is registered at E4 from the
    // image that E3 loaded, whose rows 6 to 11 are then the map cycle after
    // half 1. In functional mode the image holds the bunch until E4.
    task automatic image_sequence(input bit gates_open);
        string mode = gates_open ? "test mode" : "functional mode";

        // half 1 empty, a pixel at z 8 in the valid-low cycle after it
        if (gates_open) expect_bunch({mode, ", valid low after half 1"}, '{3, 9}, '{1, 8});
        else            expect_bunch({mode, ", valid low after half 1"}, '{3}, '{1});
        step(1'b1, 1'b0, half_of('{3}, '{1}, 0));
        step(1'b1, 1'b1, '0);
        step(1'b0, 1'b0, half_of('{9}, '{8}, 1));
        send_junk(12);

        // back to back: the next bunch's half 0 stands in for half 1
        if (gates_open) expect_bunch({mode, ", first of two"}, '{5, 2}, '{0, 9});
        else            expect_bunch({mode, ", first of two"}, '{5, 12}, '{0, 7});
        step(1'b1, 1'b0, half_of('{5}, '{0}, 0));
        step(1'b1, 1'b1, half_of('{12}, '{7}, 1));
        send_bunch({mode, ", second of two"}, '{2}, '{3});
        for (int i = 0; i < 12; i++) step(1'b0, 1'b0, '0);
    endtask

    task automatic run_test_mode();
        for (int i = 0; i < RESET_EDGES; i++) step(1'b0, 1'b0, '0, 1'b0);
        checks_from = core_edge + 1;
        send_junk(3);

        image_sequence(1'b0);

        // Test mode with scan_enable low, so a scanned netlist also takes
        // each flop's functional input.
        test_mode = 1'b1;
        step(1'b0, 1'b0, '0);
        image_sequence(1'b1);
        test_mode = 1'b0;

        if (descriptors != 9) fail($sformatf("bench: %0d descriptors seen, 9 expected", descriptors));
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        $display("run sector %s: clk_core %0.3f ns", test_name, core_period);
        case (test_name)
            "ports":     run_ports();
            "test_mode": run_test_mode();
            default:     fail($sformatf("unknown run %s", test_name));
        endcase
        $display("sector %s: %0d cycles of descriptor pins checked, %0d descriptors, %0d halo checks",
                 test_name, desc_checks, descriptors, halo_checks);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
