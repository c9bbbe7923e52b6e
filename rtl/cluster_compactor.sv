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
    input  logic [5:0][4:0]                row_counts,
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

    // First four entries of list a followed by list b
    function automatic seed_list_t merge(seed_list_t a, seed_list_t b);
        seed_list_t result;
        logic [4:0] a_count;
        a_count = {a.have, 1'b1} & ~{1'b0, a.have};
        result.have = add_saturated(a.have, b.have);
        for (int k = 0; k < 4; k++) begin
            result.entry[k] = a.have[k] ? a.entry[k] : '0;
            for (int j = 0; j <= k; j++) begin
                if (a_count[j]) begin
                    result.entry[k] = result.entry[k] | b.entry[k-j];
                end
            end
        end
        return result;
    endfunction

    function automatic seed_list_t row_list(int row, int row_offset,
                                            logic [3:0][WORD_BITS-1:0] words,
                                            logic [4:0] count);
        seed_list_t list;
        list.have[0] = |count;
        list.have[1] = |count[4:1];
        list.have[2] = |count[4:2] | (count[1] & count[0]);
        list.have[3] = |count[4:2];
        for (int k = 0; k < 4; k++) begin
            list.entry[k] = {4'(row + row_offset), words[k]};
        end
        return list;
    endfunction

    function automatic seed_list_t group_list(int row_offset,
                                              logic [5:0][3:0][WORD_BITS-1:0] words,
                                              logic [5:0][4:0] counts);
        seed_list_t pair_01;
        seed_list_t pair_23;
        seed_list_t pair_45;
        pair_01 = merge(row_list(0, row_offset, words[0], counts[0]), row_list(1, row_offset, words[1], counts[1]));
        pair_23 = merge(row_list(2, row_offset, words[2], counts[2]), row_list(3, row_offset, words[3], counts[3]));
        pair_45 = merge(row_list(4, row_offset, words[4], counts[4]), row_list(5, row_offset, words[5], counts[5]));
        return merge(merge(pair_01, pair_23), pair_45);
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
    seed_list_t           group0;
    logic [6:0]           group0_count;
    seed_list_t           bunch;
    logic [6:0]           bunch_overflow;
    seed_list_t           next_bunch;
    logic [6:0]           group1_count;
    logic [7:0]           total;
    logic [6:0]           next_overflow;
    logic [1:0]           lane_valid;
    logic [1:0][19:0]     lane_data;

    // ------------------------------------------------------------------------
    // Group 0 selection
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        group0       <= group_list(0, row_words, row_counts);
        group0_count <= 7'(row_counts[0]) + 7'(row_counts[1]) + 7'(row_counts[2])
                      + 7'(row_counts[3]) + 7'(row_counts[4]) + 7'(row_counts[5]);
    end

    // ------------------------------------------------------------------------
    // Group 1 selection behind group 0
    // ------------------------------------------------------------------------

    assign next_bunch    = merge(group0, group_list(6, row_words, row_counts));
    assign group1_count  = 7'(row_counts[0]) + 7'(row_counts[1]) + 7'(row_counts[2])
                         + 7'(row_counts[3]) + 7'(row_counts[4]) + 7'(row_counts[5]);
    assign total         = 8'(group0_count) + 8'(group1_count);
    assign next_overflow = (total <= 8'd4) ? '0 : (total >= 8'd131) ? 7'd127 : 7'(total - 8'd4);

    // Held from the group 1 edge through both descriptor cycles
    always_ff @(posedge clk_core) begin
        if (group1_due) begin
            bunch          <= next_bunch;
            bunch_overflow <= next_overflow;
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
            desc_overflow <= send_first ? bunch_overflow : '0;
        end
    end

endmodule
