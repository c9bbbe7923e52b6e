// ============================================================================
// window_evaluator.sv : 96 position evaluators of one sector
// ============================================================================

module window_evaluator #(
    parameter int FOOT_W = 3,
    parameter int FOOT_Z = 3,
    localparam int SPAN = 2 * FOOT_W - 1,
    localparam int WORD_BITS = FOOT_Z * SPAN - FOOT_W + 1
) (
    input  logic                              clk_core,
    input  logic                              rst_n,
    input  logic [11:0][17:0]                 image,
    input  logic                              image_loaded,
    output logic                              lists_group0,
    output logic [5:0][3:0][WORD_BITS-1:0]    row_words,
    output logic [5:0][4:0]                   row_counts
);

    // Band rows 6g-1 to 6g+5+FOOT_Z: seed rows, windows and the rows around them
    localparam int BAND_ROWS = 7 + FOOT_Z;

    logic                           band_group0;
    logic                           upper_group;
    logic [BAND_ROWS-1:0][17:0]     band;
    logic [5:0][15:0]               seeds;
    logic [5:0][15:0][WORD_BITS-1:0] words;
    logic [5:0][3:0][WORD_BITS-1:0] next_words;
    logic [5:0][4:0]                next_counts;

    // ------------------------------------------------------------------------
    // Stage 1: row band of the group
    // ------------------------------------------------------------------------

    // Group 0 is banded in the cycle after the image load, group 1 in the next
    assign upper_group = band_group0;

    always_ff @(posedge clk_core) begin
        for (int j = 0; j < BAND_ROWS; j++) begin
            if (upper_group) begin
                band[j] <= (j + 5 <= 11) ? image[(j + 5) % 12] : '0;
            end else begin
                band[j] <= (j >= 1) ? image[(j + 11) % 12] : '0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            band_group0  <= 1'b0;
            lists_group0 <= 1'b0;
        end else begin
            band_group0  <= image_loaded;
            lists_group0 <= band_group0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: position evaluators
    // ------------------------------------------------------------------------

    for (genvar r = 0; r < 6; r++) begin : row
        for (genvar c = 1; c <= 16; c++) begin : column
            logic [FOOT_Z+1:0][2*FOOT_W:0] area;

            for (genvar j = 0; j < FOOT_Z + 2; j++) begin : area_row
                for (genvar i = 0; i <= 2 * FOOT_W; i++) begin : area_column
                    if (c - FOOT_W + i >= 0 && c - FOOT_W + i <= 17) begin : in_image
                        assign area[j][i] = band[r+j][c-FOOT_W+i];
                    end else begin : off_image
                        assign area[j][i] = 1'b0;
                    end
                end
            end

            position_evaluator #(
                .FOOT_W (FOOT_W),
                .FOOT_Z (FOOT_Z),
                .COLUMN (c)
            ) evaluator (
                .area   (area),
                .seed   (seeds[r][c-1]),
                .region (words[r][c-1][WORD_BITS-2:0]),
                .border (words[r][c-1][WORD_BITS-1])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: first four seeds and seed count of each row
    // ------------------------------------------------------------------------

    // Seed counts earlier each position as 4-bit thermometers saturating at 4
    function automatic logic [3:0] add_saturated(logic [3:0] a, logic [3:0] b);
        logic [3:0] sum;
        sum[0] = a[0] | b[0];
        sum[1] = a[1] | b[1] | (a[0] & b[0]);
        sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
        sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        return sum;
    endfunction

    for (genvar r = 0; r < 6; r++) begin : row_select
        logic [15:0][3:0] prefix;
        logic [15:0][3:0] earlier;
        logic [3:0][15:0] pick;

        // Sklansky prefix over the 16 positions
        always_comb begin
            for (int i = 0; i < 16; i++) begin
                prefix[i] = {3'b000, seeds[r][i]};
            end
            for (int level = 0; level < 4; level++) begin
                for (int i = 0; i < 16; i++) begin
                    if (((i >> level) & 1) != 0) begin
                        prefix[i] = add_saturated(prefix[i], prefix[((i >> level) << level) - 1]);
                    end
                end
            end
            earlier[0] = '0;
            for (int i = 1; i < 16; i++) begin
                earlier[i] = prefix[i-1];
            end
        end

        always_comb begin
            for (int i = 0; i < 16; i++) begin
                pick[0][i] = seeds[r][i] & ~earlier[i][0];
                pick[1][i] = seeds[r][i] & earlier[i][0] & ~earlier[i][1];
                pick[2][i] = seeds[r][i] & earlier[i][1] & ~earlier[i][2];
                pick[3][i] = seeds[r][i] & earlier[i][2] & ~earlier[i][3];
            end
        end

        always_comb begin
            for (int k = 0; k < 4; k++) begin
                next_words[r][k] = '0;
                for (int i = k; i < 16; i++) begin
                    next_words[r][k] = next_words[r][k] | ({WORD_BITS{pick[k][i]}} & words[r][i]);
                end
            end
        end

        always_comb begin
            next_counts[r] = '0;
            for (int i = 0; i < 16; i++) begin
                next_counts[r] = next_counts[r] + 5'(seeds[r][i]);
            end
        end
    end

    always_ff @(posedge clk_core) begin
        row_words  <= next_words;
        row_counts <= next_counts;
    end

endmodule
