// ============================================================================
// sdlclkp_model.sv : kit clock gate cell as the proofs read it
// ============================================================================

// read_slang leaves the kit's own model of this cell as a black box. This
// model has its function, a latch open while CLK is low and an AND, so
// formalff -declockgate can turn the gated flops into enable flops.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
