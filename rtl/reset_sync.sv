// ============================================================================
// reset_sync.sv : core reset synchronizer and distribution flops
// ============================================================================

module reset_sync #(
    parameter int COPIES = 4
) (
    input  logic              clk,
    input  logic              rst_in_n,
    input  logic              test_mode,
    output logic              rst_out_n,
    output logic [COPIES-1:0] rst_copy_n
);

    logic [1:0]        stage;
    logic              launch;
    logic [COPIES-1:0] copy;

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

    // One more flop for each partition, placed beside its reset pin, so that
    // its reset is one register-to-pin hop and follows the top's by one cycle.
    // The keep stops synthesis from merging the copies.
    for (genvar i = 0; i < COPIES; i++) begin : gen_copy
        (* keep *)
        always_ff @(posedge clk) begin
            copy[i] <= launch;
        end

        assign rst_copy_n[i] = test_mode ? rst_in_n : copy[i];
    end

endmodule
