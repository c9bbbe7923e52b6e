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
    output logic [5:0][3:0]                   row_have,
    output logic [5:0][3:0]                   row_counts
);

    // Rows 6g-1 to 6g+5+FOOT_Z: seed rows, windows and the rows around them
    localparam int BAND_ROWS = 7 + FOOT_Z;

    logic                            band_group0;
    logic                            upper_group;
    logic [BAND_ROWS-1:0][17:0]      band_next;
    logic [BAND_ROWS-1:1][17:0]      band;
    logic [5:0][15:0]                next_seeds;
    logic [5:0][15:0]                seeds;
    logic [5:0][15:0][WORD_BITS-1:0] words;
    logic [5:0][3:0][WORD_BITS-1:0]  next_words;
    logic [5:0][3:0]                 next_have;
    logic [5:0][3:0]                 next_counts;

    // ------------------------------------------------------------------------
    // Stage 1: row band and seed flags of the group
    // ------------------------------------------------------------------------

    // Group 0 is taken in the cycle after the image load, group 1 in the next
    assign upper_group = band_group0;

    always_comb begin
        for (int j = 0; j < BAND_ROWS; j++) begin
            if (upper_group) begin
                band_next[j] = (j + 5 <= 11) ? image[(j + 5) % 12] : '0;
            end else begin
                band_next[j] = (j >= 1) ? image[(j + 11) % 12] : '0;
            end
        end
    end

    // The seed rule is evaluated a second time here, ahead of the region fill
    // of stage 2, so that the row selection can start at the stage 2 edge.
    for (genvar r = 0; r < 6; r++) begin : seed_row
        for (genvar c = 1; c <= 16; c++) begin : column
            logic [FOOT_Z+1:0][2*FOOT_W:0] area;

            for (genvar j = 0; j < FOOT_Z + 2; j++) begin : area_row
                for (genvar i = 0; i <= 2 * FOOT_W; i++) begin : area_column
                    if (c - FOOT_W + i >= 0 && c - FOOT_W + i <= 17) begin : in_image
                        assign area[j][i] = band_next[r+j][c-FOOT_W+i];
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
                .seed   (next_seeds[r][c-1]),
                .region (),
                .border ()
            );
        end
    end

    always_ff @(posedge clk_core) begin
        band  <= band_next[BAND_ROWS-1:1];
        seeds <= next_seeds;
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
    // Stage 2: regions of the positions
    // ------------------------------------------------------------------------

    // Row z-1 is not needed here: it only decides the seed rule.
    for (genvar r = 0; r < 6; r++) begin : region_row
        for (genvar c = 1; c <= 16; c++) begin : column
            logic [FOOT_Z+1:0][2*FOOT_W:0] area;

            for (genvar i = 0; i <= 2 * FOOT_W; i++) begin : area_column
                assign area[0][i] = 1'b0;
            end
            for (genvar j = 1; j < FOOT_Z + 2; j++) begin : area_row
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
                .seed   (),
                .region (words[r][c-1][WORD_BITS-2:0]),
                .border (words[r][c-1][WORD_BITS-1])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: first four seeds of each row
    // ------------------------------------------------------------------------

    // Of two neighbouring positions in a row at most one is a seed, because
    // the right one has a fired left neighbour. Each pair is reduced to one
    // candidate before the selection.

    // Thermometer sum saturating at 4
    function automatic logic [3:0] add_saturated(logic [3:0] a, logic [3:0] b);
        logic [3:0] sum;
        sum[0] = a[0] | b[0];
        sum[1] = a[1] | b[1] | (a[0] & b[0]);
        sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
        sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        return sum;
    endfunction

    for (genvar r = 0; r < 6; r++) begin : row_select
        logic [7:0]                pair_seed;
        logic [7:0][WORD_BITS-1:0] pair_word;
        logic [7:0][3:0]           prefix;
        logic [7:0][3:0]           earlier;
        logic [3:0][7:0]           pick;

        always_comb begin
            for (int p = 0; p < 8; p++) begin
                pair_seed[p] = seeds[r][2*p] | seeds[r][2*p+1];
                pair_word[p] = seeds[r][2*p] ? words[r][2*p] : words[r][2*p+1];
            end
        end

        // Sklansky prefix over the pairs
        always_comb begin
            for (int p = 0; p < 8; p++) begin
                prefix[p] = {3'b000, pair_seed[p]};
            end
            for (int level = 0; level < 3; level++) begin
                for (int p = 0; p < 8; p++) begin
                    if (((p >> level) & 1) != 0) begin
                        prefix[p] = add_saturated(prefix[p], prefix[((p >> level) << level) - 1]);
                    end
                end
            end
            earlier[0] = '0;
            for (int p = 1; p < 8; p++) begin
                earlier[p] = prefix[p-1];
            end
        end

        always_comb begin
            for (int p = 0; p < 8; p++) begin
                pick[0][p] = pair_seed[p] & ~earlier[p][0];
                pick[1][p] = pair_seed[p] & earlier[p][0] & ~earlier[p][1];
                pick[2][p] = pair_seed[p] & earlier[p][1] & ~earlier[p][2];
                pick[3][p] = pair_seed[p] & earlier[p][2] & ~earlier[p][3];
            end
        end

        always_comb begin
            for (int k = 0; k < 4; k++) begin
                next_words[r][k] = '0;
                for (int p = k; p < 8; p++) begin
                    next_words[r][k] = next_words[r][k] | ({WORD_BITS{pick[k][p]}} & pair_word[p]);
                end
            end
        end

        always_comb begin
            next_counts[r] = '0;
            for (int p = 0; p < 8; p++) begin
                next_counts[r] = next_counts[r] + 4'(pair_seed[p]);
            end
        end

        assign next_have[r] = prefix[7];
    end

    always_ff @(posedge clk_core) begin
        row_words  <= next_words;
        row_have   <= next_have;
        row_counts <= next_counts;
    end

endmodule
