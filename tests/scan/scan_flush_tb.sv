// Scan shift testbench

module scan_flush_tb;

    `include "scan_chains.svh"

    localparam int LOADS = CODE_BITS + 1;
    localparam int CYCLES = (LOADS + 1) * LONGEST;
    localparam int REPORTED = 5;

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    bit          stream [CHAINS][CYCLES];
    int          errors [CHAINS];
    int          unknown [CHAINS];
    int          reached [2];
    int unsigned random_state;
    bit          stream_ready;
    bit          shifted [2];
    bit          stopping;
    wire [CHAINS*LONGEST-1:0] observed;

    snowcap_mrf dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (1'b1),
        .sl_valid      (1'b0),
        .sl_ready      (),
        .sl_data       (64'd0),
        .vi_valid      (1'b0),
        .vi_ready      (),
        .vi_index      (24'd0),
        .res_valid     (),
        .res_potential (),
        .res_influence (),
        .res_curvature (),
        .res_tag       (),
        .cfg_req       (1'b0),
        .cfg_write     (1'b0),
        .cfg_addr      (8'd0),
        .cfg_wdata     (32'd0),
        .cfg_ack       (),
        .cfg_rdata     (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    `include "scan_flops.svh"

    // Clocks at 100 MHz
    always #5 clk_core = ~clk_core;

    // Start clk_cfg 16 cycles and a quarter period late, so that a flop on the wrong clock shifts out of step
    initial begin
        #162.5;
        forever #5 clk_cfg = ~clk_cfg;
    end

    function automatic bit next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[16];
    endfunction

    function automatic string domain_name(bit cfg);
        string name;
        name = cfg ? "clk_cfg" : "clk_core";
        return name;
    endfunction

    function automatic string polarity(int length);
        string name;
        name = length % 2 == 1 ? "inverted" : "true";
        return name;
    endfunction

    function automatic void report(int chain, string message);
        if (errors[chain] + unknown[chain] <= REPORTED)
            $display("scan_flush_tb: FAIL chain %0d: %s", chain, message);
        $fflush();
    endfunction

    // Compare every flop with the bit that entered the chain as many edges ago as its position. Every flop inverts,
    // so the flop at an even position holds the complement.
    function automatic void check_flops(int load, int chain);
        int   cycle;
        bit   expected;
        logic value;

        cycle = (load + 1) * LONGEST;
        for (int position = 0; position < chain_length(chain); position++) begin
            value = observed[chain * LONGEST + position];
            expected = stream[chain][cycle - 1 - position] ^ (position % 2 == 0);
            if ($isunknown(value)) begin
                unknown[chain]++;
                report(chain, $sformatf("position %0d (%s) holds %b after load %0d", position,
                                        flop_name(chain, position), value, load));
            end else if (value !== expected) begin
                errors[chain]++;
                report(chain, $sformatf("position %0d (%s) holds %b after load %0d, expected %b", position,
                                        flop_name(chain, position), value, load, expected));
            end
        end
    endfunction

    // Compare scan_out with scan_in delayed by the chain length, inverted for an odd length
    function automatic void check_output(int chain, int edge_count);
        int first;
        bit expected;

        first = edge_count - chain_length(chain);
        if (first < 0)
            return;
        expected = stream[chain][first] ^ (chain_length(chain) % 2 == 1);
        if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            report(chain, $sformatf("X on scan_out[%0d] after %0d edges", chain, edge_count));
        end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
            report(chain, $sformatf("scan_out[%0d] is %b after %0d edges, expected %b (scan_in of edge %0d)",
                                    chain, scan_out[chain], edge_count, expected, first));
        end
    endfunction

    // Shift every chain of one clock, checking scan_out each cycle and every flop at the end of each load. A run
    // stops at the end of the first load that found a fault, because Icarus takes about 40 minutes for a whole run.
    task automatic shift_domain(bit cfg);
        int edge_count;

        for (edge_count = 1; edge_count <= CYCLES && !stopping; edge_count++) begin
            if (cfg)
                @(negedge clk_cfg);
            else
                @(negedge clk_core);
            reached[cfg] = edge_count;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_cfg(chain) != cfg)
                    continue;
                check_output(chain, edge_count);
                if (edge_count % LONGEST == 0 && edge_count / LONGEST <= LOADS)
                    check_flops(edge_count / LONGEST - 1, chain);
                if (edge_count < CYCLES)
                    scan_in[chain] = stream[chain][edge_count];
            end
            if (edge_count % LONGEST == 0 && edge_count / LONGEST <= LOADS) begin
                $display("scan_flush_tb: %s load %0d of %0d checked after %0d edges", domain_name(cfg),
                         edge_count / LONGEST, LOADS, edge_count);
                $fflush();
                for (int chain = 0; chain < CHAINS; chain++)
                    if (errors[chain] + unknown[chain] > 0)
                        stopping = 1'b1;
            end
        end
        if (stopping)
            $display("scan_flush_tb: %s stopped on a fault after %0d edges", domain_name(cfg), reached[cfg]);
        else
            $display("scan_flush_tb: %s flush done after %0d edges", domain_name(cfg), CYCLES);
        $fflush();
    endtask

    // Stop a run that hangs
    initial begin
        #(10.0 * (CYCLES + 100));
        $display("scan_flush_tb: time-out, clk_core reached %0d and clk_cfg %0d of %0d edges", reached[0], reached[1],
                 CYCLES);
        $display("SCAN FLUSH FAIL");
        $fatal(1);
    end

    initial begin
        int seed;
        int offset;
        bit code;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e3779b9 ^ seed;
        $display("scan_flush_tb: %0d chains, longest %0d flops, %0d loads, %0d edges per clock, seed %0d", CHAINS,
                 LONGEST, LOADS, CYCLES, seed);

        // Fill the stream with random bits
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < CYCLES; cycle++)
                stream[chain][cycle] = next_random();

        // Loads 1 and up shift in one bit of each flop's index, so that two flops differ in at least one load and a
        // swap in the order is seen
        offset = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int load = 1; load < LOADS; load++) begin
                for (int position = 0; position < chain_length(chain); position++) begin
                    code = ((offset + position) >> (load - 1)) % 2 == 1;
                    stream[chain][(load + 1) * LONGEST - 1 - position] = code ^ (position % 2 == 0);
                end
            end
            offset += chain_length(chain);
        end

        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = stream[chain][0];
        stream_ready = 1'b1;
    end

    // Shift both clocks at once
    initial begin
        wait (stream_ready);
        shift_domain(1'b0);
        shifted[0] = 1'b1;
    end

    initial begin
        wait (stream_ready);
        shift_domain(1'b1);
        shifted[1] = 1'b1;
    end

    // Sum up each chain
    initial begin
        int failed;

        wait (shifted[0] && shifted[1]);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] + unknown[chain] == 0) begin
                $display("scan_flush_tb: chain %0d on %s, %0d flops, %s at scan_out: pass", chain,
                         domain_name(on_cfg(chain)), chain_length(chain), polarity(chain_length(chain)));
            end else begin
                $display("scan_flush_tb: FAIL chain %0d on %s, %0d flops: %0d mismatched and %0d unknown values", chain,
                         domain_name(on_cfg(chain)), chain_length(chain), errors[chain], unknown[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN FLUSH PASS");
            $finish;
        end else begin
            $display("SCAN FLUSH FAIL");
            $fatal(1);
        end
    end

endmodule
