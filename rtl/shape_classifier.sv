// ============================================================================
// shape_classifier.sv : template lookups of the four sectors
// ============================================================================

module shape_classifier (
    input  logic                  clk,

    input  logic [3:0][1:0]       desc_valid,
    input  logic [3:0][39:0]      desc_data,
    input  logic [3:0][6:0]       desc_overflow,

    input  logic                  template_select,
    input  logic                  template_write,
    input  logic [1:0]            template_copy,
    input  logic [9:0]            template_key,
    input  logic [7:0]            template_write_data,
    output logic [7:0]            template_read_data,

    output logic [3:0][1:0]       lookup_valid,
    output logic [3:0][1:0][3:0]  lookup_row,
    output logic [3:0][1:0][3:0]  lookup_size,
    output logic [3:0][1:0]       lookup_wide,
    output logic [3:0][1:0][1:0]  lookup_class,
    output logic [3:0][6:0]       lookup_overflow
);

    // ------------------------------------------------------------------------
    // Descriptor fields
    // ------------------------------------------------------------------------

    logic [3:0][1:0][9:0] key;
    logic [3:0][1:0][3:0] size;
    logic [3:0][1:0][3:0] row;
    logic [3:0][1:0]      wide;

    for (genvar s = 0; s < 4; s++) begin : gen_sector_fields
        for (genvar l = 0; l < 2; l++) begin : gen_lane_fields
            assign key[s][l]  = desc_data[s][20*l +: 10];
            assign size[s][l] = desc_data[s][20*l + 10 +: 4];
            assign row[s][l]  = desc_data[s][20*l + 14 +: 4];
            assign wide[s][l] = &desc_data[s][20*l + 18 +: 2];
        end
    end

    // ------------------------------------------------------------------------
    // Template copies
    // ------------------------------------------------------------------------

    logic [3:0][1:0][7:0] read_data;
    logic [3:0]           select0;
    logic [3:0][9:0]      address0;
    logic                 store;

    // Template accesses take port 0 only while no lookup is in flight
    assign store = template_select & template_write;

    for (genvar s = 0; s < 4; s++) begin : gen_port0
        assign select0[s]  = desc_valid[s][0] | store | (template_select & template_copy == 2'(s));
        assign address0[s] = template_select ? template_key : key[s][0];
    end

    template_ram u_template_ram0 (
        .clk         (clk),
        .select0     (select0[0]),
        .write0      (store),
        .address0    (address0[0]),
        .write_data0 (template_write_data),
        .read_data0  (read_data[0][0]),
        .select1     (desc_valid[0][1]),
        .address1    (key[0][1]),
        .read_data1  (read_data[0][1])
    );

    template_ram u_template_ram1 (
        .clk         (clk),
        .select0     (select0[1]),
        .write0      (store),
        .address0    (address0[1]),
        .write_data0 (template_write_data),
        .read_data0  (read_data[1][0]),
        .select1     (desc_valid[1][1]),
        .address1    (key[1][1]),
        .read_data1  (read_data[1][1])
    );

    template_ram u_template_ram2 (
        .clk         (clk),
        .select0     (select0[2]),
        .write0      (store),
        .address0    (address0[2]),
        .write_data0 (template_write_data),
        .read_data0  (read_data[2][0]),
        .select1     (desc_valid[2][1]),
        .address1    (key[2][1]),
        .read_data1  (read_data[2][1])
    );

    template_ram u_template_ram3 (
        .clk         (clk),
        .select0     (select0[3]),
        .write0      (store),
        .address0    (address0[3]),
        .write_data0 (template_write_data),
        .read_data0  (read_data[3][0]),
        .select1     (desc_valid[3][1]),
        .address1    (key[3][1]),
        .read_data1  (read_data[3][1])
    );

    // ------------------------------------------------------------------------
    // Read data registers
    // ------------------------------------------------------------------------

    logic [3:0][7:0] port0_data;
    logic [3:0][1:0] port1_class;

    // Port 0 data is registered whole beside its SRAM, so that a template
    // read leaves the macro on a short path and the AHB read-back starts from
    // a register. Its low bits are lane 0's class code.
    for (genvar s = 0; s < 4; s++) begin : gen_read_register
        always_ff @(posedge clk) begin
            port0_data[s]  <= read_data[s][0];
            port1_class[s] <= read_data[s][1][1:0];
        end
    end

    always_comb begin
        case (template_copy)
            2'd0:    template_read_data = port0_data[0];
            2'd1:    template_read_data = port0_data[1];
            2'd2:    template_read_data = port0_data[2];
            default: template_read_data = port0_data[3];
        endcase
    end

    // ------------------------------------------------------------------------
    // Field delay and class capture
    // ------------------------------------------------------------------------

    logic [3:0][1:0]      delayed_valid;
    logic [3:0][1:0][3:0] delayed_row;
    logic [3:0][1:0][3:0] delayed_size;
    logic [3:0][1:0]      delayed_wide;
    logic [3:0][6:0]      delayed_overflow;

    // address register inside the macro
    always_ff @(posedge clk) begin
        delayed_valid    <= desc_valid;
        delayed_row      <= row;
        delayed_size     <= size;
        delayed_wide     <= wide;
        delayed_overflow <= desc_overflow;
    end

    // read data after the falling edge
    always_ff @(posedge clk) begin
        lookup_valid    <= delayed_valid;
        lookup_row      <= delayed_row;
        lookup_size     <= delayed_size;
        lookup_wide     <= delayed_wide;
        lookup_overflow <= delayed_overflow;
    end

    for (genvar s = 0; s < 4; s++) begin : gen_class
        assign lookup_class[s] = {port1_class[s], port0_data[s][1:0]};
    end

endmodule
