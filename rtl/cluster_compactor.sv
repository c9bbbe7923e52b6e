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

    // A list entry is a seed's row and its region word
    localparam int ENTRY_BITS = 4 + WORD_BITS;

    typedef struct packed {
        logic [3:0]                 have;
        logic [3:0][ENTRY_BITS-1:0] entry;
    } seed_list_t;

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
    function automatic seed_list_t first_four(seed_list_t [6:0] lists);
        seed_list_t       result;
        logic [6:0][3:0]  prefix;
        logic [6:0][3:0]  earlier;
        logic [6:0][4:0]  offset;

        for (int i = 0; i < 7; i++) begin
            prefix[i] = lists[i].have;
        end
        for (int level = 0; level < 3; level++) begin
            for (int i = 0; i < 7; i++) begin
                if (((i >> level) & 1) != 0) begin
                    prefix[i] = add_saturated(prefix[i], prefix[((i >> level) << level) - 1]);
                end
            end
        end
        earlier[0] = '0;
        for (int i = 1; i < 7; i++) begin
            earlier[i] = prefix[i-1];
        end

        // offset[i][m] is 1 when exactly m entries come before list i
        for (int i = 0; i < 7; i++) begin
            offset[i] = {earlier[i], 1'b1} & ~{1'b0, earlier[i]};
        end

        result.have = prefix[6];
        for (int k = 0; k < 4; k++) begin
            result.entry[k] = '0;
            for (int i = 0; i < 7; i++) begin
                for (int j = 0; j <= k; j++) begin
                    if (lists[i].have[j] && offset[i][k-j]) begin
                        result.entry[k] = result.entry[k] | lists[i].entry[j];
                    end
                end
            end
        end
        return result;
    endfunction

    function automatic seed_list_t row_list(int row, logic [3:0][WORD_BITS-1:0] words, logic [3:0] have);
        seed_list_t list;
        list.have = have;
        for (int k = 0; k < 4; k++) begin
            list.entry[k] = {4'(row), words[k]};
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
    function automatic logic [19:0] describe(logic [ENTRY_BITS-1:0] entry);
        logic [FOOT_Z*SPAN-1:0]      flat;
        logic [FOOT_Z-1:0][SPAN-1:0] mask;
        logic [SPAN-1:0]             used;
        logic [3:0]                  size;
        int                          xmin;
        int                          xmax;
        logic [2:0]                  width;
        logic [8:0]                  pattern;
        logic                        oversize;

        flat = {entry[WORD_BITS-2:0], 1'b1, (FOOT_W-1)'(0)};
        mask = flat;

        used = '0;
        size = '0;
        for (int dy = 0; dy < FOOT_Z; dy++) begin
            used = used | mask[dy];
            for (int x = 0; x < SPAN; x++) begin
                size = size + 4'(mask[dy][x]);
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
                pattern[dy*FOOT_W+dx] = mask[dy][xmin+dx];
            end
        end

        oversize = entry[WORD_BITS-1] | (width >= 3'(FOOT_W));
        return {(width > 3'd3) ? 2'd3 : width[1:0], entry[ENTRY_BITS-1:WORD_BITS], size, oversize, pattern};
    endfunction

    logic                 group1_due;
    logic                 send_first;
    logic                 send_second;
    seed_list_t [6:0]     group0_lists;
    seed_list_t [6:0]     bunch_lists;
    seed_list_t           group0;
    logic [4:0]           group0_count;
    seed_list_t           bunch;
    logic [5:0]           bunch_count;
    logic [1:0]           lane_valid;
    logic [1:0][19:0]     lane_data;

    // ------------------------------------------------------------------------
    // Group 0 selection
    // ------------------------------------------------------------------------

    always_comb begin
        for (int r = 0; r < 6; r++) begin
            group0_lists[r] = row_list(r, row_words[r], row_have[r]);
        end
        group0_lists[6] = '0;
    end

    always_ff @(posedge clk_core) begin
        group0       <= first_four(group0_lists);
        group0_count <= group_count(row_counts);
    end

    // ------------------------------------------------------------------------
    // Group 1 selection behind group 0
    // ------------------------------------------------------------------------

    always_comb begin
        bunch_lists[0] = group0;
        for (int r = 0; r < 6; r++) begin
            bunch_lists[r+1] = row_list(r + 6, row_words[r], row_have[r]);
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
        for (int lane = 0; lane < 2; lane++) begin
            lane_valid[lane] = (send_first & bunch.have[lane]) | (send_second & bunch.have[lane+2]);
            lane_data[lane]  = lane_valid[lane] ? describe(send_second ? bunch.entry[lane+2] : bunch.entry[lane]) : '0;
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
