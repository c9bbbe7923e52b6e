// ============================================================================
// image_loaded_reset.sv : aligner beside its mutant without image_loaded reset
// ============================================================================

module image_loaded_reset (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [95:0] map_in_data,
    input  logic        map_in_valid,
    input  logic        map_in_half,
    input  logic [5:0]  halo_lo_in,
    input  logic [5:0]  halo_hi_in,
    output logic        differs
);

    logic [5:0]        original_halo_lo;
    logic [5:0]        original_halo_hi;
    logic [11:0][17:0] original_image;
    logic              original_loaded;
    logic [5:0]        mutant_halo_lo;
    logic [5:0]        mutant_halo_hi;
    logic [11:0][17:0] mutant_image;
    logic              mutant_loaded;
    logic              settled;
    logic              reset_long;
    logic              bunch_seen = 1'b0;

    // Original and mutant
    sector_aligner original (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .map_in_data  (map_in_data),
        .map_in_valid (map_in_valid),
        .map_in_half  (map_in_half),
        .halo_lo_in   (halo_lo_in),
        .halo_hi_in   (halo_hi_in),
        .halo_lo_out  (original_halo_lo),
        .halo_hi_out  (original_halo_hi),
        .image        (original_image),
        .image_loaded (original_loaded)
    );

    sector_aligner_mutant mutant (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .map_in_data  (map_in_data),
        .map_in_valid (map_in_valid),
        .map_in_half  (map_in_half),
        .halo_lo_in   (halo_lo_in),
        .halo_hi_in   (halo_hi_in),
        .halo_lo_out  (mutant_halo_lo),
        .halo_hi_out  (mutant_halo_hi),
        .image        (mutant_image),
        .image_loaded (mutant_loaded)
    );

    // Reset rule
    feed_rules rules (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .map_in_valid (map_in_valid),
        .map_in_half  (map_in_half),
        .settled      (settled),
        .reset_long   (reset_long),
        .half_valid   (),
        .pairing      (),
        .reset_quiet  ()
    );

    // The window evaluator reads image_loaded only into band_group0, whose
    // reset comes first, so the flag counts only while rst_n is high.
    always_comb begin
        reset_width: assume (!settled || reset_long);
        loaded_read: assert (!settled || !rst_n || original_loaded == mutant_loaded);
        image_equal: assert (original_image == mutant_image);
        halo_equal:  assert (original_halo_lo == mutant_halo_lo && original_halo_hi == mutant_halo_hi);
    end

    // Witness after a bunch
    always_ff @(posedge clk_core) begin
        bunch_seen <= bunch_seen || (settled && rst_n && original_loaded);
    end

    assign differs = bunch_seen && original_loaded != mutant_loaded;

endmodule
