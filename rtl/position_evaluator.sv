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

    localparam int AREA_SPAN   = 2 * FOOT_W + 1;
    localparam int WINDOW_BITS = FOOT_Z * SPAN;

    // Pixel (dx, dy) of the position is area bit (dy + 1) * AREA_SPAN + dx + FOOT_W
    // and window bit dy * SPAN + dx + FOOT_W - 1.
    logic [(FOOT_Z+2)*AREA_SPAN-1:0] pixels;
    logic [WINDOW_BITS-1:0]          fired;
    logic [WINDOW_BITS-1:0]          reach [STEPS+1];
    logic [WINDOW_BITS-1:0]          member;
    logic                            left_fired;
    logic                            left_clear;
    logic                            above_touch;
    logic                            halo_touch;
    logic                            ring_touch;

    assign pixels = area;

    // Window pixels
    // A fired left neighbour already disqualifies the seed, so it is left out
    // of the fill and the fill needs no path through it.
    always_comb begin
        for (int dy = 0; dy < FOOT_Z; dy++) begin
            for (int x = 0; x < SPAN; x++) begin
                fired[dy*SPAN+x] = pixels[(dy+1)*AREA_SPAN+x+1];
            end
        end
        fired[FOOT_W-2] = 1'b0;
    end

    // Region fill
    always_comb begin
        logic grow;
        reach[0] = fired & (WINDOW_BITS'(1) << (FOOT_W - 1));
        for (int step = 0; step < STEPS; step++) begin
            for (int dy = 0; dy < FOOT_Z; dy++) begin
                for (int x = 0; x < SPAN; x++) begin
                    grow = 1'b0;
                    for (int ny = 0; ny < FOOT_Z; ny++) begin
                        for (int nx = 0; nx < SPAN; nx++) begin
                            if (ny >= dy - 1 && ny <= dy + 1 && nx >= x - 1 && nx <= x + 1) begin
                                grow = grow | reach[step][ny*SPAN+nx];
                            end
                        end
                    end
                    reach[step+1][dy*SPAN+x] = fired[dy*SPAN+x] & grow;
                end
            end
        end
        member = reach[STEPS];
    end

    // Seed rule
    assign left_fired = pixels[AREA_SPAN+FOOT_W-1];

    always_comb begin
        left_clear = ~left_fired;
        for (int x = 0; x < FOOT_W - 1; x++) begin
            left_clear = left_clear & ~member[x];
        end
        above_touch = 1'b0;
        for (int x = FOOT_W - 1; x < SPAN; x++) begin
            above_touch = above_touch | (member[x] & (pixels[x] | pixels[x+1] | pixels[x+2]));
        end
    end

    assign seed = pixels[AREA_SPAN+FOOT_W] & left_clear & ~above_touch;

    // Halo columns and fired neighbours outside the window
    // Row z-1 is left out, corners included: for a seed no fired pixel there
    // touches the region.
    always_comb begin
        halo_touch = 1'b0;
        for (int x = 0; x < SPAN; x++) begin
            if (COLUMN + x - (FOOT_W - 1) == 0 || COLUMN + x - (FOOT_W - 1) == 17) begin
                for (int dy = 0; dy < FOOT_Z; dy++) begin
                    halo_touch = halo_touch | member[dy*SPAN+x];
                end
            end
        end
        ring_touch = 1'b0;
        for (int x = 0; x < SPAN; x++) begin
            ring_touch = ring_touch | (member[(FOOT_Z-1)*SPAN+x]
                                       & (pixels[(FOOT_Z+1)*AREA_SPAN+x]
                                          | pixels[(FOOT_Z+1)*AREA_SPAN+x+1]
                                          | pixels[(FOOT_Z+1)*AREA_SPAN+x+2]));
        end
        for (int j = 1; j < FOOT_Z + 2; j++) begin
            for (int dy = 0; dy < FOOT_Z; dy++) begin
                if (dy >= j - 2 && dy <= j) begin
                    ring_touch = ring_touch | (member[dy*SPAN] & pixels[j*AREA_SPAN]);
                    ring_touch = ring_touch | (member[dy*SPAN+SPAN-1] & pixels[j*AREA_SPAN+AREA_SPAN-1]);
                end
            end
        end
    end

    assign border = halo_touch | ring_touch;

    // Region word: the window row by row, less the position itself and the
    // pixels left of it, which a seed always has at 1 and 0
    assign region = member[WINDOW_BITS-1:FOOT_W];

endmodule
