// ============================================================================
// bodrum_tb.sv : self-checking top-level testbench of bodrum
// ============================================================================

`timescale 1ns/1ps

module bodrum_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  LATENCY        = 14;
    localparam real HCLK_PERIOD    = 20.0;
    localparam int  MAX_MAP_LINES  = 16384;
    localparam int  MAX_EXPECT     = 16384;
    localparam int  MAX_TEMPLATES  = 1024;
    localparam int  MAX_CONFIG     = 64;
    localparam int  MAX_ERRORS     = 20;
    localparam int  ACCESS_CYCLES  = 16;
    localparam int  ACCESS_TIMEOUT = 64;
    localparam int  RESULT_TIMEOUT = LATENCY + 16;
    localparam int  TEMPLATE_BATCH = 32;

    // register map
    localparam logic [13:0] ADDR_CONTROL  = 14'h0000;
    localparam logic [13:0] ADDR_STATUS   = 14'h0004;
    localparam logic [13:0] ADDR_NOISE    = 14'h0008;
    localparam logic [13:0] ADDR_LOOPER   = 14'h000C;
    localparam logic [13:0] ADDR_ZWINDOW  = 14'h0010;
    localparam logic [13:0] ADDR_COMMAND  = 14'h0014;
    localparam logic [13:0] ADDR_RULE0    = 14'h0020;
    localparam logic [13:0] ADDR_RULE1    = 14'h0024;
    localparam logic [13:0] ADDR_RULE2    = 14'h0028;
    localparam logic [13:0] ADDR_RULE3    = 14'h002C;
    localparam logic [13:0] ADDR_BUNCHES  = 14'h0040;
    localparam logic [13:0] ADDR_ACCEPTS  = 14'h0044;
    localparam logic [13:0] ADDR_NOISE_V  = 14'h0048;
    localparam logic [13:0] ADDR_LOOPER_V = 14'h004C;
    localparam logic [13:0] ADDR_FRAMING  = 14'h0050;
    localparam logic [13:0] ADDR_TEMPLATE = 14'h2000;

    // AHB-Lite transfer types
    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam logic [2:0] SIZE_WORD = 3'd2;

    // ========================================================================
    // Types
    // ========================================================================

    typedef struct packed {
        logic [31:0]      noise;
        logic [31:0]      looper;
        logic [31:0]      zwindow;
        logic [3:0][31:0] rule;
    } settings_t;

    // sector code: 0 to 3 one sector, 4 several, 7 empty
    typedef struct packed {
        logic [31:0] e0;
        logic [11:0] bcid;
        logic [31:0] word0;
        logic [31:0] word1;
        logic [2:0]  sector;
    } bunch_t;

    typedef struct packed {
        logic [1:0]  trans;
        logic        to_dut;
        logic        write;
        logic [2:0]  size;
        logic [13:0] addr;
        logic [31:0] wdata;
        logic [7:0]  other_waits;
        logic        resp;
        logic [31:0] rdata;
        logic [7:0]  waits;
        logic [31:0] accept_edge;
        logic [31:0] done_edge;
        logic        done;
        logic        aborted;
    } xfer_t;

    // a register write while bunches run: core edges around it, settings after it
    typedef struct packed {
        logic [31:0] start_edge;
        logic [31:0] end_edge;
        settings_t   after;
    } setting_write_t;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic         clk_core    = 1'b0;
    logic         hclk        = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic         hresetn     = 1'b0;
    logic [383:0] map_data    = '0;
    logic         map_valid   = 1'b0;
    logic [11:0]  map_bcid    = '0;
    wire  [31:0]  result_word;
    wire  [11:0]  result_bcid;
    wire          result_valid;
    logic         hsel        = 1'b0;
    logic [13:0]  haddr       = '0;
    logic [1:0]   htrans      = TRANS_IDLE;
    logic         hwrite      = 1'b0;
    logic [2:0]   hsize       = SIZE_WORD;
    logic [31:0]  hwdata      = '0;
    wire          hready;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;
    logic         scan_enable = 1'b0;
    logic         test_mode   = 1'b0;
    logic [19:0]  scan_in     = '0;
    wire  [19:0]  scan_out;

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
    // Clocks and run selection
    // ========================================================================

    string test_name     = "workload";
    real   core_period   = 12.5;
    real   hclk_phase    = 3.7;
    real   watchdog_us   = 2000.0;

    // The hclk phases end in an odd tenth of a nanosecond, so no hclk edge
    // ever coincides with a clk_core edge and every crossing is a real race.
    function automatic real phase_of(input string name);
        case (name)
            "workload":     return 3.7;
            "latency":      return 1.3;
            "random":       return 7.9;
            "shapes":       return 11.1;
            "noise":        return 5.3;
            "templates":    return 9.1;
            "core_reset":   return 2.9;
            "fabric_reset": return 13.7;
            "ahb":          return 17.3;
            "thresholds":   return 6.7;
            default:        return 3.7;
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
        hclk_phase = phase_of(test_name);
    end

    initial begin
        #0.001;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #0.001;
        #(hclk_phase - 0.001);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    int core_edge = 0;
    always @(posedge clk_core) core_edge <= core_edge + 1;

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
        #1;
        #(watchdog_us * 1000.0);
        $display("ERROR: watchdog expired after %0.0f us in run %s", watchdog_us, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // Own generator, so a run draws the same numbers on RTL and on netlists.
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // ========================================================================
    // Test vectors
    // ========================================================================

    // Each array is one nibble wider than its file's lines, so a sentinel
    // shows whether the file held exactly the number of lines announced.
    logic [399:0] map_line      [MAX_MAP_LINES];
    logic [47:0]  expect_line   [MAX_EXPECT];
    logic [23:0]  template_line [MAX_TEMPLATES + 1];
    logic [51:0]  config_line   [MAX_CONFIG];
    logic [35:0]  counter_line  [5];
    logic [35:0]  count_line    [6];

    string case_name = "";
    int    n_maps        = 0;
    int    n_expect      = 0;
    int    n_templates   = 0;
    int    n_config      = 0;
    int    n_bunches     = 0;
    bit    case_back_to_back = 1'b0;

    task automatic check_length(input string file, input int count, input bit last_ok, input bit next_free);
        if (!last_ok || !next_free) fail($sformatf("%s/%s does not hold the %0d lines that counts.hex announces", case_name, file, count));
    endtask

    task automatic load_case(input string name);
        string dir;
        int    first_valid;
        int    last_valid;
        int    idle_inside;

        dir       = {"tests/cases/", name, "/"};
        case_name = name;

        foreach (count_line[i]) count_line[i] = '1;
        $readmemh({dir, "counts.hex"}, count_line);
        foreach (count_line[i]) begin
            if (count_line[i][35:32] != 4'h0) begin
                fail($sformatf("cannot read %scounts.hex", dir));
                $display("BENCH FAIL: missing test vectors");
                $finish;
            end
        end
        n_maps      = int'(count_line[0][31:0]);
        n_expect    = int'(count_line[1][31:0]);
        n_templates = int'(count_line[2][31:0]);
        n_config    = int'(count_line[3][31:0]);
        n_bunches   = int'(count_line[5][31:0]);
        if (n_maps > MAX_MAP_LINES || n_expect > MAX_EXPECT || n_templates > MAX_TEMPLATES || n_config > MAX_CONFIG
            || count_line[4][31:0] != 32'd5 || n_expect != 2 * n_bunches) begin
            fail($sformatf("%scounts.hex is out of range: %0d %0d %0d %0d %0d %0d", dir,
                           n_maps, n_expect, n_templates, n_config, count_line[4][31:0], n_bunches));
            $display("BENCH FAIL: bad test vectors");
            $finish;
        end

        foreach (map_line[i]) map_line[i] = '1;
        foreach (expect_line[i]) expect_line[i] = '1;
        foreach (template_line[i]) template_line[i] = '1;
        foreach (config_line[i]) config_line[i] = '1;
        foreach (counter_line[i]) counter_line[i] = '1;
        if (n_maps > 0) $readmemh({dir, "maps.hex"}, map_line);
        if (n_expect > 0) $readmemh({dir, "expect.hex"}, expect_line);
        if (n_templates > 0) $readmemh({dir, "templates.hex"}, template_line);
        if (n_config > 0) $readmemh({dir, "config.hex"}, config_line);
        $readmemh({dir, "counters.hex"}, counter_line);

        if (n_maps > 0)
            check_length("maps.hex", n_maps, map_line[n_maps - 1][399:397] == 3'b000,
                         n_maps == MAX_MAP_LINES || map_line[n_maps] == '1);
        if (n_expect > 0)
            check_length("expect.hex", n_expect, expect_line[n_expect - 1][47:44] == 4'h0,
                         n_expect == MAX_EXPECT || expect_line[n_expect][47:44] == 4'hF);
        if (n_templates > 0)
            check_length("templates.hex", n_templates, template_line[n_templates - 1][23:20] == 4'h0,
                         template_line[n_templates][23:20] == 4'hF);
        if (n_config > 0)
            check_length("config.hex", n_config, config_line[n_config - 1][51:48] == 4'h0,
                         n_config == MAX_CONFIG || config_line[n_config][51:48] == 4'hF);
        check_length("counters.hex", 5, counter_line[4][35:32] == 4'h0, 1'b1);

        first_valid = n_maps;
        last_valid  = -1;
        idle_inside = 0;
        for (int i = 0; i < n_maps; i++) begin
            if (map_line[i][396]) begin
                if (first_valid == n_maps) first_valid = i;
                last_valid = i;
            end
        end
        for (int i = first_valid; i <= last_valid; i++) if (!map_line[i][396]) idle_inside++;
        case_back_to_back = last_valid > first_valid && idle_inside == 0;

        $display("case %s: %0d map cycles, %0d bunches, %0d template keys, %0d register writes",
                 name, n_maps, n_bunches, n_templates, n_config);
    endtask

    // ========================================================================
    // Register mirror
    // ========================================================================

    logic [31:0] control_mirror = '0;
    settings_t   cfg;
    logic [7:0]  table_mirror [1024];
    bit          table_known  [1024];

    function automatic logic [31:0] write_mask(input logic [13:0] addr);
        case (addr)
            ADDR_CONTROL: return 32'h0000_0031;
            ADDR_NOISE:   return 32'h03FF_03FF;
            ADDR_LOOPER:  return 32'h0000_0F1F;
            ADDR_ZWINDOW: return 32'h0000_0F0F;
            ADDR_RULE0,
            ADDR_RULE1,
            ADDR_RULE2,
            ADDR_RULE3:   return 32'h801F_071F;
            default:      return 32'h0000_0000;
        endcase
    endfunction

    function automatic bit is_rw(input logic [13:0] addr);
        return write_mask(addr) != 32'h0;
    endfunction

    function automatic settings_t reset_settings();
        settings_t s;
        s.noise   = 32'h03FF_03FF;
        s.looper  = 32'h0000_0F1F;
        s.zwindow = 32'h0000_0B00;
        s.rule    = '0;
        return s;
    endfunction

    task automatic mirror_reset();
        control_mirror = '0;
        cfg            = reset_settings();
    endtask

    task automatic mirror_write(input logic [13:0] addr, input logic [31:0] data);
        logic [31:0] value;
        value = data & write_mask(addr);
        case (addr)
            ADDR_CONTROL: control_mirror = value;
            ADDR_NOISE:   cfg.noise      = value;
            ADDR_LOOPER:  cfg.looper     = value;
            ADDR_ZWINDOW: cfg.zwindow    = value;
            ADDR_RULE0:   cfg.rule[0]    = value;
            ADDR_RULE1:   cfg.rule[1]    = value;
            ADDR_RULE2:   cfg.rule[2]    = value;
            ADDR_RULE3:   cfg.rule[3]    = value;
            default: ;
        endcase
    endtask

    function automatic logic [31:0] mirror_value(input logic [13:0] addr);
        case (addr)
            ADDR_CONTROL: return control_mirror;
            ADDR_NOISE:   return cfg.noise;
            ADDR_LOOPER:  return cfg.looper;
            ADDR_ZWINDOW: return cfg.zwindow;
            ADDR_RULE0:   return cfg.rule[0];
            ADDR_RULE1:   return cfg.rule[1];
            ADDR_RULE2:   return cfg.rule[2];
            ADDR_RULE3:   return cfg.rule[3];
            default:      return 32'h0;
        endcase
    endfunction

    // ========================================================================
    // Result prediction under changed settings
    // ========================================================================

    // Rebuilds both words of a bunch from the words expected under base
    // settings. Only changes whose effect the words themselves reveal can be
    // derived: noise limits, rules, an empty z window, and looper count
    // limits of 0 or of 16 and above. Returns 0 for any other change.
    function automatic bit derive_words(input logic [31:0] word0, input logic [31:0] word1,
                                        input settings_t base, input settings_t now,
                                        output logic [31:0] new_word0, output logic [31:0] new_word1);
        logic [3:0][2:0] tracks;
        logic [3:0][2:0] wides;
        logic [3:0]      looper_flag;
        logic [9:0]      pixel_count;
        logic [9:0]      seed_total;
        int              track_total;
        int              wide_total;
        int              sectors_hit;
        logic            noise_veto;
        logic            looper_veto;
        logic [3:0]      rule_pass;
        logic [3:0]      sector_tracks;

        new_word0 = word0;
        new_word1 = word1;
        pixel_count = word0[9:0];
        seed_total  = word0[19:10];
        for (int s = 0; s < 4; s++) begin
            tracks[s]      = word1[8 * s +: 3];
            wides[s]       = word1[8 * s + 3 +: 3];
            looper_flag[s] = word1[8 * s + 6];
        end

        if (now.zwindow != base.zwindow) begin
            if (now.zwindow[3:0] <= now.zwindow[11:8]) return 1'b0;
            tracks = '0;
        end

        if (now.looper[11:8] != base.looper[11:8]) return 1'b0;
        if (now.looper[4:0] == base.looper[4:0])   looper_veto = word0[21];
        else if (now.looper[4:0] == 5'd0)          looper_veto = |looper_flag;
        else if (now.looper[4:0] >= 5'd16)         looper_veto = 1'b0;
        else return 1'b0;

        track_total = 0;
        wide_total  = 0;
        sectors_hit = 0;
        for (int s = 0; s < 4; s++) begin
            track_total += int'(tracks[s]);
            wide_total  += int'(wides[s]);
            sector_tracks[s] = tracks[s] != 3'd0;
            if (tracks[s] != 3'd0) sectors_hit++;
        end

        noise_veto = seed_total > now.noise[9:0] || pixel_count > now.noise[25:16];
        for (int r = 0; r < 4; r++) begin
            rule_pass[r] = now.rule[r][31]
                        && track_total >= int'(now.rule[r][4:0])
                        && sectors_hit >= int'(now.rule[r][10:8])
                        && wide_total  >= int'(now.rule[r][20:16]);
        end

        new_word0 = {sector_tracks, word0[27], (|rule_pass) && !noise_veto && !looper_veto, rule_pass,
                     looper_veto, noise_veto, seed_total, pixel_count};
        for (int s = 0; s < 4; s++) new_word1[8 * s +: 3] = tracks[s];
        return 1'b1;
    endfunction

    bit             settings_tracking = 1'b0;
    settings_t      tracking_base;
    setting_write_t setting_log[$];

    // ========================================================================
    // Map driver and pairing model
    // ========================================================================

    bit          pairing_on      = 1'b0;
    bit          pend_valid      = 1'b0;
    logic [11:0] pend_bcid       = '0;
    logic [3:0]  pend_sectors    = '0;
    int          framing_model   = 0;
    int          expect_next     = 0;
    int          paired_bunches  = 0;
    int          first_e0        = 0;
    int          last_e0         = 0;
    bit          streaming       = 1'b0;
    bunch_t      flight_q[$];

    function automatic logic [3:0] sectors_of(input logic [383:0] data);
        logic [3:0] hit;
        for (int s = 0; s < 4; s++) hit[s] = |data[96 * s +: 96];
        return hit;
    endfunction

    function automatic logic [2:0] sector_code(input logic [3:0] hit);
        case (hit)
            4'b0000: return 3'd7;
            4'b0001: return 3'd0;
            4'b0010: return 3'd1;
            4'b0100: return 3'd2;
            4'b1000: return 3'd3;
            default: return 3'd4;
        endcase
    endfunction

    task automatic pairing_reset();
        pend_valid     = 1'b0;
        framing_model  = 0;
        expect_next    = 0;
        paired_bunches = 0;
    endtask

    task automatic complete_bunch(input logic [11:0] bcid, input logic [3:0] hit, input int edge_index);
        bunch_t bunch;

        if (expect_next + 1 >= n_expect) begin
            fail($sformatf("case %s: the maps pair into more bunches than expect.hex holds (bcid %03h)", case_name, bcid));
            return;
        end
        if (expect_line[expect_next][43:32] != bcid || expect_line[expect_next + 1][43:32] != bcid)
            fail($sformatf("case %s: bunch %0d pairs with bcid %03h, expect.hex gives %03h", case_name,
                           paired_bunches, bcid, expect_line[expect_next][43:32]));
        bunch.e0     = edge_index;
        bunch.bcid   = bcid;
        bunch.word0  = expect_line[expect_next][31:0];
        bunch.word1  = expect_line[expect_next + 1][31:0];
        bunch.sector = sector_code(hit);
        flight_q.push_back(bunch);
        expect_next += 2;
        paired_bunches++;
        if (paired_bunches == 1) first_e0 = edge_index;
        last_e0 = edge_index;
    endtask

    // section 2.2, one decision per sampled cycle
    task automatic pair_step(input logic valid, input logic [11:0] bcid, input logic [383:0] data, input int edge_index);
        if (!pend_valid) begin
            if (valid) begin
                pend_valid   = 1'b1;
                pend_bcid    = bcid;
                pend_sectors = sectors_of(data);
            end
        end else if (valid && bcid == pend_bcid) begin
            complete_bunch(bcid, pend_sectors | sectors_of(data), edge_index);
            pend_valid = 1'b0;
        end else if (valid) begin
            framing_model++;
            pend_bcid    = bcid;
            pend_sectors = sectors_of(data);
        end else begin
            framing_model++;
            pend_valid = 1'b0;
        end
    endtask

    task automatic drive_map(input logic valid, input logic [11:0] bcid, input logic [383:0] data);
        @(negedge clk_core);
        map_valid = valid;
        map_bcid  = bcid;
        map_data  = data;
        if (pairing_on) pair_step(valid, bcid, data, core_edge + 1);
    endtask

    task automatic drive_idle(input int cycles);
        repeat (cycles) drive_map(1'b0, 12'h000, '0);
    endtask

    task automatic play_maps(input int first, input int count);
        for (int i = first; i < first + count; i++) begin
            drive_map(map_line[i][396], map_line[i][395:384], map_line[i][383:0]);
            streaming = paired_bunches > 0 && core_edge > first_e0 + 2;
        end
        streaming = 1'b0;
        drive_idle(1);
    endtask

    // random traffic that no result may come from
    task automatic play_noise(input int cycles);
        logic [383:0] data;
        for (int i = 0; i < cycles; i++) begin
            for (int w = 0; w < 12; w++) data[32 * w +: 32] = next_random();
            drive_map(1'b1, 12'(i / 2), data);
        end
        drive_idle(1);
    endtask

    // ========================================================================
    // Result monitor
    // ========================================================================

    bit              monitor_on      = 1'b0;
    bit              word1_due       = 1'b0;
    bunch_t          word1_bunch;
    logic [3:0]      word1_match     = '0;
    logic [3:0][31:0] word1_choice;
    int              word1_choices   = 0;
    logic [31:0]     word1_seen0     = '0;
    bit              cut_active      = 1'b0;
    int              cut_edge        = 0;

    int              latency_min     = 1 << 30;
    int              latency_max     = -1;
    int              latency_count   = 0;
    int              sector_min      [5];
    int              sector_max      [5];
    int              sector_count    [5];
    int              first_word1     = 0;
    int              last_word1      = 0;
    int              word1_count     = 0;

    int              seen_bunches    = 0;
    int              seen_accepts    = 0;
    int              seen_noise      = 0;
    int              seen_looper     = 0;
    int              ambiguous       = 0;
    int              changed         = 0;

    initial begin
        foreach (sector_count[i]) begin
            sector_min[i]   = 1 << 30;
            sector_max[i]   = -1;
            sector_count[i] = 0;
        end
    end

    task automatic seen_reset();
        seen_bunches = 0;
        seen_accepts = 0;
        seen_noise   = 0;
        seen_looper  = 0;
    endtask

    // Candidate words of a bunch: the vectors' own, or under tracked register
    // writes every setting that its E10 snapshot may have taken.
    task automatic candidates(input bunch_t bunch, output logic [3:0][31:0] word0, output logic [3:0][31:0] word1,
                              output int count);
        settings_t options [$];
        int        snapshot;

        count = 0;
        word0 = '0;
        word1 = '0;
        if (!settings_tracking) begin
            word0[0] = bunch.word0;
            word1[0] = bunch.word1;
            count    = 1;
            return;
        end

        snapshot = int'(bunch.e0) + 10;
        options.push_back(tracking_base);
        foreach (setting_log[i]) begin
            if (setting_log[i].end_edge != '1 && int'(setting_log[i].end_edge) + 1 < snapshot) begin
                options.delete();
                options.push_back(setting_log[i].after);
            end else if (int'(setting_log[i].start_edge) < snapshot) begin
                options.push_back(setting_log[i].after);
            end
        end
        if (options.size() > 4) begin
            fail("bench: more than four settings overlap one snapshot; space the writes further apart");
            options = options[0:3];
        end
        if (options.size() > 1) ambiguous++;
        foreach (options[i]) begin
            if (!derive_words(bunch.word0, bunch.word1, tracking_base, options[i], word0[count], word1[count]))
                fail("bench: a tracked setting cannot be derived from the vectors");
            count++;
        end
    endtask

    task automatic record_latency(input int latency, input logic [2:0] sector);
        int index;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        latency_count++;
        if (sector <= 3'd4) begin
            index = int'(sector);
            sector_min[index] = latency < sector_min[index] ? latency : sector_min[index];
            sector_max[index] = latency > sector_max[index] ? latency : sector_max[index];
            sector_count[index]++;
        end
    endtask

    task automatic check_result_port();
        int               edge_index;
        bunch_t           head;
        logic [3:0][31:0] choice0;
        logic [3:0][31:0] choice1;
        int               choices;
        logic [3:0]       match;
        int               latency;

        edge_index = core_edge;

        // Section 8.1: the result register still loads at edge j and is
        // cleared at edge j+1, so every word due up to edge j must appear.
        if (cut_active && edge_index > cut_edge) begin
            foreach (flight_q[i])
                if (int'(flight_q[i].e0) + LATENCY - 1 <= cut_edge)
                    fail($sformatf("bunch %03h: result word 0 due at edge %0d, before the core reset took effect, is missing",
                                   flight_q[i].bcid, int'(flight_q[i].e0) + LATENCY - 1));
            flight_q.delete();
            word1_due  = 1'b0;
            cut_active = 1'b0;
            seen_reset();
        end

        if (word1_due) begin
            word1_due = 1'b0;
            if (result_valid) begin
                match = '0;
                for (int c = 0; c < word1_choices; c++)
                    if (word1_match[c] && result_word == word1_choice[c]) match[c] = 1'b1;
                if (result_bcid != word1_bunch.bcid)
                    fail($sformatf("bunch %03h: result word 1 carries bcid %03h", word1_bunch.bcid, result_bcid));
                if (match == '0)
                    fail($sformatf("bunch %03h (E0 at edge %0d): result word 1 expected %08h, got %08h",
                                   word1_bunch.bcid, word1_bunch.e0, word1_choice[0], result_word));
                if (settings_tracking && (word1_seen0 != word1_bunch.word0 || result_word != word1_bunch.word1)) changed++;
                latency = edge_index - int'(word1_bunch.e0);
                if (latency != LATENCY)
                    fail($sformatf("bunch %03h: latency %0d core cycles, specified %0d", word1_bunch.bcid, latency, LATENCY));
                record_latency(latency, word1_bunch.sector);
                if (word1_count == 0) first_word1 = edge_index;
                last_word1 = edge_index;
                word1_count++;
                return;
            end
            fail($sformatf("bunch %03h: result word 1 missing one cycle after word 0", word1_bunch.bcid));
        end

        if (result_valid) begin
            if (flight_q.size() == 0) begin
                fail($sformatf("unexpected result word %08h with bcid %03h", result_word, result_bcid));
                return;
            end
            head = flight_q.pop_front();
            if (result_bcid != head.bcid)
                fail($sformatf("result word 0 carries bcid %03h, expected %03h", result_bcid, head.bcid));
            candidates(head, choice0, choice1, choices);
            match = '0;
            for (int c = 0; c < choices; c++)
                if (result_word == choice0[c]) match[c] = 1'b1;
            if (match == '0) begin
                if (choices > 1)
                    fail($sformatf("bunch %03h (E0 at edge %0d): result word 0 expected %08h or %08h, got %08h",
                                   head.bcid, head.e0, choice0[0], choice0[choices - 1], result_word));
                else
                    fail($sformatf("bunch %03h (E0 at edge %0d): result word 0 expected %08h, got %08h",
                                   head.bcid, head.e0, choice0[0], result_word));
                match = '1;
            end
            word1_due     = 1'b1;
            word1_bunch   = head;
            word1_match   = match;
            word1_choice  = choice1;
            word1_choices = choices;
            word1_seen0   = result_word;
            seen_bunches++;
            if (result_word[26]) seen_accepts++;
            if (result_word[20]) seen_noise++;
            if (result_word[21]) seen_looper++;
            return;
        end

        if (result_word != 32'h0 || result_bcid != 12'h0)
            fail($sformatf("result_word %08h and result_bcid %03h while result_valid is 0", result_word, result_bcid));
        if (!cut_active && flight_q.size() > 0 && edge_index > int'(flight_q[0].e0) + RESULT_TIMEOUT) begin
            head = flight_q.pop_front();
            fail($sformatf("no result for bunch %03h (E0 at edge %0d)", head.bcid, head.e0));
        end
    endtask

    always @(negedge clk_core) begin
        if (monitor_on) check_result_port();
    end

    task automatic wait_drained();
        int guard;
        guard = 0;
        while ((flight_q.size() > 0 || word1_due) && guard < 4 * RESULT_TIMEOUT) begin
            @(negedge clk_core);
            guard++;
        end
        if (guard >= 4 * RESULT_TIMEOUT) fail("results did not drain");
        repeat (4) @(negedge clk_core);
    endtask

    // ========================================================================
    // AHB-Lite bus: master, a second slave and the HREADY multiplexer
    // ========================================================================

    logic       other_sel       = 1'b0;
    logic [7:0] other_wait_load = '0;
    logic [7:0] other_wait      = '0;
    logic       dut_phase       = 1'b0;
    logic       dut_phase_live  = 1'b0;
    logic       other_phase     = 1'b0;
    logic       phase_is_read   = 1'b0;

    assign hready = dut_phase ? hreadyout : (other_phase ? (other_wait == 8'd0) : 1'b1);

    // Bus signals are taken 2 ns after the falling edge, where the master
    // has settled them and the slave's outputs are stable, and applied at
    // the rising edge. No process then depends on the order of evaluation
    // at a clock edge, on RTL or on a netlist.
    logic       next_ready      = 1'b1;
    logic       next_select     = 1'b0;
    logic       next_live       = 1'b0;
    logic       next_other      = 1'b0;
    logic [7:0] next_other_wait = '0;
    logic       next_write      = 1'b0;

    // slave response rules of section 7.1
    bit   ahb_check_on = 1'b0;
    logic error_first  = 1'b0;

    always @(negedge hclk) begin
        #2;
        next_ready      = hready;
        next_select     = hsel;
        next_live       = hsel && htrans[1];
        next_other      = other_sel && htrans[1];
        next_other_wait = other_wait_load;
        next_write      = hwrite;
        if (ahb_check_on && hresetn) begin
            if (!dut_phase_live) begin
                if (!hreadyout || hresp)
                    fail($sformatf("slave shows hreadyout %0b hresp %0b outside an accepted transfer", hreadyout, hresp));
                if (hrdata != 32'h0)
                    fail($sformatf("hrdata %08h outside the last cycle of a read", hrdata));
            end else begin
                if (error_first && !(hresp && hreadyout))
                    fail("ERROR response not followed by its second cycle");
                if (!error_first && hresp && hreadyout)
                    fail("one-cycle ERROR response");
                if (hrdata != 32'h0 && !(hreadyout && !hresp && phase_is_read))
                    fail($sformatf("hrdata %08h outside the last cycle of an OKAY read", hrdata));
            end
        end
        error_first = hresetn && dut_phase_live && hresp && !hreadyout;
    end

    // data phase owner
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dut_phase      <= 1'b0;
            dut_phase_live <= 1'b0;
            other_phase    <= 1'b0;
            other_wait     <= '0;
        end else if (next_ready) begin
            dut_phase      <= next_select;
            dut_phase_live <= next_live;
            other_phase    <= next_other;
            other_wait     <= next_other ? next_other_wait : 8'd0;
            phase_is_read  <= !next_write;
        end else if (other_wait != 8'd0) begin
            other_wait <= other_wait - 8'd1;
        end
    end

    xfer_t       xq[$];
    bit          wait_limit_on  = 1'b1;
    int          accepted_count = 0;
    logic [31:0] read_hwdata    = '0;

    function automatic xfer_t make_xfer(input logic [1:0] trans, input logic to_dut, input logic write,
                                        input logic [2:0] size, input logic [13:0] addr, input logic [31:0] wdata);
        xfer_t x;
        x             = '0;
        x.trans       = trans;
        x.to_dut      = to_dut;
        x.write       = write;
        x.size        = size;
        x.addr        = addr;
        x.wdata       = wdata;
        return x;
    endfunction

    task automatic present(input int index);
        if (index < xq.size()) begin
            hsel            = xq[index].to_dut;
            other_sel       = !xq[index].to_dut;
            htrans          = xq[index].trans;
            hwrite          = xq[index].write;
            hsize           = xq[index].size;
            haddr           = xq[index].addr;
            other_wait_load = xq[index].other_waits;
        end else begin
            hsel            = 1'b0;
            other_sel       = 1'b0;
            htrans          = TRANS_IDLE;
            hwrite          = 1'b0;
            hsize           = SIZE_WORD;
            haddr           = '0;
            other_wait_load = '0;
        end
    endtask

    task automatic abandon(input int from);
        for (int i = from; i < xq.size(); i++) if (!xq[i].done) xq[i].aborted = 1'b1;
        present(xq.size());
        hwdata = '0;
    endtask

    // Runs every transfer of xq with pipelined address and data phases.
    // Signals change at the falling edge of hclk and the bus is sampled 1 ns
    // later, which is what the next rising edge will see.
    task automatic ahb_run(input bit now);
        int          next_index;
        int          data_index;
        int          stall;
        logic        ready_seen;
        logic        resp_seen;
        logic [31:0] rdata_seen;
        logic        reset_seen;

        next_index = 0;
        data_index = -1;
        stall      = 0;
        if (!now) @(negedge hclk);
        if (!hresetn) begin
            abandon(0);
            return;
        end
        present(next_index);
        forever begin
            #1;
            ready_seen = hready;
            resp_seen  = hresp;
            rdata_seen = hrdata;
            reset_seen = !hresetn;
            @(negedge hclk);
            if (reset_seen || !hresetn) begin
                abandon(0);
                return;
            end
            if (ready_seen) begin
                if (data_index >= 0) begin
                    xq[data_index].resp      = resp_seen;
                    xq[data_index].rdata     = rdata_seen;
                    xq[data_index].done      = 1'b1;
                    xq[data_index].done_edge = core_edge;
                    if (wait_limit_on && xq[data_index].to_dut && xq[data_index].trans[1]
                        && int'(xq[data_index].waits) + 1 > ACCESS_CYCLES)
                        fail($sformatf("access to %04h took %0d hclk cycles", xq[data_index].addr, xq[data_index].waits + 1));
                end
                if (next_index < xq.size()) begin
                    data_index = next_index;
                    xq[data_index].accept_edge = core_edge;
                    next_index++;
                    accepted_count++;
                end else begin
                    data_index = -1;
                end
                hwdata = (data_index < 0) ? 32'h0 : xq[data_index].write ? xq[data_index].wdata : read_hwdata;
                present(next_index);
                stall = 0;
                if (data_index < 0) return;
            end else begin
                if (data_index >= 0) xq[data_index].waits++;
                stall++;
                if (stall > ACCESS_TIMEOUT) begin
                    fail($sformatf("AHB transfer to %04h hangs", data_index >= 0 ? xq[data_index].addr : haddr));
                    abandon(0);
                    return;
                end
            end
        end
    endtask

    task automatic ahb_single(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit now, output logic resp, output logic [31:0] rdata);
        xq.delete();
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, write, size, addr, wdata));
        ahb_run(now);
        resp  = xq[0].resp;
        rdata = xq[0].rdata;
        if (xq[0].aborted) resp = 1'b1;
    endtask

    task automatic write_reg(input logic [13:0] addr, input logic [31:0] data);
        logic        resp;
        logic [31:0] rdata;
        ahb_single(1'b1, addr, data, SIZE_WORD, 1'b0, resp, rdata);
        if (resp) fail($sformatf("write of %08h to %04h ended with ERROR", data, addr));
        else mirror_write(addr, data);
    endtask

    task automatic read_reg(input logic [13:0] addr, output logic [31:0] data);
        logic resp;
        ahb_single(1'b0, addr, 32'h0, SIZE_WORD, 1'b0, resp, data);
        if (resp) fail($sformatf("read of %04h ended with ERROR", addr));
    endtask

    task automatic expect_reg(input logic [13:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_reg(addr, data);
        if (data != expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, expected));
    endtask

    task automatic expect_error(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size, input string what);
        logic        resp;
        logic [31:0] rdata;
        ahb_single(write, addr, wdata, size, 1'b0, resp, rdata);
        if (!resp) fail($sformatf("%s: %0s of %04h (size %0d) ended OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
        if (rdata != 32'h0) fail($sformatf("%s: refused read of %04h returned %08h", what, addr, rdata));
    endtask

    // ========================================================================
    // Register and table procedures
    // ========================================================================

    localparam int N_CONFIG_REGS = 8;
    logic [13:0] config_regs [N_CONFIG_REGS] = '{ADDR_CONTROL, ADDR_NOISE, ADDR_LOOPER, ADDR_ZWINDOW,
                                                 ADDR_RULE0, ADDR_RULE1, ADDR_RULE2, ADDR_RULE3};
    logic [13:0] counter_regs [5] = '{ADDR_BUNCHES, ADDR_ACCEPTS, ADDR_NOISE_V, ADDR_LOOPER_V, ADDR_FRAMING};

    task automatic check_config(input string what);
        foreach (config_regs[i]) expect_reg(config_regs[i], mirror_value(config_regs[i]), what);
        expect_reg(ADDR_COMMAND, 32'h0, what);
    endtask

    task automatic check_counters(input logic [31:0] bunches, input logic [31:0] accepts, input logic [31:0] noise,
                                  input logic [31:0] looper, input logic [31:0] framing, input string what);
        logic [31:0] expected [5];
        expected = '{bunches, accepts, noise, looper, framing};
        foreach (counter_regs[i]) expect_reg(counter_regs[i], expected[i], what);
    endtask

    task automatic apply_config();
        for (int i = 0; i < n_config; i++) begin
            if (config_line[i][47:32] == {2'b00, ADDR_CONTROL})
                fail($sformatf("case %s writes CONTROL in config.hex", case_name));
            write_reg(config_line[i][45:32], config_line[i][31:0]);
        end
    endtask

    function automatic logic [13:0] template_addr(input logic [9:0] key);
        return ADDR_TEMPLATE | {2'b00, key, 2'b00};
    endfunction

    // Keys that the table is known to hold already are not written again.
    task automatic write_templates(input int first, input int count);
        int          index;
        logic [9:0]  key;
        logic [7:0]  code;
        index = first;
        while (index < first + count) begin
            xq.delete();
            while (xq.size() < TEMPLATE_BATCH && index < first + count) begin
                key  = template_line[index][17:8];
                code = template_line[index][7:0];
                if (!table_known[key] || table_mirror[key] != code)
                    xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, template_addr(key), {24'h0, code}));
                index++;
            end
            if (xq.size() == 0) continue;
            ahb_run(1'b0);
            foreach (xq[j]) begin
                if (xq[j].resp) fail($sformatf("template write to %04h ended with ERROR", xq[j].addr));
                else begin
                    table_mirror[xq[j].addr[11:2]] = xq[j].wdata[7:0];
                    table_known[xq[j].addr[11:2]]  = 1'b1;
                end
            end
        end
    endtask

    task automatic set_copy(input int copy);
        write_reg(ADDR_CONTROL, (control_mirror & 32'h0000_0001) | (32'(copy) << 4));
    endtask

    // reads keys of one copy, in batches, against the mirror
    task automatic check_table(input int copy, input int first_key, input int count, input string what);
        int key;
        set_copy(copy);
        key = first_key;
        while (key < first_key + count) begin
            xq.delete();
            for (int j = 0; j < TEMPLATE_BATCH && key + j < first_key + count; j++)
                if (table_known[key + j])
                    xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, template_addr(10'(key + j)), 32'h0));
            key += TEMPLATE_BATCH;
            if (xq.size() == 0) continue;
            ahb_run(1'b0);
            foreach (xq[j]) begin
                if (xq[j].resp)
                    fail($sformatf("%s: template read of key %03h in copy %0d ended with ERROR", what, xq[j].addr[11:2], copy));
                else if (xq[j].rdata != {24'h0, table_mirror[xq[j].addr[11:2]]})
                    fail($sformatf("%s: copy %0d key %03h reads %08h, expected %02h", what, copy, xq[j].addr[11:2],
                                   xq[j].rdata, table_mirror[xq[j].addr[11:2]]));
            end
        end
    endtask

    task automatic check_case_keys(input int copy, input string what);
        set_copy(copy);
        for (int i = 0; i < n_templates; i += TEMPLATE_BATCH) begin
            xq.delete();
            for (int j = i; j < i + TEMPLATE_BATCH && j < n_templates; j++)
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, template_addr(template_line[j][17:8]), 32'h0));
            ahb_run(1'b0);
            foreach (xq[j]) begin
                if (xq[j].resp || xq[j].rdata != {24'h0, table_mirror[xq[j].addr[11:2]]})
                    fail($sformatf("%s: copy %0d key %03h reads %08h (resp %0b), expected %02h", what, copy,
                                   xq[j].addr[11:2], xq[j].rdata, xq[j].resp, table_mirror[xq[j].addr[11:2]]));
            end
        end
    endtask

    // ========================================================================
    // Resets and run control
    // ========================================================================

    task automatic reset_both();
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        mirror_reset();
        repeat (8) @(negedge clk_core);
        monitor_on = 1'b1;
        repeat (12) @(negedge clk_core);
        @(negedge hclk);
        hresetn      = 1'b1;
        ahb_check_on = 1'b1;
        repeat (3) @(negedge hclk);
        #(3.3);
        rst_core_n = 1'b1;
        repeat (24) @(negedge hclk);
        seen_reset();
    endtask

    // core reset between cases, with no traffic and no access
    task automatic core_reset_quiet();
        rst_core_n = 1'b0;
        mirror_reset();
        pairing_on = 1'b0;
        repeat (12) @(negedge clk_core);
        #(2.1);
        rst_core_n = 1'b1;
        repeat (24) @(negedge hclk);
        seen_reset();
    endtask

    task automatic start_run();
        write_reg(ADDR_CONTROL, control_mirror | 32'h1);
        pairing_reset();
        pairing_on = 1'b1;
        expect_reg(ADDR_STATUS, 32'h1, "STATUS after RUN was set");
    endtask

    task automatic stop_run();
        logic [31:0] status;
        int          polls;
        write_reg(ADDR_CONTROL, control_mirror & 32'hFFFF_FFFE);
        polls  = 0;
        status = 32'h2;
        while (status[1] && polls < 20) begin
            read_reg(ADDR_STATUS, status);
            if (status[0]) fail("STATUS.RUN reads 1 after RUN was cleared");
            if (status[31:2] != 30'h0) fail($sformatf("STATUS reads %08h", status));
            polls++;
        end
        if (status[1]) fail("STATUS.BUSY stays 1 after RUN was cleared");
        pairing_on = 1'b0;
    endtask

    task automatic check_case_done();
        if (paired_bunches != n_bunches)
            fail($sformatf("case %s: %0d bunches paired, the vectors announce %0d", case_name, paired_bunches, n_bunches));
        if (expect_next != n_expect)
            fail($sformatf("case %s: %0d of %0d expected words used", case_name, expect_next, n_expect));
    endtask

    // counters against the vectors, and the vectors against the words seen
    task automatic check_case_counters();
        if (seen_bunches != int'(counter_line[0][31:0]) || seen_accepts != int'(counter_line[1][31:0])
            || seen_noise != int'(counter_line[2][31:0]) || seen_looper != int'(counter_line[3][31:0])
            || framing_model != int'(counter_line[4][31:0]))
            fail($sformatf("case %s: counters.hex %0d %0d %0d %0d %0d disagree with the results and pairing seen: %0d %0d %0d %0d %0d",
                           case_name, counter_line[0][31:0], counter_line[1][31:0], counter_line[2][31:0],
                           counter_line[3][31:0], counter_line[4][31:0],
                           seen_bunches, seen_accepts, seen_noise, seen_looper, framing_model));
        check_counters(counter_line[0][31:0], counter_line[1][31:0], counter_line[2][31:0], counter_line[3][31:0],
                       counter_line[4][31:0], {"counters after case ", case_name});
    endtask

    // one whole case from a reset core
    task automatic run_case(input string name);
        load_case(name);
        write_templates(0, n_templates);
        apply_config();
        start_run();
        play_maps(0, n_maps);
        wait_drained();
        stop_run();
        check_case_done();
        check_case_counters();
    endtask

    // ========================================================================
    // Counter reads while counting
    // ========================================================================

    int clear_low  [5] = '{0, 0, 0, 0, 0};
    int clear_high [5] = '{0, 0, 0, 0, 0};

    function automatic int observed(input int index);
        case (index)
            0:       return seen_bunches;
            1:       return seen_accepts;
            2:       return seen_noise;
            3:       return seen_looper;
            default: return framing_model;
        endcase
    endfunction

    task automatic clear_bounds_reset();
        foreach (clear_low[i]) begin
            clear_low[i]  = 0;
            clear_high[i] = 0;
        end
    endtask

    // The clear executes somewhere between the two snapshots.
    task automatic clear_counters();
        int prior [5];
        foreach (prior[i]) prior[i] = observed(i);
        write_reg(ADDR_COMMAND, 32'h1);
        @(negedge clk_core);
        foreach (clear_low[i]) begin
            clear_low[i]  = prior[i];
            clear_high[i] = observed(i);
        end
    endtask

    task automatic read_counter_bounded(input int index, input string what);
        int          low;
        int          high;
        logic [31:0] value;
        low = observed(index) - clear_high[index];
        read_reg(counter_regs[index], value);
        @(negedge clk_core);
        high = observed(index) - clear_low[index];
        if (low < 0) low = 0;
        if (int'(value) < low || int'(value) > high)
            fail($sformatf("%s: counter %04h reads %0d, expected %0d to %0d", what, counter_regs[index], value, low, high));
    endtask

    // reads counters and STATUS in turn until the traffic ends, with one
    // clear once clear_at bunches have been driven
    task automatic poll_counters(input string what, input int clear_at);
        int          turn;
        logic [31:0] status;
        bit          busy_known;
        bit          cleared;
        turn    = 0;
        cleared = 1'b0;
        @(negedge hclk);
        while (!streaming) @(negedge hclk);
        while (streaming) begin
            if (clear_at >= 0 && !cleared && paired_bunches >= clear_at) begin
                clear_counters();
                cleared = 1'b1;
            end else if (turn % 6 == 5) begin
                busy_known = case_back_to_back && streaming;
                read_reg(ADDR_STATUS, status);
                if (status[0] != 1'b1) fail($sformatf("%s: STATUS reads %08h while running", what, status));
                if (busy_known && streaming && status != 32'h3)
                    fail($sformatf("%s: STATUS reads %08h during back-to-back bunches", what, status));
            end else begin
                read_counter_bounded(turn % 6, what);
            end
            turn++;
        end
        if (clear_at >= 0 && !cleared) fail("bench: the clear while counting was never made");
        $display("%s: %0d counter and STATUS reads while bunches ran", what, turn);
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic test_workload();
        real cycles_per_bunch;
        reset_both();
        run_case("workload");
        if (!case_back_to_back) fail("case workload is not back to back, so it cannot measure throughput");
        if (word1_count < 2) begin
            fail("workload produced too few results to measure throughput");
        end else begin
            cycles_per_bunch = real'(last_word1 - first_word1) / real'(word1_count - 1);
            $display("workload: %0d bunches, results from edge %0d to %0d", word1_count, first_word1, last_word1);
            $display("FIGURE cycles_per_bunch %0.3f", cycles_per_bunch);
        end
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    task automatic test_latency();
        reset_both();
        run_case("latency");
        for (int s = 0; s < 5; s++) begin
            if (sector_count[s] == 0) begin
                if (s < 4) fail($sformatf("case latency has no bunch with clusters in sector %0d alone", s));
                continue;
            end
            $display("latency %s: %0d bunches, %0d to %0d core cycles", s < 4 ? $sformatf("sector %0d", s) : "several sectors",
                     sector_count[s], sector_min[s], sector_max[s]);
            if (sector_min[s] != sector_max[s] || sector_min[s] != latency_min)
                fail($sformatf("latency of sector %0d differs from the other bunches", s));
        end
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================

    task automatic test_random();
        reset_both();
        load_case("random");
        write_templates(0, n_templates);
        apply_config();
        start_run();
        fork
            play_maps(0, n_maps);
            poll_counters("random", -1);
        join
        wait_drained();
        stop_run();
        check_case_done();
        check_case_counters();
    endtask

    // ========================================================================
    // Run: shapes, compactor and back-to-back cases
    // ========================================================================

    task automatic test_shapes();
        reset_both();
        run_case("shapes");
        core_reset_quiet();
        run_case("compactor");
        core_reset_quiet();
        run_case("backtoback");
    endtask

    // ========================================================================
    // Run: noise
    // ========================================================================

    task automatic test_noise();
        reset_both();
        run_case("noise");
    endtask

    // ========================================================================
    // Run: templates
    // ========================================================================

    task automatic test_templates();
        logic [9:0]  key;
        logic [7:0]  code;
        logic [7:0]  saved;
        logic        resp;
        logic [31:0] rdata;
        logic [9:0]  touched [$];

        reset_both();
        load_case("templates");
        if (n_templates != 1024) fail($sformatf("case templates lists %0d keys, not all 1024", n_templates));

        // load every key, read back every copy
        write_templates(0, n_templates);
        for (int copy = 0; copy < 4; copy++) check_table(copy, 0, 1024, "table after loading");

        // a write reaches all four copies whatever copy is selected
        set_copy(2);
        key   = 10'(random_range(0, 1023));
        saved = table_mirror[key];
        write_reg(template_addr(key), {24'h0, ~saved});
        table_mirror[key] = ~saved;
        for (int copy = 0; copy < 4; copy++) check_table(copy, int'(key), 1, "key written with copy 2 selected");
        write_reg(template_addr(key), {24'h0, saved});
        table_mirror[key] = saved;
        set_copy(0);

        // refused while RUN is 1 with no traffic
        apply_config();
        start_run();
        touched.push_back(10'h155);
        expect_error(1'b1, template_addr(10'h155), {24'h0, ~table_mirror[10'h155]}, SIZE_WORD, "template write while RUN is 1");
        expect_error(1'b0, template_addr(10'h155), 32'h0, SIZE_WORD, "template read while RUN is 1");
        for (int i = 0; i < 16; i++) begin
            key = 10'(random_range(0, 1023));
            touched.push_back(key);
            expect_error(1'b1, template_addr(key), {24'h0, ~table_mirror[key]}, SIZE_WORD, "template write while RUN is 1");
            expect_error(1'b0, template_addr(key), 32'h0, SIZE_WORD, "template read while RUN is 1");
        end

        // refused while bunches run; then RUN falls behind the last bunch
        // and a template write follows at once
        fork
            play_maps(0, n_maps);
            begin
                @(negedge hclk);
                while (!streaming) @(negedge hclk);
                while (paired_bunches < n_bunches - 16) begin
                    key = 10'(random_range(0, 1023));
                    touched.push_back(key);
                    expect_error(1'b1, template_addr(key), {24'h0, ~table_mirror[key]}, SIZE_WORD, "template write while running");
                    expect_error(1'b0, template_addr(key), 32'h0, SIZE_WORD, "template read while running");
                end
                while (paired_bunches < n_bunches) @(negedge hclk);
                key = 10'(random_range(0, 1023));
                touched.push_back(key);
                xq.delete();
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_CONTROL, 32'h0));
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, template_addr(key), {24'h0, ~table_mirror[key]}));
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_STATUS, 32'h0));
                ahb_run(1'b0);
                if (xq[0].resp) fail("RUN clear ended with ERROR");
                mirror_write(ADDR_CONTROL, 32'h0);
                if (xq[2].resp || xq[2].rdata[0])
                    fail($sformatf("STATUS reads %08h (resp %0b) after RUN fell", xq[2].rdata, xq[2].resp));
                $display("template write right behind the RUN clear: %0s", xq[1].resp ? "ERROR" : "OKAY");
                if (!xq[1].resp) table_mirror[key] = ~table_mirror[key];
            end
        join
        wait_drained();
        stop_run();
        check_case_done();
        check_case_counters();

        // nothing refused reached the table
        for (int copy = 0; copy < 4; copy++) begin
            set_copy(copy);
            foreach (touched[i]) begin
                read_reg(template_addr(touched[i]), rdata);
                if (rdata != {24'h0, table_mirror[touched[i]]})
                    fail($sformatf("copy %0d key %03h reads %08h after refused accesses, expected %02h", copy, touched[i],
                                   rdata, table_mirror[touched[i]]));
            end
        end
        set_copy(0);
        $display("templates: %0d keys of refused or late accesses checked in all four copies", touched.size());

        // accepted again once stopped
        key  = template_line[3][17:8];
        code = table_mirror[key] ^ 8'h5A;
        ahb_single(1'b1, template_addr(key), {24'h0, code}, SIZE_WORD, 1'b0, resp, rdata);
        if (resp) fail("template write after stopping ended with ERROR");
        table_mirror[key] = code;
        for (int copy = 0; copy < 4; copy++) check_table(copy, int'(key), 1, "key written after stopping");

        // dense maps on the loaded table, which the core reset keeps
        core_reset_quiet();
        run_case("dense");
    endtask

    // ========================================================================
    // Run: core reset alone
    // ========================================================================

    int release_edge = 0;

    // Case traffic until rst_core_n falls, random half-maps while it is low,
    // then one bunch whose half 0 is sampled at edge k+3 and more random
    // half-maps. RUN is 0 after the reset, so none of it may give a result.
    task automatic traffic_through_core_reset();
        int           target;
        logic [383:0] data;

        for (int i = 0; i < n_maps && rst_core_n; i++)
            drive_map(map_line[i][396], map_line[i][395:384], map_line[i][383:0]);
        forever begin
            @(negedge clk_core);
            target = core_edge + 1;
            for (int w = 0; w < 12; w++) data[32 * w +: 32] = next_random();
            if (release_edge == 0 || target < release_edge + 3) begin
                map_valid = target % 3 != 0;
                map_bcid  = 12'(target / 2);
                map_data  = data;
            end else if (target <= release_edge + 4) begin
                map_valid = 1'b1;
                map_bcid  = 12'h5A5;
                map_data  = data;
            end else if (target <= release_edge + 44) begin
                map_valid = 1'b1;
                map_bcid  = 12'(target / 2);
                map_data  = data;
            end else begin
                break;
            end
        end
        drive_idle(1);
    endtask

    // Edge j is the first rising edge after rst_core_n falls. Results due up
    // to edge j still appear, and none from edge j+1 until the case is
    // started again.
    task automatic assert_core_reset(input string what);
        rst_core_n = 1'b0;
        pairing_on = 1'b0;
        cut_active = 1'b1;
        cut_edge   = core_edge + 1;
        mirror_reset();
        $display("core reset %0s at edge %0d, after %0d bunches and %0d results", what, core_edge, paired_bunches, seen_bunches);
    endtask

    task automatic test_core_reset();
        logic [9:0]  key;
        logic [7:0]  old_code;
        logic [7:0]  new_code;
        logic        resp;
        logic [31:0] rdata;
        logic [31:0] rule2_value;
        int          accepted;

        reset_both();
        load_case("workload");
        write_templates(0, n_templates);

        // Reset during a template write: only that key may change. The reset
        // reaches the fabric side long before the acknowledge can, so the
        // write must end with ERROR.
        key      = template_line[0][17:8];
        old_code = table_mirror[key];
        new_code = old_code ^ 8'hC3;
        accepted = accepted_count;
        fork
            ahb_single(1'b1, template_addr(key), {24'h0, new_code}, SIZE_WORD, 1'b0, resp, rdata);
            begin
                wait (accepted_count == accepted + 1);
                #(HCLK_PERIOD * 1.5 + 0.7);
                rst_core_n = 1'b0;
                mirror_reset();
            end
        join
        if (!resp) fail("template write pending at the core reset ended OKAY");
        repeat (12) @(negedge clk_core);
        #(1.9);
        rst_core_n = 1'b1;
        repeat (24) @(negedge hclk);
        check_config("registers after a reset during a template write");
        for (int copy = 0; copy < 4; copy++) begin
            set_copy(copy);
            read_reg(template_addr(key), rdata);
            if (rdata != {24'h0, old_code} && rdata != {24'h0, new_code})
                fail($sformatf("key %03h in copy %0d reads %08h after a reset during its write", key, copy, rdata));
            if (copy == 0) table_mirror[key] = rdata[7:0];
            else if (rdata[7:0] != table_mirror[key])
                fail($sformatf("key %03h differs between copies after a reset during its write", key));
        end
        write_reg(template_addr(key), {24'h0, old_code});
        table_mirror[key] = old_code;
        for (int copy = 0; copy < 4; copy++) check_case_keys(copy, "case keys after a reset during a template write");
        set_copy(0);

        // traffic, a completed write, then a reset with a write pending
        apply_config();
        start_run();
        release_edge = 0;
        fork
            traffic_through_core_reset();
            begin
                while (paired_bunches < n_bunches / 3) @(negedge hclk);
                write_reg(ADDR_CONTROL, 32'h0000_0031);
                xq.delete();
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_CONTROL, 32'h0000_0011));
                accepted = accepted_count;
                fork
                    ahb_run(1'b0);
                    begin
                        wait (accepted_count == accepted + 1);
                        @(negedge hclk);
                        #(0.3);
                        assert_core_reset("with a write pending");
                    end
                join
                if (!xq[0].resp) fail("write pending at the core reset ended OKAY");

                // refused while the core is in reset
                repeat (4) @(negedge hclk);
                expect_error(1'b0, ADDR_NOISE, 32'h0, SIZE_WORD, "read during the core reset");
                expect_error(1'b1, ADDR_RULE1, 32'h8000_0101, SIZE_WORD, "write during the core reset");

                // A fabric reset while the core is still in reset: the
                // crossing cannot settle, so an access in the first hclk
                // cycle after it waits out the settling and ends with ERROR.
                fabric_reset_pulse(3.1);
                @(negedge hclk);
                hresetn       = 1'b1;
                wait_limit_on = 1'b0;
                ahb_single(1'b0, ADDR_NOISE, 32'h0, SIZE_WORD, 1'b1, resp, rdata);
                wait_limit_on = 1'b1;
                if (!resp) fail("read in the first hclk cycle after a fabric reset within a core reset ended OKAY");
                if (rdata != 32'h0) fail($sformatf("refused read after a fabric reset within a core reset returned %08h", rdata));
                $display("read in the first hclk cycle after a fabric reset within the core reset: ERROR after %0d wait cycles",
                         xq[0].waits);
                repeat (2) @(negedge hclk);

                // release with an access in the first hclk cycle
                @(negedge hclk);
                rst_core_n    = 1'b1;
                release_edge  = core_edge + 1;
                wait_limit_on = 1'b0;
                rule2_value   = 32'h0003_0102;
                ahb_single(1'b1, ADDR_RULE2, rule2_value, SIZE_WORD, 1'b1, resp, rdata);
                wait_limit_on = 1'b1;
                $display("write in the first hclk cycle after rst_core_n rose: %0s", resp ? "ERROR" : "OKAY");
                if (!resp) mirror_write(ADDR_RULE2, rule2_value);
                repeat (24) @(negedge hclk);
            end
        join

        // everything back at reset values, templates kept
        check_config("registers after the core reset");
        expect_reg(ADDR_STATUS, 32'h0, "STATUS after the core reset");
        check_counters(0, 0, 0, 0, 0, "counters after the core reset");
        check_case_keys(0, "case keys after the core reset");

        // reconfigure without reloading the table, replay the case and cut
        // it with a reset of the minimum width
        apply_config();
        start_run();
        release_edge = 0;
        fork
            traffic_through_core_reset();
            begin
                while (paired_bunches < n_bunches / 2) @(negedge clk_core);
                #(core_period * 0.37);
                assert_core_reset("of eight cycles");
                #(8.0 * core_period + 0.9);
                rst_core_n   = 1'b1;
                release_edge = core_edge + 1;
                repeat (24) @(negedge hclk);
            end
        join
        check_config("registers after the short core reset");
        check_counters(0, 0, 0, 0, 0, "counters after the short core reset");

        // the whole case once more
        apply_config();
        start_run();
        play_maps(0, n_maps);
        wait_drained();
        stop_run();
        check_case_done();
        check_case_counters();
    endtask

    // ========================================================================
    // Run: fabric reset alone
    // ========================================================================

    task automatic fabric_reset_pulse(input real delay_ns);
        #(delay_ns);
        hresetn = 1'b0;
        $display("fabric reset at edge %0d after %0d bunches", core_edge, paired_bunches);
        repeat (5) @(posedge hclk);
    endtask

    task automatic test_fabric_reset();
        logic        resp;
        logic [31:0] rdata;
        int          accepted;

        reset_both();
        load_case("workload");
        write_templates(0, n_templates);
        apply_config();
        start_run();
        clear_bounds_reset();
        fork
            begin
                play_maps(0, n_maps);
            end
            begin
                while (paired_bunches < 20) @(negedge hclk);
                clear_counters();
                repeat (30) @(negedge hclk);

                // reset with a write pending, a write in the first cycle after it
                xq.delete();
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_CONTROL, 32'h0000_0031));
                fork
                    ahb_run(1'b0);
                    begin
                        accepted = accepted_count;
                        wait (accepted_count == accepted + 1);
                        fabric_reset_pulse(HCLK_PERIOD + 4.3);
                    end
                join
                @(negedge hclk);
                hresetn       = 1'b1;
                wait_limit_on = 1'b0;
                ahb_single(1'b1, ADDR_CONTROL, 32'h0000_0011, SIZE_WORD, 1'b1, resp, rdata);
                wait_limit_on = 1'b1;
                if (resp) fail("write in the first hclk cycle after hresetn rose ended with ERROR");
                else mirror_write(ADDR_CONTROL, 32'h0000_0011);
                $display("write in the first hclk cycle after hresetn rose: %0d wait cycles", xq[0].waits);
                expect_reg(ADDR_CONTROL, 32'h0000_0011, "CONTROL after the first write following the fabric reset");
                for (int i = 0; i < 5; i++) read_counter_bounded(i, "counters after a fabric reset");

                // reset with nothing pending, long after a clear: a replayed clear would show
                clear_counters();
                repeat (40) @(negedge hclk);
                fabric_reset_pulse(7.7);
                @(negedge hclk);
                hresetn       = 1'b1;
                wait_limit_on = 1'b0;
                ahb_single(1'b0, ADDR_STATUS, 32'h0, SIZE_WORD, 1'b1, resp, rdata);
                wait_limit_on = 1'b1;
                if (resp || rdata[0] != 1'b1)
                    fail($sformatf("STATUS read in the first hclk cycle after hresetn rose: resp %0b, %08h", resp, rdata));
                for (int i = 0; i < 5; i++) read_counter_bounded(i, "counters after a quiet fabric reset");

                // reset with a read pending
                xq.delete();
                xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_BUNCHES, 32'h0));
                fork
                    ahb_run(1'b0);
                    begin
                        accepted = accepted_count;
                        wait (accepted_count == accepted + 1);
                        fabric_reset_pulse(2.9);
                    end
                join
                @(negedge hclk);
                hresetn       = 1'b1;
                wait_limit_on = 1'b0;
                ahb_single(1'b1, ADDR_CONTROL, 32'h0000_0021, SIZE_WORD, 1'b1, resp, rdata);
                wait_limit_on = 1'b1;
                if (resp) fail("write in the first hclk cycle after hresetn rose ended with ERROR");
                else mirror_write(ADDR_CONTROL, 32'h0000_0021);
                $display("write in the first hclk cycle after hresetn rose: %0d wait cycles", xq[0].waits);
                expect_reg(ADDR_CONTROL, 32'h0000_0021, "CONTROL after the fabric reset with a read pending");
            end
        join
        wait_drained();
        stop_run();
        check_case_done();

        // the master issued nothing else
        check_config("registers after the fabric resets");
        for (int i = 0; i < 5; i++) read_counter_bounded(i, "counters at the end");
        check_case_keys(0, "case keys after the fabric resets");
        if (paired_bunches != n_bunches) fail("bench: not every bunch was driven");
    endtask

    // ========================================================================
    // Run: AHB-Lite slave
    // ========================================================================

    // In test mode every clock gate is open, so each configuration register
    // loads the command's data under its field mask in every cycle, as if
    // written. The bus carries the same word in the data phase of the reads
    // too, so the result does not hang on what the slave does with HWDATA
    // there. scan_enable stays low, as in a capture cycle.
    task automatic check_test_mode_config(input logic [31:0] pattern);
        @(negedge clk_core);
        test_mode   = 1'b1;
        read_hwdata = pattern;
        write_reg(ADDR_ZWINDOW, pattern);
        foreach (config_regs[i]) begin
            mirror_write(config_regs[i], pattern);
            expect_reg(config_regs[i], mirror_value(config_regs[i]), "test mode, every configuration gate open");
        end

        @(negedge clk_core);
        test_mode   = 1'b0;
        read_hwdata = '0;
        check_config("functional mode after test mode");
    endtask

    task automatic test_ahb();
        logic [31:0] value;
        logic [31:0] mask;
        logic [13:0] unmapped [12] = '{14'h0018, 14'h001C, 14'h0030, 14'h003C, 14'h0054, 14'h0058,
                                       14'h0060, 14'h0100, 14'h1000, 14'h1FFC, 14'h3000, 14'h3FFC};
        logic [13:0] read_only [6] = '{ADDR_STATUS, ADDR_BUNCHES, ADDR_ACCEPTS, ADDR_NOISE_V, ADDR_LOOPER_V, ADDR_FRAMING};

        reset_both();

        // reset values
        check_config("reset values");
        expect_reg(ADDR_STATUS, 32'h0, "STATUS reset value");
        check_counters(0, 0, 0, 0, 0, "counter reset values");

        // write masks
        foreach (config_regs[i]) begin
            mask = write_mask(config_regs[i]);
            write_reg(config_regs[i], 32'hFFFF_FFFF);
            expect_reg(config_regs[i], mask, "all ones written");
            if (config_regs[i] == ADDR_CONTROL) expect_reg(ADDR_STATUS, 32'h1, "STATUS with RUN set and no traffic");
            write_reg(config_regs[i], 32'h0);
            expect_reg(config_regs[i], 32'h0, "zero written");
            for (int k = 0; k < 2; k++) begin
                value = next_random();
                if (config_regs[i] == ADDR_CONTROL) value[0] = 1'b0;
                write_reg(config_regs[i], value);
                expect_reg(config_regs[i], value & mask, "pattern written");
            end
        end
        write_reg(ADDR_COMMAND, 32'h0);
        write_reg(ADDR_COMMAND, 32'hFFFF_FFFE);
        expect_reg(ADDR_COMMAND, 32'h0, "COMMAND reads 0");
        check_config("after the mask checks");

        // refused transfers change nothing
        foreach (read_only[i]) expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, SIZE_WORD, "write to a read-only register");
        foreach (unmapped[i]) begin
            expect_error(1'b1, unmapped[i], 32'h8015_0715, SIZE_WORD, "write to an unmapped address");
            expect_error(1'b0, unmapped[i], 32'h0, SIZE_WORD, "read of an unmapped address");
        end
        write_reg(template_addr(10'h001), 32'h0000_005C);
        table_mirror[10'h001] = 8'h5C;
        table_known[10'h001]  = 1'b1;
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            expect_error(1'b1, ADDR_RULE1, 32'h8000_0001, 3'(size), "write with a wrong HSIZE");
            expect_error(1'b0, ADDR_NOISE, 32'h0, 3'(size), "read with a wrong HSIZE");
            expect_error(1'b1, template_addr(10'h001), 32'h0000_0033, 3'(size), "template write with a wrong HSIZE");
        end
        for (int offset = 1; offset < 4; offset++) begin
            expect_error(1'b1, ADDR_RULE3 + 14'(offset), 32'h8000_0002, SIZE_WORD, "unaligned write");
            expect_error(1'b0, ADDR_LOOPER + 14'(offset), 32'h0, SIZE_WORD, "unaligned read");
            expect_error(1'b1, ADDR_COMMAND + 14'(offset), 32'h1, SIZE_WORD, "unaligned command");
            expect_error(1'b1, template_addr(10'h001) + 14'(offset), 32'h0000_0033, SIZE_WORD, "unaligned template write");
        end
        for (int copy = 0; copy < 4; copy++) check_table(copy, 1, 1, "template key after refused writes");
        set_copy(0);
        check_config("after refused transfers");
        check_counters(0, 0, 0, 0, 0, "counters after refused transfers");

        // IDLE and BUSY transfers: zero-wait OKAY, no effect
        xq.delete();
        xq.push_back(make_xfer(TRANS_IDLE, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE0, 32'h8001_0101));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE1, 32'h8002_0202));
        xq.push_back(make_xfer(TRANS_BUSY, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE2, 32'h8003_0303));
        xq.push_back(make_xfer(TRANS_SEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE2, 32'h8004_0404));
        xq.push_back(make_xfer(TRANS_BUSY, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE3, 32'h8005_0505));
        xq.push_back(make_xfer(TRANS_IDLE, 1'b1, 1'b1, SIZE_WORD, ADDR_COMMAND, 32'h1));
        ahb_run(1'b0);
        foreach (xq[i]) begin
            if (xq[i].resp) fail($sformatf("transfer %0d of the IDLE and BUSY sequence ended with ERROR", i));
            if (!xq[i].trans[1] && xq[i].waits != 0) fail("IDLE or BUSY transfer with wait states");
        end
        mirror_write(ADDR_RULE1, 32'h8002_0202);
        mirror_write(ADDR_RULE2, 32'h8004_0404);
        check_config("after IDLE and BUSY transfers");

        // back-to-back transfers, an ERROR among them
        xq.delete();
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE0, 32'h8011_0511));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_RULE0, 32'h0));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_NOISE, 32'h0123_0045));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, 14'h0034, 32'h8000_0000));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_NOISE, 32'h0));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_ZWINDOW, 32'h0000_0902));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_ZWINDOW, 32'h0000_0A03));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_ZWINDOW, 32'h0));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_RULE0, 32'h0));
        ahb_run(1'b0);
        if (xq[0].resp || xq[1].resp || xq[1].rdata != 32'h8011_0511) fail($sformatf("back-to-back: RULE0 read %08h", xq[1].rdata));
        if (xq[2].resp || xq[4].resp || xq[4].rdata != 32'h0123_0045) fail($sformatf("back-to-back: NOISE read %08h", xq[4].rdata));
        if (!xq[3].resp) fail("back-to-back: write to an unmapped address ended OKAY");
        if (xq[5].resp || xq[6].resp || xq[7].rdata != 32'h0000_0A03) fail($sformatf("back-to-back: ZWINDOW read %08h", xq[7].rdata));
        if (xq[8].rdata != 32'h8011_0511) fail("back-to-back: RULE0 changed");
        mirror_write(ADDR_RULE0, 32'h8011_0511);
        mirror_write(ADDR_NOISE, 32'h0123_0045);
        mirror_write(ADDR_ZWINDOW, 32'h0000_0A03);
        check_config("after back-to-back transfers");

        // HREADY held low by another slave: the slave must wait for it
        xq.delete();
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b0, 1'b1, SIZE_WORD, 14'h0100, 32'hDEAD_BEEF));
        xq[0].other_waits = 8'd3;
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b1, SIZE_WORD, ADDR_RULE3, 32'h8007_0307));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b0, 1'b0, SIZE_WORD, 14'h0104, 32'h0));
        xq[2].other_waits = 8'd5;
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_RULE3, 32'h0));
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b0, 1'b1, SIZE_WORD, 14'h0108, 32'h1234_5678));
        xq[4].other_waits = 8'd4;
        xq.push_back(make_xfer(TRANS_NONSEQ, 1'b1, 1'b0, SIZE_WORD, ADDR_STATUS, 32'h0));
        ahb_run(1'b0);
        if (xq[1].resp || xq[3].resp || xq[3].rdata != 32'h8007_0307)
            fail($sformatf("RULE3 reads %08h after a write behind a waited transfer of another slave", xq[3].rdata));
        if (xq[0].waits != 3 || xq[2].waits != 5 || xq[4].waits != 4) fail("bench: other slave wait states wrong");
        mirror_write(ADDR_RULE3, 32'h8007_0307);
        check_config("after transfers behind another slave");

        // configuration in test mode, then back in functional mode
        check_test_mode_config(32'h8115_0512);

        // counting while bunches run, a clear among the reads
        core_reset_quiet();
        clear_bounds_reset();
        check_config("reset values after a core reset");
        load_case("workload");
        write_templates(0, n_templates);
        apply_config();
        start_run();
        fork
            play_maps(0, n_maps);
            poll_counters("ahb", n_bunches / 2);
        join
        wait_drained();
        stop_run();
        check_case_done();
        for (int i = 0; i < 5; i++) read_counter_bounded(i, "counters after a clear while counting");

        // clear at rest
        clear_counters();
        check_counters(0, 0, 0, 0, 0, "counters after a clear at rest");
    endtask

    // ========================================================================
    // Run: thresholds and rules changed while bunches run
    // ========================================================================

    // The write executes in the core after its request has passed the
    // synchronizer (two core edges after acceptance at the earliest) and
    // before its acknowledge has (two hclk edges before completion), so only
    // snapshots between those edges may see either setting.
    task automatic tracked_write(input logic [13:0] addr, input logic [31:0] data);
        setting_write_t entry;
        settings_t      saved;
        int             index;
        int             accepted;
        entry.start_edge = core_edge;
        entry.end_edge   = '1;
        saved            = cfg;
        mirror_write(addr, data);
        entry.after      = cfg;
        cfg              = saved;
        setting_log.push_back(entry);
        index            = setting_log.size() - 1;
        accepted         = accepted_count;
        fork
            write_reg(addr, data);
            begin
                wait (accepted_count == accepted + 1);
                setting_log[index].start_edge = core_edge;
            end
        join
        setting_log[index].end_edge = xq[0].done_edge - 3;
    endtask

    task automatic test_thresholds();
        logic [31:0] base_word0;
        logic [31:0] base_word1;
        logic [31:0] word0;
        logic [31:0] word1;
        int          seeds   [$];
        int          pixels  [$];
        int          median_seeds;
        int          median_pixels;
        int          step;
        settings_t   empty_window;

        reset_both();
        load_case("workload");
        write_templates(0, n_templates);
        apply_config();
        tracking_base = cfg;

        // the bench's reading of section 4.3 must reproduce the vectors
        for (int b = 0; b < n_bunches; b++) begin
            base_word0 = expect_line[2 * b][31:0];
            base_word1 = expect_line[2 * b + 1][31:0];
            if (!derive_words(base_word0, base_word1, tracking_base, tracking_base, word0, word1)
                || word0 != base_word0 || word1 != base_word1)
                fail($sformatf("bunch %0d: the vectors' word 0 %08h is not what their own figures give (%08h)", b, base_word0, word0));
            seeds.push_back(int'(base_word0[19:10]));
            pixels.push_back(int'(base_word0[9:0]));
        end
        seeds.sort();
        pixels.sort();
        median_seeds  = seeds[seeds.size() / 2];
        median_pixels = pixels[pixels.size() / 2];
        $display("thresholds: median seed count %0d, median pixel count %0d", median_seeds, median_pixels);

        settings_tracking = 1'b1;
        setting_log.delete();
        start_run();
        fork
            play_maps(0, n_maps);
            begin
                step = 0;
                @(negedge hclk);
                while (!streaming) @(negedge hclk);
                while (streaming) begin
                    case (step % 12)
                        0:  tracked_write(ADDR_NOISE, {6'h0, tracking_base.noise[25:16], 6'h0, 10'(median_seeds)});
                        1:  tracked_write(ADDR_RULE0, 32'h8000_0102);
                        2:  tracked_write(ADDR_ZWINDOW, 32'h0000_000B);
                        3:  tracked_write(ADDR_LOOPER, {tracking_base.looper[31:5], 5'd0});
                        4:  tracked_write(ADDR_NOISE, {6'h0, 10'(median_pixels), 6'h0, 10'h3FF});
                        5:  tracked_write(ADDR_RULE1, 32'h8001_0000);
                        6:  tracked_write(ADDR_ZWINDOW, tracking_base.zwindow);
                        7:  tracked_write(ADDR_LOOPER, {tracking_base.looper[31:5], 5'd31});
                        8:  tracked_write(ADDR_RULE0, tracking_base.rule[0]);
                        9:  tracked_write(ADDR_NOISE, tracking_base.noise);
                        10: tracked_write(ADDR_LOOPER, tracking_base.looper);
                        default: tracked_write(ADDR_RULE1, tracking_base.rule[1]);
                    endcase
                    step++;
                    repeat (random_range(16, 40)) @(negedge hclk);
                end
            end
        join
        wait_drained();
        settings_tracking = 1'b0;
        stop_run();
        check_case_done();
        $display("thresholds: %0d register writes, %0d bunches with an ambiguous snapshot, %0d bunches changed by them",
                 setting_log.size(), ambiguous, changed);
        if (setting_log.size() < 8) fail("too few register writes while bunches ran");
        if (changed < n_bunches / 20) fail("the register writes changed too few results to test their timing");
        check_config("registers after the tracked writes");
        check_counters(32'(seen_bunches), 32'(seen_accepts), 32'(seen_noise), 32'(seen_looper), 32'(framing_model),
                       "counters after the tracked writes");
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    function automatic real watchdog_of(input string name);
        case (name)
            "templates":  return 6000.0;
            "core_reset": return 3000.0;
            default:      return 2000.0;
        endcase
    endfunction

    initial begin
        #0.002;
        watchdog_us = watchdog_of(test_name);
        mirror_reset();
        foreach (table_known[i]) begin
            table_known[i]  = 1'b0;
            table_mirror[i] = 8'h00;
        end
        $display("run %s: clk_core %0.3f ns, hclk %0.1f ns from %0.1f ns", test_name, core_period, HCLK_PERIOD, hclk_phase);
        case (test_name)
            "workload":     test_workload();
            "latency":      test_latency();
            "random":       test_random();
            "shapes":       test_shapes();
            "noise":        test_noise();
            "templates":    test_templates();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "ahb":          test_ahb();
            "thresholds":   test_thresholds();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase
        if (latency_count > 0) begin
            $display("latency: %0d bunches, %0d to %0d core cycles", latency_count, latency_min, latency_max);
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
