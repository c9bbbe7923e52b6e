// ============================================================================
// core_rules.sv : rules for the core reset, mode and RUN
// ============================================================================

module core_rules (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic test_mode,
    input  logic rst_n,
    input  logic run,
    output logic power_up,
    output logic reset_long,
    output logic run_cleared,
    output logic mode_steady
);

    logic       seen;
    logic       short_pulse;
    logic       reset_before;
    logic [2:0] high_edges;
    logic       mode_before;

    reset_history #(.EDGES(8)) core_history (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .seen        (seen),
        .settled     (),
        .short_pulse (short_pulse),
        .low_before  ()
    );

    reset_history #(.EDGES(1)) distributed_history (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .seen        (),
        .settled     (),
        .short_pulse (),
        .low_before  (reset_before)
    );

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            high_edges <= '0;
        end else if (high_edges != 3'd4) begin
            high_edges <= high_edges + 3'd1;
        end
        mode_before <= test_mode;
    end

    // rst_core_n is low from power-up and every reset lasts 8 edges or more
    assign power_up   = seen || !rst_core_n;
    assign reset_long = !short_pulse;

    // RUN is a configuration register, cleared at every edge of the
    // distributed reset. In test mode its clock gate is open, so it may be 1
    // right after the reset.
    assign run_cleared = !reset_before || !run;

    // The mode changes only with rst_core_n high now and at the last four
    // edges, by which the synchronizer and the sector flops have released.
    assign mode_steady = test_mode == mode_before || (rst_core_n && high_edges == 3'd4);

endmodule
