// ============================================================================
// ahb_slave.sv : AHB-Lite slave and fabric side of the crossing
// ============================================================================

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        request_toggle,
    output logic [13:2] request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        acknowledge_toggle,
    input  logic        core_ready,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    // ------------------------------------------------------------------------
    // Crossing, fabric side
    // ------------------------------------------------------------------------

    logic       ready;
    logic       acknowledge;
    logic       idle_link;
    logic       settled;
    logic [3:0] settle_count;

    sync_bit_reset #(.STAGES(2)) u_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_ready),
        .q     (ready)
    );

    sync_bit #(.STAGES(4)) u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge_toggle),
        .q   (acknowledge)
    );

    assign idle_link = ready && acknowledge == request_toggle;

    // After a fabric reset a low ready only means that the crossing is still
    // settling, so transfers wait for it. The count bounds the wait when the
    // core itself is in reset, after which a low ready answers ERROR.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            settled      <= 1'b0;
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
            settled      <= idle_link || &settle_count;
        end
    end

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    logic [4:0] index;
    logic       register_region;
    logic       template_region;
    logic       known;
    logic       read_only;
    logic       legal;
    logic       accept;

    assign index           = haddr[6:2];
    assign register_region = haddr[13:7] == '0;
    assign template_region = haddr[13:12] == 2'b10;

    always_comb begin
        known     = template_region;
        read_only = 1'b0;
        if (register_region) begin
            case (index)
                5'd0, 5'd2, 5'd3, 5'd4, 5'd5, 5'd8, 5'd9, 5'd10, 5'd11: begin
                    known = 1'b1;
                end
                5'd1, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20: begin
                    known     = 1'b1;
                    read_only = 1'b1;
                end
                default: begin
                    known = 1'b0;
                end
            endcase
        end
    end

    assign legal  = hsize == 3'b010 && haddr[1:0] == 2'b00 && known && !(hwrite && read_only);
    assign accept = hsel && hready && htrans[1] && hreadyout;

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    logic launching;
    logic waiting;

    // hreadyout and hresp: 1/0 idle or done, 0/1 then 1/1 error, 0/0 wait
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout      <= 1'b1;
            hresp          <= 1'b0;
            launching      <= 1'b0;
            waiting        <= 1'b0;
            request_toggle <= 1'b0;
            hrdata         <= '0;
        end else begin
            hrdata <= '0;

            if (hreadyout) begin
                hresp <= 1'b0;
                if (accept) begin
                    hreadyout <= 1'b0;
                    if (!legal || (settled && !ready)) begin
                        hresp <= 1'b1;
                    end else begin
                        launching <= 1'b1;
                    end
                end
            end else if (hresp) begin
                hreadyout <= 1'b1;
            end else if (launching) begin
                if (idle_link) begin
                    request_toggle <= ~request_toggle;
                    launching      <= 1'b0;
                    waiting        <= 1'b1;
                end else if (settled && !ready) begin
                    launching <= 1'b0;
                    hresp     <= 1'b1;
                end
            end else if (waiting) begin
                if (!ready) begin
                    waiting <= 1'b0;
                    hresp   <= 1'b1;
                end else if (acknowledge == request_toggle) begin
                    waiting <= 1'b0;
                    if (response_error) begin
                        hresp <= 1'b1;
                    end else begin
                        hreadyout <= 1'b1;
                        hrdata    <= request_write ? '0 : response_data;
                    end
                end
            end

            if (!ready) begin
                request_toggle <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request, never reset
    // ------------------------------------------------------------------------

    always_ff @(posedge hclk) begin
        if (hreadyout && accept) begin
            request_address <= haddr[13:2];
            request_write   <= hwrite;
        end
        if (launching) begin
            request_data <= hwdata;
        end
    end

endmodule
