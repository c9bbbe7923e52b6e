// ============================================================================
// position_evaluator.sv : region, seed rule and border test of one position
// ============================================================================

module position_evaluator #(
    parameter int FOOT_W = 3,
    parameter int FOOT_Z = 3,
    parameter int COLUMN = 1,
    localparam int SPAN = 2 * FOOT_W - 1,
    localparam int REGION_BITS = FOOT_Z * SPAN - FOOT_W
) (
    input  logic [FOOT_Z+1:0][2*FOOT_W:0] area,
    output logic                          seed,
    output logic [REGION_BITS-1:0]        region,
    output logic                          border
);

    // Longest shortest 8-connected path from the position inside its window
    // (found by enumeration): 7 steps in 5 x 3, 3 in 3 x 3 and 4 in 3 x 4.
    localparam int STEPS = (FOOT_W == 3) ? 7 : FOOT_Z;

    // area[j][i] is pixel (dx, dy) = (i - FOOT_W, j - 1) of the position
    logic [FOOT_Z-1:0][SPAN-1:0] fired;
    logic [FOOT_Z-1:0][SPAN-1:0] reach [STEPS+1];
    logic [FOOT_Z-1:0][SPAN-1:0] member;
    logic [FOOT_Z*SPAN-1:0]      member_flat;
    logic                        left_clear;
    logic                        above_touch;
    logic                        halo_touch;
    logic                        ring_touch;

    // Window pixels
    // A fired left neighbour already disqualifies the seed, so it is left out
    // of the fill and the fill needs no path through it.
    always_comb begin
        for (int dy = 0; dy < FOOT_Z; dy++) begin
            for (int x = 0; x < SPAN; x++) begin
                fired[dy][x] = area[dy+1][x+1];
            end
        end
        fired[0][FOOT_W-2] = 1'b0;
    end

    // Region fill
    always_comb begin
        logic grow;
        reach[0] = '0;
        reach[0][0][FOOT_W-1] = fired[0][FOOT_W-1];
        for (int step = 0; step < STEPS; step++) begin
            for (int dy = 0; dy < FOOT_Z; dy++) begin
                for (int x = 0; x < SPAN; x++) begin
                    grow = 1'b0;
                    for (int ny = dy - 1; ny <= dy + 1; ny++) begin
                        for (int nx = x - 1; nx <= x + 1; nx++) begin
                            if (ny >= 0 && ny < FOOT_Z && nx >= 0 && nx < SPAN) begin
                                grow = grow | reach[step][ny][nx];
                            end
                        end
                    end
                    reach[step+1][dy][x] = fired[dy][x] & grow;
                end
            end
        end
        member = reach[STEPS];
    end

    // Seed rule
    always_comb begin
        left_clear = ~area[1][FOOT_W-1];
        for (int x = 0; x < FOOT_W - 1; x++) begin
            left_clear = left_clear & ~member[0][x];
        end
        above_touch = 1'b0;
        for (int x = FOOT_W - 1; x < SPAN; x++) begin
            above_touch = above_touch | (member[0][x] & (area[0][x] | area[0][x+1] | area[0][x+2]));
        end
    end

    assign seed = area[1][FOOT_W] & left_clear & ~above_touch;

    // Halo columns and fired neighbours outside the window
    // Row z-1 is left out, corners included: for a seed no fired pixel there
    // touches the region.
    always_comb begin
        halo_touch = 1'b0;
        for (int x = 0; x < SPAN; x++) begin
            if (COLUMN + x - (FOOT_W - 1) == 0 || COLUMN + x - (FOOT_W - 1) == 17) begin
                for (int dy = 0; dy < FOOT_Z; dy++) begin
                    halo_touch = halo_touch | member[dy][x];
                end
            end
        end
        ring_touch = 1'b0;
        for (int x = 0; x < SPAN; x++) begin
            ring_touch = ring_touch | (member[FOOT_Z-1][x] & (area[FOOT_Z+1][x] | area[FOOT_Z+1][x+1] | area[FOOT_Z+1][x+2]));
        end
        for (int j = 1; j < FOOT_Z + 2; j++) begin
            for (int dy = j - 2; dy <= j; dy++) begin
                if (dy >= 0 && dy < FOOT_Z) begin
                    ring_touch = ring_touch | (member[dy][0] & area[j][0]);
                    ring_touch = ring_touch | (member[dy][SPAN-1] & area[j][2*FOOT_W]);
                end
            end
        end
    end

    assign border = halo_touch | ring_touch;

    // Region word: the window row by row without the position and the pixels
    // left of it, which are 0 and 1 for every seed
    assign member_flat = member;
    assign region = member_flat[FOOT_Z*SPAN-1:FOOT_W];

endmodule
