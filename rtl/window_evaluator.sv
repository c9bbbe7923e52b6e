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
    logic [BAND_ROWS-1:0][17:0]      band;
    logic [5:0][15:0]                seeds;
    logic [5:0][15:0][WORD_BITS-1:0] words;
    logic [5:0][3:0][WORD_BITS-1:0]  next_words;
    logic [5:0][3:0]                 next_have;
    logic [5:0][3:0]                 next_counts;

    // ------------------------------------------------------------------------
    // Stage 1: row band of the group
    // ------------------------------------------------------------------------

    // Group 0 is taken in the cycle after the image load, group 1 in the next
    assign upper_group = band_group0;

    for (genvar j = 0; j < BAND_ROWS; j++) begin : band_row
        logic [17:0] lower;
        logic [17:0] upper;
        assign lower        = (j >= 1) ? image[(j + 11) % 12] : '0;
        assign upper        = (j + 5 <= 11) ? image[(j + 5) % 12] : '0;
        assign band_next[j] = upper_group ? upper : lower;
    end

    always_ff @(posedge clk_core) begin
        band <= band_next;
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
                    if (c - FOOT_W + i < 0 || c - FOOT_W + i > 17) begin : off_image
                        assign area[j][i] = 1'b0;
                    end else begin : on_image
                        assign area[j][i] = band[r+j][c-FOOT_W+i];
                    end
                end
            end

            position_evaluator #(
                .FOOT_W (FOOT_W),
                .FOOT_Z (FOOT_Z),
                .COLUMN (c)
            ) check (
                .area   (area),
                .seed   (seeds[r][c-1]),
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
    // candidate before the selection. The word is chosen by the left pixel,
    // not by the late seed flag: a left seed has it fired, a right seed not.

    for (genvar r = 0; r < 6; r++) begin : row_select
        logic [15:0]                row_seeds;
        logic [17:0]                row_pixels;
        logic [16*WORD_BITS-1:0]    row_words_flat;
        logic [7:0]                 pair_seed;
        logic [8*WORD_BITS-1:0]     pair_word;
        logic [31:0]                pick;
        logic [4*WORD_BITS-1:0]     slots;
        logic [3:0]                 count;

        assign row_seeds      = seeds[r];
        assign row_pixels     = band[r+1];
        assign row_words_flat = words[r];

        always_comb begin
            for (int p = 0; p < 8; p++) begin
                pair_seed[p] = row_seeds[2*p] | row_seeds[2*p+1];
                pair_word[p*WORD_BITS+:WORD_BITS] = row_pixels[2*p+1] ? row_words_flat[2*p*WORD_BITS+:WORD_BITS]
                                                                      : row_words_flat[(2*p+1)*WORD_BITS+:WORD_BITS];
            end
        end

        // Slot k takes the pair with exactly k seeds before it
        always_comb begin
            logic [4:0] earlier;
            earlier = 5'b00001;
            for (int p = 0; p < 8; p++) begin
                for (int k = 0; k < 4; k++) begin
                    pick[8*k+p] = pair_seed[p] & earlier[k] & ~earlier[k+1];
                end
                earlier = earlier | ((earlier << 1) & {5{pair_seed[p]}});
            end
        end

        always_comb begin
            slots = '0;
            for (int k = 0; k < 4; k++) begin
                for (int p = 0; p < 8; p++) begin
                    slots[k*WORD_BITS+:WORD_BITS] = slots[k*WORD_BITS+:WORD_BITS]
                                                  | ({WORD_BITS{pick[8*k+p]}} & pair_word[p*WORD_BITS+:WORD_BITS]);
                end
            end
        end

        always_comb begin
            count = '0;
            for (int p = 0; p < 8; p++) begin
                count = count + 4'(pair_seed[p]);
            end
        end

        assign next_words[r]  = slots;
        assign next_counts[r] = count;
        assign next_have[r]   = {count > 4'd3, count > 4'd2, count > 4'd1, count > 4'd0};
    end

    always_ff @(posedge clk_core) begin
        row_words  <= next_words;
        row_have   <= next_have;
        row_counts <= next_counts;
    end

endmodule
