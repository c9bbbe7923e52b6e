// ============================================================================
// reset_sync.sv : core reset synchronizer and distribution flop
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [1:0] stage;
    logic       launch;

    // two stages, asynchronous assertion
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // The distributed reset leaves a plain flop on both edges, so every core
    // register and SRAM pin sees it change only at a clock edge on a timed path.
    always_ff @(posedge clk) begin
        launch <= stage[1];
    end

    assign rst_out_n = test_mode ? rst_in_n : launch;

endmodule
