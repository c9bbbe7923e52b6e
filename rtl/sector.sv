// ============================================================================
// sector.sv : sector partition of Bodrum-CST
// ============================================================================

module sector #(
    parameter int FOOT_W = 3,
    parameter int FOOT_Z = 3
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [95:0] map_in_data,
    input  logic        map_in_valid,
    input  logic        map_in_half,
    input  logic [97:0] map_thru_in,
    output logic [97:0] map_thru_out,
    input  logic [5:0]  halo_lo_in,
    output logic [5:0]  halo_lo_out,
    input  logic [5:0]  halo_hi_in,
    output logic [5:0]  halo_hi_out,
    output logic [1:0]  desc_valid,
    output logic [39:0] desc_data,
    output logic [6:0]  desc_overflow,
    input  logic [48:0] desc_thru_in,
    output logic [48:0] desc_thru_out
);

    localparam int WORD_BITS = FOOT_Z * (2 * FOOT_W - 1) - FOOT_W + 1;

    logic [11:0][17:0]              image;
    logic                           image_loaded;
    logic                           lists_group0;
    logic [5:0][3:0][WORD_BITS-1:0] row_words;
    logic [5:0][3:0]                row_have;
    logic [5:0][3:0]                row_counts;

    // Feedthroughs and scan
    // The chains are stitched after synthesis.
    assign map_thru_out  = map_thru_in;
    assign desc_thru_out = desc_thru_in;
    assign scan_out      = '0;

    sector_aligner aligner (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .map_in_data  (map_in_data),
        .map_in_valid (map_in_valid),
        .map_in_half  (map_in_half),
        .halo_lo_in   (halo_lo_in),
        .halo_hi_in   (halo_hi_in),
        .halo_lo_out  (halo_lo_out),
        .halo_hi_out  (halo_hi_out),
        .image        (image),
        .image_loaded (image_loaded)
    );

    window_evaluator #(
        .FOOT_W (FOOT_W),
        .FOOT_Z (FOOT_Z)
    ) evaluator (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .image        (image),
        .image_loaded (image_loaded),
        .lists_group0 (lists_group0),
        .row_words    (row_words),
        .row_have     (row_have),
        .row_counts   (row_counts)
    );

    cluster_compactor #(
        .FOOT_W (FOOT_W),
        .FOOT_Z (FOOT_Z)
    ) compactor (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .lists_group0  (lists_group0),
        .row_words     (row_words),
        .row_have      (row_have),
        .row_counts    (row_counts),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_overflow (desc_overflow)
    );

endmodule
