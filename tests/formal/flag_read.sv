// ============================================================================
// flag_read.sv : aligner outputs against the map flags that it reads
// ============================================================================

// Two aligners take the same data, but map flags that may differ wherever
// map_flag_reset lets the original and the mutant differ. The valid flags
// may differ while rst_n is low, and the half flags while rst_n or the
// first copy's valid flag is low. The first copy's flags keep the rules
// that sector_feed proves for the top.
module flag_read (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [95:0] map_in_data,
    input  logic [1:0]  map_in_valid,
    input  logic [1:0]  map_in_half,
    input  logic [5:0]  halo_lo_in,
    input  logic [5:0]  halo_hi_in,
    output logic        differs
);

    logic [1:0][5:0]        halo_lo;
    logic [1:0][5:0]        halo_hi;
    logic [1:0][11:0][17:0] image;
    logic [1:0]             loaded;
    logic                   settled;
    logic                   reset_long;
    logic                   half_valid;
    logic                   pairing;
    logic                   reset_quiet;
    logic                   read_before;

    // Two aligners
    for (genvar i = 0; i < 2; i++) begin : copy
        sector_aligner aligner (
            .clk_core     (clk_core),
            .rst_n        (rst_n),
            .scan_enable  (scan_enable),
            .test_mode    (test_mode),
            .map_in_data  (map_in_data),
            .map_in_valid (map_in_valid[i]),
            .map_in_half  (map_in_half[i]),
            .halo_lo_in   (halo_lo_in),
            .halo_hi_in   (halo_hi_in),
            .halo_lo_out  (halo_lo[i]),
            .halo_hi_out  (halo_hi[i]),
            .image        (image[i]),
            .image_loaded (loaded[i])
        );
    end

    // Rules on the first copy's flags
    feed_rules rules (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .map_in_valid (map_in_valid[0]),
        .map_in_half  (map_in_half[0]),
        .settled      (settled),
        .reset_long   (reset_long),
        .half_valid   (half_valid),
        .pairing      (pairing),
        .reset_quiet  (reset_quiet)
    );

    // Image read in the cycle before
    always_ff @(posedge clk_core) begin
        read_before <= rst_n && loaded[0];
    end

    // Reads of the image as in slice_valid_stuck
    always_comb begin
        reset_width:  assume (!settled || reset_long);
        half_flag:    assume (!settled || half_valid);
        half_pair:    assume (!settled || pairing);
        reset_slice:  assume (!settled || reset_quiet);
        valid_read:   assume (!settled || !rst_n || map_in_valid[0] == map_in_valid[1]);
        half_read:    assume (!settled || !(rst_n && map_in_valid[0]) || map_in_half[0] == map_in_half[1]);
        loaded_equal: assert (!settled || loaded[0] == loaded[1]);
        image_read:   assert (!settled || !(rst_n && (loaded[0] || read_before)) || image[0] == image[1]);
        halo_equal:   assert (halo_lo[0] == halo_lo[1] && halo_hi[0] == halo_hi[1]);
    end

    // Witness of differing flags
    assign differs = settled && (map_in_valid[0] != map_in_valid[1] || map_in_half[0] != map_in_half[1]);

endmodule
