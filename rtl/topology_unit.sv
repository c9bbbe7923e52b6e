// ============================================================================
// topology_unit.sv : class counts, vetoes, rules, result words, counters
// ============================================================================

module topology_unit (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic [10:9]           bunch_marker,
    input  logic [11:0]           bunch_bcid,
    input  logic                  bunch_framing,
    input  logic [9:0]            pixel_count,
    input  logic                  framing_drop,

    input  logic [3:0][1:0]       lookup_valid,
    input  logic [3:0][1:0][3:0]  lookup_row,
    input  logic [3:0][1:0][3:0]  lookup_size,
    input  logic [3:0][1:0]       lookup_wide,
    input  logic [3:0][1:0][1:0]  lookup_class,
    input  logic [3:0][6:0]       lookup_overflow,

    input  logic [9:0]            seed_limit,
    input  logic [9:0]            pixel_limit,
    input  logic [4:0]            looper_count_limit,
    input  logic [3:0]            looper_size_limit,
    input  logic [3:0]            z_low,
    input  logic [3:0]            z_high,
    input  logic [3:0][4:0]       rule_min_tracks,
    input  logic [3:0][2:0]       rule_min_sectors,
    input  logic [3:0][4:0]       rule_min_wides,
    input  logic [3:0]            rule_enable,

    input  logic                  clear_counters,
    output logic [31:0]           count_bunches,
    output logic [31:0]           count_accepts,
    output logic [31:0]           count_noise,
    output logic [31:0]           count_looper,
    output logic [31:0]           count_framing,

    output logic [31:0]           result_word,
    output logic [11:0]           result_bcid,
    output logic                  result_valid
);

    // ------------------------------------------------------------------------
    // Bunch data pipelines
    // ------------------------------------------------------------------------

    logic [13:11]       marker;
    logic [12:1][11:0]  bcid_pipe;
    logic [11:1]        framing_pipe;
    logic [11:5][9:0]   pixel_pipe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            marker <= '0;
        end else begin
            marker <= {marker[12:11], bunch_marker[10]};
        end
    end

    always_ff @(posedge clk) begin
        bcid_pipe    <= {bcid_pipe[11:1], bunch_bcid};
        framing_pipe <= {framing_pipe[10:1], bunch_framing};
        pixel_pipe   <= {pixel_pipe[10:5], pixel_count};
    end

    // ------------------------------------------------------------------------
    // Settings snapshot at E10
    // ------------------------------------------------------------------------

    logic        snapshot_clk;
    logic [9:0]  seed_limit_q;
    logic [9:0]  pixel_limit_q;
    logic [4:0]  looper_count_limit_q;
    logic [3:0]  looper_size_limit_q;
    logic [3:0]  z_low_q;
    logic [3:0]  z_high_q;
    logic [3:0][4:0] rule_min_tracks_q;
    logic [3:0][2:0] rule_min_sectors_q;
    logic [3:0][4:0] rule_min_wides_q;
    logic [3:0]  rule_enable_q;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (bunch_marker[9]),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        seed_limit_q         <= seed_limit;
        pixel_limit_q        <= pixel_limit;
        looper_count_limit_q <= looper_count_limit;
        looper_size_limit_q  <= looper_size_limit;
        z_low_q              <= z_low;
        z_high_q             <= z_high;
        rule_min_tracks_q    <= rule_min_tracks;
        rule_min_sectors_q   <= rule_min_sectors;
        rule_min_wides_q     <= rule_min_wides;
        rule_enable_q        <= rule_enable;
    end

    // ------------------------------------------------------------------------
    // Cycle A held for cycle B
    // ------------------------------------------------------------------------

    logic [3:0][1:0]      first_valid;
    logic [3:0][1:0][3:0] first_row;
    logic [3:0][1:0][3:0] first_size;
    logic [3:0][1:0]      first_wide;
    logic [3:0][1:0][1:0] first_class;
    logic [3:0][6:0]      first_overflow;

    always_ff @(posedge clk) begin
        first_valid    <= lookup_valid;
        first_row      <= lookup_row;
        first_size     <= lookup_size;
        first_wide     <= lookup_wide;
        first_class    <= lookup_class;
        first_overflow <= lookup_overflow;
    end

    // ------------------------------------------------------------------------
    // Stage 1 at E11: per-sector figures
    // ------------------------------------------------------------------------

    logic [3:0][3:0]      entry_valid;
    logic [3:0][3:0][3:0] entry_row;
    logic [3:0][3:0][3:0] entry_size;
    logic [3:0][3:0]      entry_wide;
    logic [3:0][3:0][1:0] entry_class;
    logic [3:0][3:0]      is_track;
    logic [3:0][3:0]      is_wide;
    logic [3:0][3:0]      is_looper;

    logic [3:0][2:0] tracks;
    logic [3:0][2:0] wides;
    logic [3:0][2:0] loopers;
    logic [3:0][7:0] seeds;
    logic [3:0]      overflow;

    logic [3:0][2:0] tracks_q;
    logic [3:0][2:0] wides_q;
    logic [3:0][2:0] loopers_q;
    logic [3:0][7:0] seeds_q;
    logic [3:0]      overflow_q;

    for (genvar s = 0; s < 4; s++) begin : gen_sector

        // entries 0 and 1 from cycle A, 2 and 3 from cycle B
        assign entry_valid[s] = {lookup_valid[s], first_valid[s]};
        assign entry_row[s]   = {lookup_row[s], first_row[s]};
        assign entry_size[s]  = {lookup_size[s], first_size[s]};
        assign entry_wide[s]  = {lookup_wide[s], first_wide[s]};
        assign entry_class[s] = {lookup_class[s], first_class[s]};

        for (genvar e = 0; e < 4; e++) begin : gen_entry
            assign is_track[s][e]  = entry_valid[s][e] && entry_class[s][e] == 2'd1
                                   && entry_row[s][e] >= z_low_q && entry_row[s][e] <= z_high_q;
            assign is_wide[s][e]   = entry_valid[s][e] && entry_class[s][e] == 2'd2;
            assign is_looper[s][e] = entry_valid[s][e] && (entry_class[s][e] == 2'd3
                                   || entry_size[s][e] > looper_size_limit_q || entry_wide[s][e]);
        end

        assign tracks[s]   = 3'(is_track[s][0]) + 3'(is_track[s][1]) + 3'(is_track[s][2]) + 3'(is_track[s][3]);
        assign wides[s]    = 3'(is_wide[s][0]) + 3'(is_wide[s][1]) + 3'(is_wide[s][2]) + 3'(is_wide[s][3]);
        assign loopers[s]  = 3'(is_looper[s][0]) + 3'(is_looper[s][1]) + 3'(is_looper[s][2]) + 3'(is_looper[s][3]);
        assign seeds[s]    = 8'(first_overflow[s]) + 8'(entry_valid[s][0]) + 8'(entry_valid[s][1])
                           + 8'(entry_valid[s][2]) + 8'(entry_valid[s][3]);
        assign overflow[s] = |first_overflow[s];
    end

    always_ff @(posedge clk) begin
        tracks_q   <= tracks;
        wides_q    <= wides;
        loopers_q  <= loopers;
        seeds_q    <= seeds;
        overflow_q <= overflow;
    end

    // ------------------------------------------------------------------------
    // Stage 2 at E12: totals, vetoes and rules
    // ------------------------------------------------------------------------

    logic [9:0]  seed_total;
    logic [4:0]  track_total;
    logic [4:0]  wide_total;
    logic [4:0]  looper_total;
    logic [2:0]  sectors_hit;
    logic [3:0]  sector_tracks;
    logic        noise_veto;
    logic        looper_veto;
    logic [3:0]  rule_pass;
    logic        accept;
    logic [31:0] decision;
    logic [31:0] counts;

    logic [31:0] decision_q;
    logic [31:0] counts_q;
    logic [31:0] counts_held;
    logic [11:0] bcid_held;

    assign seed_total   = 10'(seeds_q[0]) + 10'(seeds_q[1]) + 10'(seeds_q[2]) + 10'(seeds_q[3]);
    assign track_total  = 5'(tracks_q[0]) + 5'(tracks_q[1]) + 5'(tracks_q[2]) + 5'(tracks_q[3]);
    assign wide_total   = 5'(wides_q[0]) + 5'(wides_q[1]) + 5'(wides_q[2]) + 5'(wides_q[3]);
    assign looper_total = 5'(loopers_q[0]) + 5'(loopers_q[1]) + 5'(loopers_q[2]) + 5'(loopers_q[3]);

    for (genvar s = 0; s < 4; s++) begin : gen_sector_total
        assign sector_tracks[s]  = tracks_q[s] != 3'd0;
        assign counts[8*s +: 8]  = {overflow_q[s], loopers_q[s] != 3'd0, wides_q[s], tracks_q[s]};
    end

    assign sectors_hit = 3'(sector_tracks[0]) + 3'(sector_tracks[1]) + 3'(sector_tracks[2]) + 3'(sector_tracks[3]);
    assign noise_veto  = seed_total > seed_limit_q || pixel_pipe[11] > pixel_limit_q;
    assign looper_veto = looper_total > looper_count_limit_q;

    for (genvar r = 0; r < 4; r++) begin : gen_rule
        assign rule_pass[r] = rule_enable_q[r]
                           && track_total >= rule_min_tracks_q[r]
                           && sectors_hit >= rule_min_sectors_q[r]
                           && wide_total >= rule_min_wides_q[r];
    end

    assign accept   = |rule_pass && !noise_veto && !looper_veto;
    assign decision = {sector_tracks, framing_pipe[11], accept, rule_pass, looper_veto, noise_veto,
                       seed_total, pixel_pipe[11]};

    always_ff @(posedge clk) begin
        decision_q  <= decision;
        counts_q    <= counts;
        counts_held <= counts_q;
        bcid_held   <= bcid_pipe[12];
    end

    // ------------------------------------------------------------------------
    // Result register: word 0 at E13, word 1 at E14
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_word  <= '0;
            result_bcid  <= '0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= marker[12] | marker[13];
            if (marker[12]) begin
                result_word <= decision_q;
                result_bcid <= bcid_pipe[12];
            end else if (marker[13]) begin
                result_word <= counts_held;
                result_bcid <= bcid_held;
            end else begin
                result_word <= '0;
                result_bcid <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [4:0]       count_step;
    logic [4:0][31:0] count_q;
    logic [4:0]       count_clk;

    assign count_step[0] = marker[12];
    assign count_step[1] = marker[12] & decision_q[26];
    assign count_step[2] = marker[12] & decision_q[20];
    assign count_step[3] = marker[12] & decision_q[21];
    assign count_step[4] = framing_drop;

    for (genvar c = 0; c < 5; c++) begin : gen_counter
        clock_gate u_gate (
            .clk         (clk),
            .enable      (count_step[c] | clear_counters | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (count_clk[c])
        );

        logic [31:0] value;

        always_ff @(posedge count_clk[c]) begin
            if (!rst_n || clear_counters) begin
                value <= '0;
            end else begin
                value <= value + 32'd1;
            end
        end

        assign count_q[c] = value;
    end

    assign count_bunches = count_q[0];
    assign count_accepts = count_q[1];
    assign count_noise   = count_q[2];
    assign count_looper  = count_q[3];
    assign count_framing = count_q[4];

endmodule
