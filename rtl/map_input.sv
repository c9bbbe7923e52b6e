// ============================================================================
// map_input.sv : map input register, pairing, pixel count, bunch markers
// ============================================================================

module map_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,

    input  logic [383:0] map_data,
    input  logic         map_valid,
    input  logic [11:0]  map_bcid,

    output logic [383:0] slice_data,
    output logic [3:0]   slice_valid,
    output logic [3:0]   slice_half,

    output logic [11:0]  bunch_bcid,
    output logic         bunch_framing,
    output logic [9:0]   pixel_count,
    output logic [10:0]  bunch_marker,
    output logic         busy,
    output logic         framing_drop
);

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    logic [383:0] data_q;
    logic [11:0]  bcid_q;
    logic         valid_q;
    logic         half_q;
    logic         pending;
    logic         same_bunch;
    logic         accepted;
    logic         complete;

    // A pending half 0 is always the previous cycle, so its bunch ID is bcid_q
    assign pending    = valid_q & ~half_q;
    assign same_bunch = map_bcid == bcid_q;
    assign accepted   = run & map_valid;
    assign complete   = accepted & pending & same_bunch;

    assign framing_drop = run & pending & ~(map_valid & same_bunch);

    always_ff @(posedge clk) begin
        data_q <= map_data;
        bcid_q <= map_bcid;
    end

    // kept apart from the sector copies
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            half_q  <= 1'b0;
        end else begin
            valid_q <= accepted;
            half_q  <= complete;
        end
    end

    assign slice_data = data_q;
    assign bunch_bcid = bcid_q;

    // ------------------------------------------------------------------------
    // Sector valid and half
    // ------------------------------------------------------------------------

    // Each sector takes its valid and half from its own pair of registers,
    // placed beside its pins. The keep stops synthesis from merging the
    // copies with each other or with the pairing registers.
    for (genvar s = 0; s < 4; s++) begin : gen_sector_flags
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slice_valid[s] <= 1'b0;
                slice_half[s]  <= 1'b0;
            end else begin
                slice_valid[s] <= accepted;
                slice_half[s]  <= complete;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Framing flag
    // ------------------------------------------------------------------------

    logic framing_seen;

    always_ff @(posedge clk) begin
        if (!rst_n || !run || complete) begin
            framing_seen <= 1'b0;
        end else if (framing_drop) begin
            framing_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        bunch_framing <= framing_seen;
    end

    // ------------------------------------------------------------------------
    // Bunch markers
    // ------------------------------------------------------------------------

    logic [10:1] marker_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            marker_q <= '0;
        end else begin
            marker_q <= {marker_q[9:1], half_q};
        end
    end

    assign bunch_marker = {marker_q, half_q};
    assign busy         = |bunch_marker[9:0];

    // ------------------------------------------------------------------------
    // Pixel count
    // ------------------------------------------------------------------------

    logic [127:0]     group_count;
    logic [3:0][6:0]  quarter_count;
    logic [8:0]       half_count;
    logic [8:0]       previous_count;

    function automatic logic [3:0] ones_of_group(input logic [11:0] bits);
        logic [3:0] total;
        total = '0;
        for (int i = 0; i < 12; i++) begin
            total = total + 4'(bits[i]);
        end
        return total;
    endfunction

    function automatic logic [6:0] sum_of_groups(input logic [31:0] counts);
        logic [6:0] total;
        total = '0;
        for (int i = 0; i < 8; i++) begin
            total = total + 7'(counts[4*i +: 4]);
        end
        return total;
    endfunction

    // 12-bit groups
    always_ff @(posedge clk) begin
        for (int g = 0; g < 32; g++) begin
            group_count[4*g +: 4] <= ones_of_group(data_q[12*g +: 12]);
        end
    end

    // 96-bit quarters
    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            quarter_count[q] <= sum_of_groups(group_count[32*q +: 32]);
        end
    end

    // half map, then bunch
    always_ff @(posedge clk) begin
        half_count     <= 9'(quarter_count[0]) + 9'(quarter_count[1]) + 9'(quarter_count[2]) + 9'(quarter_count[3]);
        previous_count <= half_count;
        pixel_count    <= 10'(half_count) + 10'(previous_count);
    end

endmodule
