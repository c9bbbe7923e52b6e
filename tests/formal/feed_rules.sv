// ============================================================================
// feed_rules.sv : what the top feeds a sector at its ports
// ============================================================================

module feed_rules (
    input  logic clk_core,
    input  logic rst_n,
    input  logic map_in_valid,
    input  logic map_in_half,
    output logic settled,
    output logic reset_long,
    output logic half_valid,
    output logic pairing,
    output logic reset_quiet
);

    logic short_pulse;
    logic reset_before;
    logic half0_before;

    // The rules hold once the sector has sampled its reset low at two
    // successive edges. Before that lies the power-up, which no rule covers.
    reset_history #(.EDGES(2)) history (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .seen        (),
        .settled     (settled),
        .short_pulse (short_pulse),
        .low_before  (reset_before)
    );

    always_ff @(posedge clk_core) begin
        half0_before <= map_in_valid && !map_in_half;
    end

    // Rules
    assign reset_long  = !short_pulse;
    assign half_valid  = !map_in_half || map_in_valid;
    assign pairing     = !(map_in_valid && map_in_half) || half0_before;
    assign reset_quiet = !reset_before || (!map_in_valid && !map_in_half);

endmodule
