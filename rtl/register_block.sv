// ============================================================================
// register_block.sv : core-side registers and crossing
// ============================================================================

module register_block (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic                  hresetn,
    input  logic                  request_toggle,
    input  logic [13:2]           request_address,
    input  logic                  request_write,
    input  logic [31:0]           request_data,
    output logic                  acknowledge_toggle,
    output logic                  core_ready,
    output logic [31:0]           response_data,
    output logic                  response_error,

    input  logic                  busy,
    output logic                  run,
    output logic [1:0]            template_copy,
    output logic [9:0]            seed_limit,
    output logic [9:0]            pixel_limit,
    output logic [4:0]            looper_count_limit,
    output logic [3:0]            looper_size_limit,
    output logic [3:0]            z_low,
    output logic [3:0]            z_high,
    output logic [3:0][4:0]       rule_min_tracks,
    output logic [3:0][2:0]       rule_min_sectors,
    output logic [3:0][4:0]       rule_min_wides,
    output logic [3:0]            rule_enable,

    output logic                  clear_counters,
    input  logic [31:0]           count_bunches,
    input  logic [31:0]           count_accepts,
    input  logic [31:0]           count_noise,
    input  logic [31:0]           count_looper,
    input  logic [31:0]           count_framing,

    output logic                  template_select,
    output logic                  template_write,
    output logic [9:0]            template_key,
    output logic [7:0]            template_write_data,
    input  logic [7:0]            template_read_data
);

    // ------------------------------------------------------------------------
    // Crossing, core side
    // ------------------------------------------------------------------------

    logic request;
    logic fabric_running;
    logic blocked;
    logic new_request;
    logic done;

    sync_bit #(.STAGES(4)) u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request)
    );

    sync_bit #(.STAGES(2)) u_fabric_reset_sync (
        .clk (clk),
        .d   (hresetn),
        .q   (fabric_running)
    );

    // The block is left only once the fabric side has cleared its request
    // toggle, so a stale toggle can never start an access.
    always_ff @(posedge clk) begin
        if (!rst_n || !fabric_running) begin
            blocked <= 1'b1;
        end else if (!request) begin
            blocked <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || blocked) begin
            acknowledge_toggle <= 1'b0;
        end else if (done) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    assign core_ready = ~blocked;

    // ------------------------------------------------------------------------
    // Command staging
    // ------------------------------------------------------------------------

    logic        executing;
    logic        template_wait;
    logic        template_hold;
    logic        command_clk;
    logic [13:2] command_address;
    logic        command_write;
    logic [31:0] command_data;

    assign new_request = request != acknowledge_toggle && !blocked && !executing && !template_select && !template_wait && !template_hold;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (new_request),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    // held fabric registers, stable since the request toggle
    always_ff @(posedge command_clk) begin
        command_address <= request_address;
        command_write   <= request_write;
        command_data    <= request_data;
    end

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------

    logic [4:0] index;
    logic       register_region;
    logic       template_access;
    logic       template_refused;

    assign index            = command_address[6:2];
    assign register_region  = command_address[13:7] == '0;
    assign template_access  = command_address[13:12] == 2'b10;
    assign template_refused = run | busy;

    always_ff @(posedge clk) begin
        if (!rst_n || blocked) begin
            executing       <= 1'b0;
            template_select <= 1'b0;
            template_wait   <= 1'b0;
            template_hold   <= 1'b0;
        end else begin
            executing       <= new_request;
            template_select <= executing & template_access & ~template_refused;
            template_wait   <= template_select & ~command_write;
            template_hold   <= template_wait;
        end
    end

    // Template reads end two cycles after the macro samples the address,
    // because the read data is registered beside the SRAM first.
    assign done = (executing & ~(template_access & ~template_refused))
                | (template_select & command_write)
                | template_hold;

    assign template_write      = command_write;
    assign template_key        = command_address[11:2];
    assign template_write_data = command_data[7:0];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    localparam int CONFIGS = 8;

    localparam logic [5*CONFIGS-1:0] CONFIG_INDEX = {
        5'd11, 5'd10, 5'd9, 5'd8, 5'd4, 5'd3, 5'd2, 5'd0
    };

    localparam logic [32*CONFIGS-1:0] CONFIG_MASK = {
        32'h801F071F, 32'h801F071F, 32'h801F071F, 32'h801F071F,
        32'h00000F0F, 32'h00000F1F, 32'h03FF03FF, 32'h00000031
    };

    localparam logic [32*CONFIGS-1:0] CONFIG_RESET = {
        32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
        32'h00000B00, 32'h00000F1F, 32'h03FF03FF, 32'h00000000
    };

    logic                    register_write;
    logic [CONFIGS-1:0]      config_write;
    logic [CONFIGS-1:0]      config_clk;
    logic [CONFIGS-1:0][31:0] config_q;

    assign register_write = executing & command_write & register_region;

    for (genvar i = 0; i < CONFIGS; i++) begin : gen_config
        assign config_write[i] = register_write && index == CONFIG_INDEX[5*i +: 5];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (config_write[i] | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (config_clk[i])
        );

        logic [31:0] value;

        always_ff @(posedge config_clk[i]) begin
            if (!rst_n) begin
                value <= CONFIG_RESET[32*i +: 32];
            end else begin
                value <= command_data & CONFIG_MASK[32*i +: 32];
            end
        end

        assign config_q[i] = value;
    end

    assign clear_counters = register_write && index == 5'd5 && command_data[0];

    assign run                = config_q[0][0];
    assign template_copy      = config_q[0][5:4];
    assign seed_limit         = config_q[1][9:0];
    assign pixel_limit        = config_q[1][25:16];
    assign looper_count_limit = config_q[2][4:0];
    assign looper_size_limit  = config_q[2][11:8];
    assign z_low              = config_q[3][3:0];
    assign z_high             = config_q[3][11:8];

    for (genvar r = 0; r < 4; r++) begin : gen_rule
        assign rule_min_tracks[r]  = config_q[4+r][4:0];
        assign rule_min_sectors[r] = config_q[4+r][10:8];
        assign rule_min_wides[r]   = config_q[4+r][20:16];
        assign rule_enable[r]      = config_q[4+r][31];
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (register_region) begin
            case (index)
                5'd0:    read_value = config_q[0];
                5'd1:    read_value = {30'd0, busy, run};
                5'd2:    read_value = config_q[1];
                5'd3:    read_value = config_q[2];
                5'd4:    read_value = config_q[3];
                5'd8:    read_value = config_q[4];
                5'd9:    read_value = config_q[5];
                5'd10:   read_value = config_q[6];
                5'd11:   read_value = config_q[7];
                5'd16:   read_value = count_bunches;
                5'd17:   read_value = count_accepts;
                5'd18:   read_value = count_noise;
                5'd19:   read_value = count_looper;
                5'd20:   read_value = count_framing;
                default: read_value = '0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (done) begin
            response_data  <= template_hold ? {24'd0, template_read_data} : read_value;
            response_error <= executing & template_access & template_refused;
        end
    end

endmodule
