// Result latency trace

module snowcap_latency_trace (
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        vi_valid,
    input logic        vi_ready,
    input logic [23:0] vi_index,
    input logic        res_valid,
    input logic [7:0]  res_tag,
    input logic        scan_en
);

    // The internal reset acts on the fourth edge after the port falls
    localparam int RESET_ACTS = 4;
    localparam int SLOTS = 256;

    int unsigned core_cycle;
    int unsigned low_edges;
    bit known;
    int unsigned accepts;
    int unsigned returns;
    int unsigned accept_cycle [0:SLOTS-1];
    int unsigned accept_number [0:SLOTS-1];
    logic [23:0] accept_index [0:SLOTS-1];

    initial begin
        core_cycle = 0;
        low_edges = 0;
        known = 0;
        accepts = 0;
        returns = 0;
    end

    always @(posedge clk_core) begin
        int unsigned slot;
        core_cycle++;

        // Drop the indices in flight once a core reset has acted
        if (rst_core_n !== 1'b1) begin
            low_edges++;
            if (low_edges == RESET_ACTS) begin
                known = 1;
                returns = accepts;
            end
        end else begin
            low_edges = 0;
        end

        if (scan_en !== 1'b0)
            $display("LATENCY SCAN_EN %b at cycle %0d", scan_en, core_cycle);

        // Pair each result with the oldest index in flight
        if (known && res_valid === 1'b1) begin
            if (returns == accepts) begin
                $display("LATENCY ORPHAN tag %0d at cycle %0d", res_tag, core_cycle);
            end else begin
                slot = returns % SLOTS;
                // Count as the testbench does: the result cycle less the accept cycle, less one
                $display("LATENCY entry %0d index %h tag %0d accepted %0d returned %0d cycles %0d", accept_number[slot],
                         accept_index[slot], res_tag, accept_cycle[slot], core_cycle,
                         core_cycle - accept_cycle[slot] - 1);
                returns++;
            end
        end

        // Record each accepted index
        if (known && vi_valid === 1'b1 && vi_ready === 1'b1) begin
            if (accepts - returns >= SLOTS)
                $display("LATENCY OVERFLOW %0d in flight at cycle %0d", accepts - returns, core_cycle);
            slot = accepts % SLOTS;
            accept_cycle[slot] = core_cycle;
            accept_number[slot] = accepts;
            accept_index[slot] = vi_index;
            accepts++;
        end
    end

endmodule

bind snowcap_mrf_tb snowcap_latency_trace latency_trace (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .vi_valid  (vi_valid),
    .vi_ready  (vi_ready),
    .vi_index  (vi_index),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .scan_en   (scan_en)
);
