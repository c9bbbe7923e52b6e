// ============================================================================
// sector_aligner.sv : sector input, halo exchange and bunch image
// ============================================================================

module sector_aligner (
    input  logic              clk_core,
    input  logic              rst_n,
    input  logic              scan_enable,
    input  logic              test_mode,
    input  logic [95:0]       map_in_data,
    input  logic              map_in_valid,
    input  logic              map_in_half,
    input  logic [5:0]        halo_lo_in,
    input  logic [5:0]        halo_hi_in,
    output logic [5:0]        halo_lo_out,
    output logic [5:0]        halo_hi_out,
    output logic [11:0][17:0] image,
    output logic              image_loaded
);

    logic [95:0]       slice_data;
    logic              slice_valid;
    logic              slice_half;
    logic [5:0][17:0]  half_rows;
    logic [5:0][17:0]  lower_rows;
    logic              test_enable;
    logic              lower_load;
    logic              image_load;
    logic              lower_clk;
    logic              image_clk;

    // ------------------------------------------------------------------------
    // Sector input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        slice_data <= map_in_data;
        slice_half <= map_in_half;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= map_in_valid;
        end
    end

    // Border columns to the neighbours
    assign halo_lo_out = slice_data[5:0];
    assign halo_hi_out = slice_data[95:90];

    // Rows of the half with both halo columns
    for (genvar r = 0; r < 6; r++) begin : half_row
        assign half_rows[r][0]  = halo_lo_in[r];
        assign half_rows[r][17] = halo_hi_in[r];
        for (genvar c = 0; c < 16; c++) begin : column
            assign half_rows[r][c+1] = slice_data[6*c+r];
        end
    end

    // ------------------------------------------------------------------------
    // Half-0 register and bunch image register
    // ------------------------------------------------------------------------

    assign test_enable = scan_enable | test_mode;
    assign lower_load  = slice_valid & ~slice_half;
    assign image_load  = slice_valid & slice_half;

    clock_gate lower_gate (
        .clk         (clk_core),
        .enable      (lower_load),
        .test_enable (test_enable),
        .gated_clk   (lower_clk)
    );

    clock_gate image_gate (
        .clk         (clk_core),
        .enable      (image_load),
        .test_enable (test_enable),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge lower_clk) begin
        lower_rows <= half_rows;
    end

    // The image holds both groups while the next bunch's half 0 arrives
    always_ff @(posedge image_clk) begin
        image <= {half_rows, lower_rows};
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            image_loaded <= 1'b0;
        end else begin
            image_loaded <= image_load;
        end
    end

endmodule
