// ============================================================================
// cluster_compactor.sv : first four seeds of a bunch as descriptors
// ============================================================================

module cluster_compactor #(
    parameter int FOOT_W = 3,
    parameter int FOOT_Z = 3,
    localparam int SPAN = 2 * FOOT_W - 1,
    localparam int WORD_BITS = FOOT_Z * SPAN - FOOT_W + 1
) (
    input  logic                           clk_core,
    input  logic                           rst_n,
    input  logic                           lists_group0,
    input  logic [5:0][3:0][WORD_BITS-1:0] row_words,
    input  logic [5:0][3:0]                row_have,
    input  logic [5:0][3:0]                row_counts,
    output logic [1:0]                     desc_valid,
    output logic [39:0]                    desc_data,
    output logic [6:0]                     desc_overflow
);

    // A list holds up to four entries and a thermometer of how many are
    // valid (bits 3:0). An entry is a seed's row and its region word.
    localparam int ENTRY_BITS = 4 + WORD_BITS;
    localparam int LIST_BITS  = 4 + 4 * ENTRY_BITS;

    // Thermometer sum saturating at 4
    function automatic logic [3:0] add_saturated(logic [3:0] a, logic [3:0] b);
        logic [3:0] sum;
        sum[0] = a[0] | b[0];
        sum[1] = a[1] | b[1] | (a[0] & b[0]);
        sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
        sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        return sum;
    endfunction

    // First four entries of seven lists taken in order
    // Every output slot selects from all candidates at once, so the depth is
    // one prefix over the thermometers and one wide AND-OR.
    function automatic logic [LIST_BITS-1:0] first_four(logic [7*LIST_BITS-1:0] lists);
        logic [LIST_BITS-1:0] result;
        logic [27:0]          prefix;
        logic [27:0]          earlier;
        logic [34:0]          offset;

        for (int i = 0; i < 7; i++) begin
            prefix[4*i+:4] = lists[i*LIST_BITS+:4];
        end
        for (int level = 0; level < 3; level++) begin
            for (int i = 0; i < 7; i++) begin
                if (((i >> level) & 1) != 0) begin
                    prefix[4*i+:4] = add_saturated(prefix[4*i+:4], prefix[4*(((i >> level) << level) - 1)+:4]);
                end
            end
        end
        earlier = {prefix[23:0], 4'b0000};

        // Bit 5i+m is 1 when exactly m entries come before list i
        for (int i = 0; i < 7; i++) begin
            offset[5*i+:5] = {earlier[4*i+:4], 1'b1} & ~{1'b0, earlier[4*i+:4]};
        end

        result = '0;
        result[3:0] = prefix[27:24];
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < 7; i++) begin
                for (int j = 0; j < 4; j++) begin
                    if (j <= k && lists[i*LIST_BITS+j] && offset[5*i+k-j]) begin
                        result[4+k*ENTRY_BITS+:ENTRY_BITS] = result[4+k*ENTRY_BITS+:ENTRY_BITS]
                                                           | lists[i*LIST_BITS+4+j*ENTRY_BITS+:ENTRY_BITS];
                    end
                end
            end
        end
        return result;
    endfunction

    function automatic logic [LIST_BITS-1:0] row_list(int row, logic [4*WORD_BITS-1:0] words, logic [3:0] have);
        logic [LIST_BITS-1:0] list;
        list[3:0] = have;
        for (int k = 0; k < 4; k++) begin
            list[4+k*ENTRY_BITS+:ENTRY_BITS] = {4'(row), words[k*WORD_BITS+:WORD_BITS]};
        end
        return list;
    endfunction

    // At most one seed fits each 2 x 2 block of the image, so a group has at
    // most 24 seeds and a bunch 48. The 127 limit of the count is never met.
    function automatic logic [4:0] group_count(logic [5:0][3:0] counts);
        return 5'(counts[0]) + 5'(counts[1]) + 5'(counts[2])
             + 5'(counts[3]) + 5'(counts[4]) + 5'(counts[5]);
    endfunction

    // Region figures and descriptor of one entry
    // The window holds at most 15 pixels, so the size needs no saturation.
    function automatic logic [19:0] describe(logic [ENTRY_BITS-1:0] entry);
        logic [FOOT_Z*SPAN-1:0] mask;
        logic [SPAN-1:0]        used;
        logic [3:0]             size;
        int                     xmin;
        int                     xmax;
        logic [2:0]             width;
        logic [8:0]             pattern;
        logic                   oversize;

        mask = (FOOT_Z*SPAN)'({entry, 1'b1, (FOOT_W-1)'(0)});

        used = '0;
        size = '0;
        for (int dy = 0; dy < FOOT_Z; dy++) begin
            for (int x = 0; x < SPAN; x++) begin
                used[x] = used[x] | mask[dy*SPAN+x];
                size    = size + 4'(mask[dy*SPAN+x]);
            end
        end

        xmin = FOOT_W - 1;
        for (int x = FOOT_W - 2; x >= 0; x--) begin
            if (used[x]) begin
                xmin = x;
            end
        end
        xmax = FOOT_W - 1;
        for (int x = FOOT_W; x < SPAN; x++) begin
            if (used[x]) begin
                xmax = x;
            end
        end
        width = 3'(xmax - xmin);

        pattern = '0;
        for (int dy = 0; dy < FOOT_Z; dy++) begin
            for (int dx = 0; dx < FOOT_W; dx++) begin
                pattern[dy*FOOT_W+dx] = mask[dy*SPAN+xmin+dx];
            end
        end

        oversize = 1'(entry >> (WORD_BITS - 1)) | (width >= 3'(FOOT_W));
        return {(width > 3'd3) ? 2'd3 : 2'(width), 4'(entry >> WORD_BITS), size, oversize, pattern};
    endfunction

    logic [24*WORD_BITS-1:0]  words;
    logic [23:0]              have;
    logic [7*LIST_BITS-1:0]   group0_lists;
    logic [7*LIST_BITS-1:0]   bunch_lists;
    logic                     group1_due;
    logic                     send_first;
    logic                     send_second;
    logic [LIST_BITS-1:0]     group0;
    logic [4:0]               group0_count;
    logic [LIST_BITS-1:0]     bunch;
    logic [5:0]               bunch_count;
    logic [1:0]               lane_valid;
    logic [39:0]              lane_data;

    assign words = row_words;
    assign have  = row_have;

    // ------------------------------------------------------------------------
    // Group 0 selection
    // ------------------------------------------------------------------------

    always_comb begin
        group0_lists = '0;
        for (int r = 0; r < 6; r++) begin
            group0_lists[r*LIST_BITS+:LIST_BITS] = row_list(r, words[4*r*WORD_BITS+:4*WORD_BITS], have[4*r+:4]);
        end
    end

    always_ff @(posedge clk_core) begin
        group0       <= first_four(group0_lists);
        group0_count <= group_count(row_counts);
    end

    // ------------------------------------------------------------------------
    // Group 1 selection behind group 0
    // ------------------------------------------------------------------------

    always_comb begin
        bunch_lists[LIST_BITS-1:0] = group0;
        for (int r = 0; r < 6; r++) begin
            bunch_lists[(r+1)*LIST_BITS+:LIST_BITS] = row_list(r + 6, words[4*r*WORD_BITS+:4*WORD_BITS], have[4*r+:4]);
        end
    end

    // Held from the group 1 edge through both descriptor cycles
    always_ff @(posedge clk_core) begin
        if (group1_due) begin
            bunch       <= first_four(bunch_lists);
            bunch_count <= 6'(group0_count) + 6'(group_count(row_counts));
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            group1_due  <= 1'b0;
            send_first  <= 1'b0;
            send_second <= 1'b0;
        end else begin
            group1_due  <= lists_group0;
            send_first  <= group1_due;
            send_second <= send_first;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor pins: seeds 0 and 1, then seeds 2 and 3
    // ------------------------------------------------------------------------

    always_comb begin
        logic [ENTRY_BITS-1:0] entry;
        for (int lane = 0; lane < 2; lane++) begin
            lane_valid[lane] = (send_first & bunch[lane]) | (send_second & bunch[lane+2]);
            entry = send_second ? bunch[4+(lane+2)*ENTRY_BITS+:ENTRY_BITS] : bunch[4+lane*ENTRY_BITS+:ENTRY_BITS];
            lane_data[20*lane+:20] = lane_valid[lane] ? describe(entry) : '0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            desc_valid    <= '0;
            desc_data     <= '0;
            desc_overflow <= '0;
        end else begin
            desc_valid    <= lane_valid;
            desc_data     <= lane_data;
            desc_overflow <= (send_first && bunch_count > 6'd4) ? 7'(bunch_count - 6'd4) : '0;
        end
    end

endmodule
