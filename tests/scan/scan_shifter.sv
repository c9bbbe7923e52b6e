// ============================================================================
// scan_shifter.sv : pattern source and checker for every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shifter #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int MAX_CYCLES = 8192;
    localparam int MAX_ERRORS = 20;

    int          cycles;
    int          length   [CHAINS];
    int          invert   [CHAINS];
    int          checked  [CHAINS];
    int          wrong    [CHAINS];
    bit          applied  [CHAINS][MAX_CYCLES];
    int unsigned state    [CHAINS];
    int          rising   = 0;
    int          errors   = 0;
    bit          ready    = 1'b0;

    function automatic bit next_bit(input int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][7];
    endfunction

    // chain lengths come from the netlist trace
    initial begin
        ready = 1'b1;
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("ERROR: +cycles missing or above %0d", MAX_CYCLES);
            ready = 1'b0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("ERROR: no length given for chain %0d", chain);
                ready = 1'b0;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("ERROR: no inversion given for chain %0d", chain);
                ready = 1'b0;
            end
            invert[chain] = value;
            if (length[chain] < 1 || length[chain] >= cycles) begin
                $display("ERROR: chain %0d has a length of %0d", chain, length[chain]);
                ready = 1'b0;
            end
            checked[chain] = 0;
            wrong[chain]   = 0;
            state[chain]   = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
            applied[chain][0] = next_bit(chain);
            scan_in[chain]    = applied[chain][0];
        end
    end

    always @(posedge clk) rising <= rising + 1;

    // Bit k enters at rising edge k+1, so after k rising edges the last of
    // L flops holds the bit applied after edge k-L.
    always @(negedge clk) begin
        if (ready && rising < cycles) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (rising >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (applied[chain][rising - length[chain]] ^ invert[chain][0])) begin
                        wrong[chain]++;
                        errors++;
                        if (errors <= MAX_ERRORS)
                            $display("ERROR: chain %0d after %0d clocks: scan_out %b, expected %b", chain, rising,
                                     scan_out[chain], applied[chain][rising - length[chain]] ^ invert[chain][0]);
                    end
                end
                applied[chain][rising] = next_bit(chain);
                scan_in[chain]         = applied[chain][rising];
            end
        end
    end

    task automatic report();
        int total;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d bits checked, %0d mismatches", chain, checked[chain], wrong[chain]);
            if (checked[chain] == 0) errors++;
            total += checked[chain];
        end
        if (ready && errors == 0 && total > 0) $display("SCAN SHIFT PASS");
        else $display("SCAN SHIFT FAIL: %0d errors", errors);
    endtask

endmodule
