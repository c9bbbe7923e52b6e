// ============================================================================
// run_reset.sv : CONTROL.RUN after an edge of the core reset
// ============================================================================

module run_reset (
    input  logic             clk_core,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             hresetn,
    input  logic             request_toggle,
    input  logic [13:2]      request_address,
    input  logic             request_write,
    input  logic [31:0]      request_data,
    input  logic             busy,
    input  logic [4:0][31:0] counts,
    input  logic [7:0]       template_read_data,
    output logic             reached
);

    logic run;
    logic seen;
    logic reset_before;

    register_block u_register_block (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .hresetn             (hresetn),
        .request_toggle      (request_toggle),
        .request_address     (request_address),
        .request_write       (request_write),
        .request_data        (request_data),
        .acknowledge_toggle  (),
        .core_ready          (),
        .response_data       (),
        .response_error      (),
        .busy                (busy),
        .run                 (run),
        .template_copy       (),
        .seed_limit          (),
        .pixel_limit         (),
        .looper_count_limit  (),
        .looper_size_limit   (),
        .z_low               (),
        .z_high              (),
        .rule_min_tracks     (),
        .rule_min_sectors    (),
        .rule_min_wides      (),
        .rule_enable         (),
        .clear_counters      (),
        .count_bunches       (counts[0]),
        .count_accepts       (counts[1]),
        .count_noise         (counts[2]),
        .count_looper        (counts[3]),
        .count_framing       (counts[4]),
        .template_select     (),
        .template_write      (),
        .template_key        (),
        .template_write_data (),
        .template_read_data  (template_read_data)
    );

    // Reset history
    reset_history #(.EDGES(1)) history (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .seen        (seen),
        .settled     (),
        .short_pulse (),
        .low_before  (reset_before)
    );

    // The rule that the map input proofs assume as run_cleared
    always_comb begin
        run_cleared: assert (!reset_before || !run);
    end

    // Witness of RUN written after a reset
    assign reached = seen && run;

endmodule
