// ============================================================================
// sector_feed.sv : map flags and sector resets that the top sends
// ============================================================================

module sector_feed (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         test_mode,
    input  logic         run,
    input  logic [383:0] map_data,
    input  logic         map_valid,
    input  logic [11:0]  map_bcid,
    output logic         reached
);

    logic         rst_n;
    logic [3:0]   sector_rst_n;
    logic [383:0] slice_data;
    logic [3:0]   slice_valid;
    logic [3:0]   slice_half;
    logic         power_up;
    logic         core_reset_long;
    logic         run_cleared;
    logic         mode_steady;
    logic [3:0]   settled;

    // Reset synchronizer and map input
    reset_sync #(.COPIES(4)) u_reset_sync (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_out_n  (rst_n),
        .rst_copy_n (sector_rst_n)
    );

    map_input u_map_input (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .run           (run),
        .map_data      (map_data),
        .map_valid     (map_valid),
        .map_bcid      (map_bcid),
        .slice_data    (slice_data),
        .slice_valid   (slice_valid),
        .slice_half    (slice_half),
        .bunch_bcid    (),
        .bunch_framing (),
        .pixel_count   (),
        .bunch_marker  (),
        .busy          (),
        .framing_drop  ()
    );

    // Core reset, mode and RUN rules
    core_rules rules (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .run         (run),
        .power_up    (power_up),
        .reset_long  (core_reset_long),
        .run_cleared (run_cleared),
        .mode_steady (mode_steady)
    );

    always_comb begin
        core_power_up: assume (power_up);
        core_width:    assume (core_reset_long);
        run_reset:     assume (run_cleared);
        mode_change:   assume (mode_steady);
    end

    // The rules that the aligner proofs assume, on each sector's own ports
    for (genvar s = 0; s < 4; s++) begin : sector
        logic reset_long;
        logic half_valid;
        logic pairing;
        logic reset_quiet;

        feed_rules feed (
            .clk_core     (clk_core),
            .rst_n        (sector_rst_n[s]),
            .map_in_valid (slice_valid[s]),
            .map_in_half  (slice_half[s]),
            .settled      (settled[s]),
            .reset_long   (reset_long),
            .half_valid   (half_valid),
            .pairing      (pairing),
            .reset_quiet  (reset_quiet)
        );

        always_comb begin
            reset_width: assert (!settled[s] || reset_long);
            half_flag:   assert (!settled[s] || half_valid);
            half_pair:   assert (!settled[s] || pairing);
            reset_slice: assert (!settled[s] || reset_quiet);
        end
    end

    // Witness of a bunch in sector 3
    assign reached = settled[3] && sector_rst_n[3] && slice_valid[3] && slice_half[3];

endmodule
