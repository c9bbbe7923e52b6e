// ============================================================================
// map_flag_reset.sv : map input beside its mutant without flag copy reset
// ============================================================================

module map_flag_reset (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         test_mode,
    input  logic         run,
    input  logic [383:0] map_data,
    input  logic         map_valid,
    input  logic [11:0]  map_bcid,
    output logic         differs
);

    logic         rst_n;
    logic [3:0]   sector_rst_n;
    logic [383:0] original_data;
    logic [3:0]   original_valid;
    logic [3:0]   original_half;
    logic [11:0]  original_bcid;
    logic         original_framing;
    logic [9:0]   original_pixels;
    logic [10:0]  original_marker;
    logic         original_busy;
    logic         original_drop;
    logic [383:0] mutant_data;
    logic [3:0]   mutant_valid;
    logic [3:0]   mutant_half;
    logic [11:0]  mutant_bcid;
    logic         mutant_framing;
    logic [9:0]   mutant_pixels;
    logic [10:0]  mutant_marker;
    logic         mutant_busy;
    logic         mutant_drop;
    logic         power_up;
    logic         core_reset_long;
    logic         run_cleared;
    logic         mode_steady;
    logic         top_settled;
    logic [3:0]   settled;
    logic         bunch_seen = 1'b0;

    // Reset synchronizer, original and mutant
    reset_sync #(.COPIES(4)) u_reset_sync (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_out_n  (rst_n),
        .rst_copy_n (sector_rst_n)
    );

    map_input original (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .run           (run),
        .map_data      (map_data),
        .map_valid     (map_valid),
        .map_bcid      (map_bcid),
        .slice_data    (original_data),
        .slice_valid   (original_valid),
        .slice_half    (original_half),
        .bunch_bcid    (original_bcid),
        .bunch_framing (original_framing),
        .pixel_count   (original_pixels),
        .bunch_marker  (original_marker),
        .busy          (original_busy),
        .framing_drop  (original_drop)
    );

    map_input_mutant mutant (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .run           (run),
        .map_data      (map_data),
        .map_valid     (map_valid),
        .map_bcid      (map_bcid),
        .slice_data    (mutant_data),
        .slice_valid   (mutant_valid),
        .slice_half    (mutant_half),
        .bunch_bcid    (mutant_bcid),
        .bunch_framing (mutant_framing),
        .pixel_count   (mutant_pixels),
        .bunch_marker  (mutant_marker),
        .busy          (mutant_busy),
        .framing_drop  (mutant_drop)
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

    // bunch_framing follows a reset register by one cycle, so the outputs
    // other than the flags are compared from the third edge of the reset
    reset_history #(.EDGES(3)) top_history (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .seen        (),
        .settled     (top_settled),
        .short_pulse (),
        .low_before  ()
    );

    always_comb begin
        others_equal: assert (!top_settled
                              || (original_data == mutant_data && original_bcid == mutant_bcid
                                  && original_framing == mutant_framing && original_pixels == mutant_pixels
                                  && original_marker == mutant_marker && original_busy == mutant_busy
                                  && original_drop == mutant_drop));
    end

    // The aligner takes the valid flag into its slice_valid register under
    // its own reset, and reads its half flag only beside that register.
    for (genvar s = 0; s < 4; s++) begin : sector
        reset_history #(.EDGES(2)) history (
            .clk         (clk_core),
            .rst_n       (sector_rst_n[s]),
            .seen        (),
            .settled     (settled[s]),
            .short_pulse (),
            .low_before  ()
        );

        always_comb begin
            valid_read: assert (!settled[s] || !sector_rst_n[s] || original_valid[s] == mutant_valid[s]);
            half_read:  assert (!settled[s] || !(sector_rst_n[s] && original_valid[s])
                                || original_half[s] == mutant_half[s]);
        end
    end

    // Witness after a bunch
    always_ff @(posedge clk_core) begin
        bunch_seen <= bunch_seen || (settled[0] && sector_rst_n[0] && original_half[0]);
    end

    assign differs = bunch_seen && (original_valid != mutant_valid || original_half != mutant_half);

endmodule
