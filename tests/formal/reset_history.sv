// ============================================================================
// reset_history.sv : edges of an active-low reset seen so far
// ============================================================================

module reset_history #(
    parameter int EDGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic seen,
    output logic settled,
    output logic short_pulse,
    output logic low_before
);

    // No reset seen at power-up
    logic [3:0] low_edges = '0;
    logic       seen_q    = 1'b0;
    logic       settled_q = 1'b0;
    logic       low_q     = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            low_edges <= '0;
        end else if (low_edges < 4'(EDGES)) begin
            low_edges <= low_edges + 4'd1;
        end
        seen_q    <= seen_q | !rst_n;
        settled_q <= settled_q | (!rst_n && low_edges >= 4'(EDGES - 1));
        low_q     <= !rst_n;
    end

    // Settled from the edge that completes the first reset of EDGES edges
    assign seen       = seen_q;
    assign settled    = settled_q || (!rst_n && low_edges >= 4'(EDGES - 1));
    assign low_before = low_q;

    // A reset that ends after fewer than EDGES edges
    assign short_pulse = rst_n && low_edges != '0 && low_edges < 4'(EDGES);

endmodule
