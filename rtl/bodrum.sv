// ============================================================================
// bodrum.sv : Bodrum-CST cluster-shape trigger, top level
// ============================================================================

module bodrum (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic [383:0] map_data,
    input  logic         map_valid,
    input  logic [11:0]  map_bcid,

    output logic [31:0]  result_word,
    output logic [11:0]  result_bcid,
    output logic         result_valid,

    input  logic         hsel,
    input  logic [13:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_enable,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset and test
    // ------------------------------------------------------------------------

    logic       rst_n;
    logic [3:0] sector_rst_n;
    logic       test_enable;

    reset_sync #(.COPIES(4)) u_reset_sync (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_out_n  (rst_n),
        .rst_copy_n (sector_rst_n)
    );

    assign test_enable = scan_enable | test_mode;

    // chains are stitched after synthesis
    assign scan_out[19:16] = '0;

    // ------------------------------------------------------------------------
    // Map input
    // ------------------------------------------------------------------------

    logic [383:0] slice_data;
    logic [3:0]   slice_valid;
    logic [3:0]   slice_half;
    logic [11:0]  bunch_bcid;
    logic         bunch_framing;
    logic [9:0]   pixel_count;
    logic [10:0]  bunch_marker;
    logic         busy;
    logic         framing_drop;
    logic         run;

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
        .bunch_bcid    (bunch_bcid),
        .bunch_framing (bunch_framing),
        .pixel_count   (pixel_count),
        .bunch_marker  (bunch_marker),
        .busy          (busy),
        .framing_drop  (framing_drop)
    );

    // ------------------------------------------------------------------------
    // Sectors
    // ------------------------------------------------------------------------

    // Sectors 1 and 2 take their map through sectors 0 and 3, and sectors 0
    // and 3 send their descriptors through sectors 1 and 2.
    logic [3:0][97:0] map_thru_in;
    logic [3:0][97:0] map_thru_out;
    logic [3:0][97:0] map_in;
    logic [3:0][5:0]  halo_lo_in;
    logic [3:0][5:0]  halo_lo_out;
    logic [3:0][5:0]  halo_hi_in;
    logic [3:0][5:0]  halo_hi_out;
    logic [3:0][48:0] desc_thru_in;
    logic [3:0][48:0] desc_thru_out;
    logic [3:0][48:0] desc_out;
    logic [3:0][1:0]  desc_valid;
    logic [3:0][39:0] desc_data;
    logic [3:0][6:0]  desc_overflow;

    assign map_in[0] = {slice_half[0], slice_valid[0], slice_data[95:0]};
    assign map_in[1] = map_thru_out[0];
    assign map_in[2] = map_thru_out[3];
    assign map_in[3] = {slice_half[3], slice_valid[3], slice_data[383:288]};

    assign map_thru_in[0] = {slice_half[1], slice_valid[1], slice_data[191:96]};
    assign map_thru_in[1] = '0;
    assign map_thru_in[2] = '0;
    assign map_thru_in[3] = {slice_half[2], slice_valid[2], slice_data[287:192]};

    assign desc_thru_in[0] = '0;
    assign desc_thru_in[1] = desc_out[0];
    assign desc_thru_in[2] = desc_out[3];
    assign desc_thru_in[3] = '0;

    for (genvar s = 0; s < 4; s++) begin : gen_halo
        assign halo_lo_in[s] = halo_hi_out[(s + 3) % 4];
        assign halo_hi_in[s] = halo_lo_out[(s + 1) % 4];
    end

    // sector order of the descriptor buses
    assign {desc_overflow[0], desc_valid[0], desc_data[0]} = desc_thru_out[1];
    assign {desc_overflow[1], desc_valid[1], desc_data[1]} = desc_out[1];
    assign {desc_overflow[2], desc_valid[2], desc_data[2]} = desc_out[2];
    assign {desc_overflow[3], desc_valid[3], desc_data[3]} = desc_thru_out[2];

    sector u_sector0 (
        .clk_core      (clk_core),
        .rst_n         (sector_rst_n[0]),
        .scan_enable   (scan_enable),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0]),
        .map_in_data   (map_in[0][95:0]),
        .map_in_valid  (map_in[0][96]),
        .map_in_half   (map_in[0][97]),
        .map_thru_in   (map_thru_in[0]),
        .map_thru_out  (map_thru_out[0]),
        .halo_lo_in    (halo_lo_in[0]),
        .halo_lo_out   (halo_lo_out[0]),
        .halo_hi_in    (halo_hi_in[0]),
        .halo_hi_out   (halo_hi_out[0]),
        .desc_valid    (desc_out[0][41:40]),
        .desc_data     (desc_out[0][39:0]),
        .desc_overflow (desc_out[0][48:42]),
        .desc_thru_in  (desc_thru_in[0]),
        .desc_thru_out (desc_thru_out[0])
    );

    sector u_sector1 (
        .clk_core      (clk_core),
        .rst_n         (sector_rst_n[1]),
        .scan_enable   (scan_enable),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .map_in_data   (map_in[1][95:0]),
        .map_in_valid  (map_in[1][96]),
        .map_in_half   (map_in[1][97]),
        .map_thru_in   (map_thru_in[1]),
        .map_thru_out  (map_thru_out[1]),
        .halo_lo_in    (halo_lo_in[1]),
        .halo_lo_out   (halo_lo_out[1]),
        .halo_hi_in    (halo_hi_in[1]),
        .halo_hi_out   (halo_hi_out[1]),
        .desc_valid    (desc_out[1][41:40]),
        .desc_data     (desc_out[1][39:0]),
        .desc_overflow (desc_out[1][48:42]),
        .desc_thru_in  (desc_thru_in[1]),
        .desc_thru_out (desc_thru_out[1])
    );

    sector u_sector2 (
        .clk_core      (clk_core),
        .rst_n         (sector_rst_n[2]),
        .scan_enable   (scan_enable),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8]),
        .map_in_data   (map_in[2][95:0]),
        .map_in_valid  (map_in[2][96]),
        .map_in_half   (map_in[2][97]),
        .map_thru_in   (map_thru_in[2]),
        .map_thru_out  (map_thru_out[2]),
        .halo_lo_in    (halo_lo_in[2]),
        .halo_lo_out   (halo_lo_out[2]),
        .halo_hi_in    (halo_hi_in[2]),
        .halo_hi_out   (halo_hi_out[2]),
        .desc_valid    (desc_out[2][41:40]),
        .desc_data     (desc_out[2][39:0]),
        .desc_overflow (desc_out[2][48:42]),
        .desc_thru_in  (desc_thru_in[2]),
        .desc_thru_out (desc_thru_out[2])
    );

    sector u_sector3 (
        .clk_core      (clk_core),
        .rst_n         (sector_rst_n[3]),
        .scan_enable   (scan_enable),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .map_in_data   (map_in[3][95:0]),
        .map_in_valid  (map_in[3][96]),
        .map_in_half   (map_in[3][97]),
        .map_thru_in   (map_thru_in[3]),
        .map_thru_out  (map_thru_out[3]),
        .halo_lo_in    (halo_lo_in[3]),
        .halo_lo_out   (halo_lo_out[3]),
        .halo_hi_in    (halo_hi_in[3]),
        .halo_hi_out   (halo_hi_out[3]),
        .desc_valid    (desc_out[3][41:40]),
        .desc_data     (desc_out[3][39:0]),
        .desc_overflow (desc_out[3][48:42]),
        .desc_thru_in  (desc_thru_in[3]),
        .desc_thru_out (desc_thru_out[3])
    );

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    logic                  template_select;
    logic                  template_write;
    logic [1:0]            template_copy;
    logic [9:0]            template_key;
    logic [7:0]            template_write_data;
    logic [7:0]            template_read_data;
    logic [3:0][1:0]       lookup_valid;
    logic [3:0][1:0][3:0]  lookup_row;
    logic [3:0][1:0][3:0]  lookup_size;
    logic [3:0][1:0]       lookup_wide;
    logic [3:0][1:0][1:0]  lookup_class;
    logic [3:0][6:0]       lookup_overflow;

    shape_classifier u_shape_classifier (
        .clk                 (clk_core),
        .desc_valid          (desc_valid),
        .desc_data           (desc_data),
        .desc_overflow       (desc_overflow),
        .template_select     (template_select),
        .template_write      (template_write),
        .template_copy       (template_copy),
        .template_key        (template_key),
        .template_write_data (template_write_data),
        .template_read_data  (template_read_data),
        .lookup_valid        (lookup_valid),
        .lookup_row          (lookup_row),
        .lookup_size         (lookup_size),
        .lookup_wide         (lookup_wide),
        .lookup_class        (lookup_class),
        .lookup_overflow     (lookup_overflow)
    );

    // ------------------------------------------------------------------------
    // Topology and results
    // ------------------------------------------------------------------------

    logic [9:0]      seed_limit;
    logic [9:0]      pixel_limit;
    logic [4:0]      looper_count_limit;
    logic [3:0]      looper_size_limit;
    logic [3:0]      z_low;
    logic [3:0]      z_high;
    logic [3:0][4:0] rule_min_tracks;
    logic [3:0][2:0] rule_min_sectors;
    logic [3:0][4:0] rule_min_wides;
    logic [3:0]      rule_enable;
    logic            clear_counters;
    logic [31:0]     count_bunches;
    logic [31:0]     count_accepts;
    logic [31:0]     count_noise;
    logic [31:0]     count_looper;
    logic [31:0]     count_framing;

    topology_unit u_topology_unit (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .bunch_marker       (bunch_marker[10:9]),
        .bunch_bcid         (bunch_bcid),
        .bunch_framing      (bunch_framing),
        .pixel_count        (pixel_count),
        .framing_drop       (framing_drop),
        .lookup_valid       (lookup_valid),
        .lookup_row         (lookup_row),
        .lookup_size        (lookup_size),
        .lookup_wide        (lookup_wide),
        .lookup_class       (lookup_class),
        .lookup_overflow    (lookup_overflow),
        .seed_limit         (seed_limit),
        .pixel_limit        (pixel_limit),
        .looper_count_limit (looper_count_limit),
        .looper_size_limit  (looper_size_limit),
        .z_low              (z_low),
        .z_high             (z_high),
        .rule_min_tracks    (rule_min_tracks),
        .rule_min_sectors   (rule_min_sectors),
        .rule_min_wides     (rule_min_wides),
        .rule_enable        (rule_enable),
        .clear_counters     (clear_counters),
        .count_bunches      (count_bunches),
        .count_accepts      (count_accepts),
        .count_noise        (count_noise),
        .count_looper       (count_looper),
        .count_framing      (count_framing),
        .result_word        (result_word),
        .result_bcid        (result_bcid),
        .result_valid       (result_valid)
    );

    // ------------------------------------------------------------------------
    // AHB-Lite slave and registers
    // ------------------------------------------------------------------------

    logic        request_toggle;
    logic [13:2] request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic        acknowledge_toggle;
    logic        core_ready;
    logic [31:0] response_data;
    logic        response_error;

    ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .core_ready         (core_ready),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    register_block u_register_block (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .hresetn             (hresetn),
        .request_toggle      (request_toggle),
        .request_address     (request_address),
        .request_write       (request_write),
        .request_data        (request_data),
        .acknowledge_toggle  (acknowledge_toggle),
        .core_ready          (core_ready),
        .response_data       (response_data),
        .response_error      (response_error),
        .busy                (busy),
        .run                 (run),
        .template_copy       (template_copy),
        .seed_limit          (seed_limit),
        .pixel_limit         (pixel_limit),
        .looper_count_limit  (looper_count_limit),
        .looper_size_limit   (looper_size_limit),
        .z_low               (z_low),
        .z_high              (z_high),
        .rule_min_tracks     (rule_min_tracks),
        .rule_min_sectors    (rule_min_sectors),
        .rule_min_wides      (rule_min_wides),
        .rule_enable         (rule_enable),
        .clear_counters      (clear_counters),
        .count_bunches       (count_bunches),
        .count_accepts       (count_accepts),
        .count_noise         (count_noise),
        .count_looper        (count_looper),
        .count_framing       (count_framing),
        .template_select     (template_select),
        .template_write      (template_write),
        .template_key        (template_key),
        .template_write_data (template_write_data),
        .template_read_data  (template_read_data)
    );

endmodule
