// ============================================================================
// slice_valid_stuck.sv : aligner beside its mutant with slice_valid at 1
// ============================================================================

module slice_valid_stuck (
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
    logic              half_valid;
    logic              pairing;
    logic              reset_quiet;
    logic              read_before;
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

    // Reset and map flag rules
    feed_rules rules (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .map_in_valid (map_in_valid),
        .map_in_half  (map_in_half),
        .settled      (settled),
        .reset_long   (reset_long),
        .half_valid   (half_valid),
        .pairing      (pairing),
        .reset_quiet  (reset_quiet)
    );

    // Image read in the cycle before
    always_ff @(posedge clk_core) begin
        read_before <= rst_n && original_loaded;
    end

    // The evaluator takes a bunch's group 0 from the image in the cycle in
    // which image_loaded is 1 and group 1 in the next one, and only while
    // rst_n is high, as its flags are reset. The image of any other cycle
    // never reaches the descriptor pins.
    always_comb begin
        reset_width:  assume (!settled || reset_long);
        half_flag:    assume (!settled || half_valid);
        half_pair:    assume (!settled || pairing);
        reset_slice:  assume (!settled || reset_quiet);
        loaded_equal: assert (!settled || original_loaded == mutant_loaded);
        image_read:   assert (!settled || !(rst_n && (original_loaded || read_before))
                              || original_image == mutant_image);
        halo_equal:   assert (original_halo_lo == mutant_halo_lo && original_halo_hi == mutant_halo_hi);
    end

    // Witness after a bunch
    always_ff @(posedge clk_core) begin
        bunch_seen <= bunch_seen || (settled && rst_n && original_loaded);
    end

    assign differs = bunch_seen && original_image != mutant_image;

endmodule
