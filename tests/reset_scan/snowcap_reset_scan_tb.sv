// Reset and scan testbench

module snowcap_reset_scan_tb;

    import snowcap_pkg::*;

    // Script operations, as tests/reset_scan/gen_reset_scan.py writes them
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WRITE = 8'h01;
    localparam logic [7:0] OP_READ = 8'h02;
    localparam logic [7:0] OP_READ_EITHER = 8'h03;
    localparam logic [7:0] OP_DMA = 8'h04;
    localparam logic [7:0] OP_ISSUE = 8'h05;
    localparam logic [7:0] OP_STOP = 8'h06;
    localparam logic [7:0] OP_DRAIN = 8'h07;
    localparam logic [7:0] OP_HELD_LAUNCH = 8'h08;
    localparam logic [7:0] OP_HELD_ACKED = 8'h09;
    localparam logic [7:0] OP_LOWERED = 8'h0A;
    localparam logic [7:0] OP_PRINT = 8'h0B;
    localparam logic [7:0] OP_WATCHDOG = 8'h0C;
    localparam logic [7:0] OP_CLOCKS = 8'h0D;
    localparam logic [7:0] OP_SCAN = 8'h0E;
    localparam logic [7:0] OP_RESET = 8'h0F;

    localparam int RESET_CORE = 1;
    localparam int RESET_CFG = 2;

    // Table sizes
    localparam int SCRIPT_WORDS = 1024;
    localparam int DMA_WORDS = 4096;
    localparam int VOXEL_WORDS = 1024;
    localparam int FLIGHT_SLOTS = 64;
    localparam int ALTERNATIVES = 4;

    // Minimum rst_cfg_n at the functional clocks: 67 clk_core cycles plus 2 clk_cfg cycles (79.6 ns), which also covers
    // the 48 clk_core cycles and 4 clk_cfg cycles of rst_core_n
    localparam real RESET_NS = 80.0;
    localparam real CFG_PHASE_NS = 3.3;

    // Held requests: rst_cfg_n falls 2.4 ns after cfg_req rises, or 5 ns after the acknowledge, and cfg_req stays
    // high for 8 clk_cfg cycles after the release
    localparam real LAUNCH_TO_RESET_NS = 2.4;
    localparam real ACK_TO_RESET_NS = 5.0;
    localparam int HELD_AFTER_RELEASE = 8;
    localparam real DRIVE_DELAY_NS = 0.1;

    // Every executed request is acknowledged within this many clk_cfg cycles
    localparam int ACK_BOUND = 200;
    localparam int ERROR_LIMIT = 40;

    // Requester states, as the acknowledge monitor reads them
    localparam int REQUEST_IDLE = 0;
    localparam int REQUEST_OPEN = 1;
    localparam int REQUEST_HELD = 2;
    localparam int REQUEST_LOWERED = 3;

    // Ports
    logic        clk_core;
    logic        clk_cfg;
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        sl_valid;
    logic        sl_ready;
    logic [63:0] sl_data;
    logic        vi_valid;
    logic        vi_ready;
    logic [23:0] vi_index;
    logic        res_valid;
    logic [31:0] res_potential;
    logic [31:0] res_influence;
    logic [31:0] res_curvature;
    logic [7:0]  res_tag;
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_en;
    logic [8:0]  scan_in;
    logic [8:0]  scan_out;

    snowcap_mrf dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .sl_valid      (sl_valid),
        .sl_ready      (sl_ready),
        .sl_data       (sl_data),
        .vi_valid      (vi_valid),
        .vi_ready      (vi_ready),
        .vi_index      (vi_index),
        .res_valid     (res_valid),
        .res_potential (res_potential),
        .res_influence (res_influence),
        .res_curvature (res_curvature),
        .res_tag       (res_tag),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Case tables
    logic [127:0] script_table [0:SCRIPT_WORDS-1];
    logic [63:0]  dma_table [0:DMA_WORDS-1];
    logic [447:0] voxel_table [0:VOXEL_WORDS-1];

    string test_name;
    real core_period_ns;
    real cfg_period_ns;
    real watchdog_ns;
    int errors;
    int script_pc;

    // Core-side state
    int unsigned core_cycle;
    bit judge;
    int dma_beat;
    int dma_limit;
    int voxel_next;
    int group_end;
    bit issue_on;
    bit issue_stop;
    bit offered;
    int accepts;
    int flight_entry [0:FLIGHT_SLOTS-1];
    int unsigned flight_cycle [0:FLIGHT_SLOTS-1];
    int flight_write;
    int flight_read;
    int results_checked;
    int alternative_floor;
    logic [31:0] scan_random;

    // Configuration-side state
    int request_state;
    int requests;
    int acknowledges;

    // Errors are counted, so that one run shows every check that fails
    task automatic error(input string message);
        errors++;
        $display("ERROR: %s at %0.1f ns, run %s", message, $realtime, test_name);
        if (errors >= ERROR_LIMIT) begin
            $display("run %s: FAIL, %0d errors, stopped at the limit", test_name, errors);
            $finish;
        end
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    function automatic string index_text(input logic [23:0] index);
        return $sformatf("set %0d x %0d y %0d z %0d", index[23:19], index[4:0], index[9:5], index[18:10]);
    endfunction

    function automatic logic [103:0] voxel_result(input int entry, input int alternative);
        return voxel_table[entry][415 - 104 * alternative -: 104];
    endfunction

    // Clocks, whose periods the script may change
    initial begin
        core_period_ns = 0.889;
        cfg_period_ns = 10.0;
        clk_core = 0;
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_cfg = 0;
        #(CFG_PHASE_NS);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
    end

    // Watchdog
    initial begin
        watchdog_ns = 1.0e6;
        #1;
        while ($realtime < watchdog_ns)
            #(1000.0);
        $display("ERROR: watchdog after %0.0f ns at script step %0d (operation %h), run %s", watchdog_ns, script_pc,
                 script_table[script_pc][127:120], test_name);
        $display("run %s: FAIL, watchdog", test_name);
        $finish;
    end

    // Ports at time zero: both resets asserted and scan off
    initial begin
        rst_core_n = 0;
        rst_cfg_n = 0;
        sl_valid = 0;
        sl_data = '0;
        vi_valid = 0;
        vi_index = '0;
        cfg_req = 0;
        cfg_write = 0;
        cfg_addr = '0;
        cfg_wdata = '0;
        scan_en = 0;
        scan_in = '0;
        errors = 0;
        script_pc = 0;
        core_cycle = 0;
        judge = 0;
        dma_beat = 0;
        dma_limit = 0;
        voxel_next = 0;
        group_end = 0;
        issue_on = 0;
        issue_stop = 0;
        offered = 0;
        accepts = 0;
        flight_write = 0;
        flight_read = 0;
        results_checked = 0;
        alternative_floor = 0;
        scan_random = 32'h1F123BB5;
        request_state = REQUEST_IDLE;
        requests = 0;
        acknowledges = 0;
    end

    // Core side: results, voxel issue, slice DMA and scan data
    always @(posedge clk_core) begin
        logic [447:0] row;
        logic [103:0] expected;
        int entry;
        int latency;
        int alternatives;
        int chosen;
        bit accepted;

        core_cycle++;

        // Check each result against its accepted index
        if (judge && res_valid === 1'b1) begin
            if (flight_read == flight_write) begin
                error("res_valid with no index in flight");
            end else begin
                entry = flight_entry[flight_read % FLIGHT_SLOTS];
                row = voxel_table[entry];
                latency = int'(core_cycle - flight_cycle[flight_read % FLIGHT_SLOTS]) - 1;
                if (latency != LATENCY)
                    error($sformatf("latency %0d cycles for voxel %0d, LATENCY is %0d", latency, entry, LATENCY));
                if (res_tag !== 8'(flight_read))
                    error($sformatf("tag %0d for voxel %0d, expected %0d", res_tag, entry, flight_read % 256));

                // Either parameter may change once: the result must not go back to an old value
                alternatives = int'(row[447:440]);
                chosen = -1;
                for (int k = 0; k < alternatives; k++) begin
                    expected = voxel_result(entry, k);
                    if (chosen < 0 && (k & alternative_floor) == alternative_floor
                            && {res_potential, res_influence, res_curvature} === expected[95:0])
                        chosen = k;
                end
                if (chosen < 0) begin
                    $display("voxel %0d: %s accepted at cycle %0d", entry, index_text(row[439:416]),
                             flight_cycle[flight_read % FLIGHT_SLOTS]);
                    for (int k = 0; k < alternatives; k++) begin
                        expected = voxel_result(entry, k);
                        $display("  expected potential %0d influence %0d curvature %0d", $signed(expected[95:64]),
                                 $signed(expected[63:32]), $signed(expected[31:0]));
                    end
                    $display("  got      potential %0d influence %0d curvature %0d", $signed(res_potential),
                             $signed(res_influence), $signed(res_curvature));
                    error($sformatf("sums of voxel %0d (%s)", entry, index_text(row[439:416])));
                end else begin
                    alternative_floor |= chosen;
                end
                flight_read++;
                results_checked++;
            end
        end

        // Record an accepted index
        accepted = (vi_valid === 1'b1 && vi_ready === 1'b1);
        if (accepted) begin
            if (flight_write - flight_read >= FLIGHT_SLOTS)
                error("too many voxels in flight");
            flight_entry[flight_write % FLIGHT_SLOTS] = voxel_next;
            flight_cycle[flight_write % FLIGHT_SLOTS] = core_cycle;
            flight_write++;
            accepts++;
            voxel_next++;
            offered = 0;
        end

        // Offer the next index, and hold it until it is accepted
        if (!offered && issue_stop) begin
            voxel_next = group_end;
            issue_stop = 0;
            issue_on = 0;
        end
        if (!offered) begin
            if (issue_on && voxel_next < group_end) begin
                vi_valid <= 1'b1;
                vi_index <= voxel_table[voxel_next][439:416];
                offered = 1;
            end else begin
                vi_valid <= 1'b0;
            end
        end

        // Stream slice beats
        if (sl_valid === 1'b1 && sl_ready === 1'b1)
            dma_beat++;
        if (dma_beat < dma_limit) begin
            sl_valid <= 1'b1;
            sl_data <= dma_table[dma_beat];
        end else begin
            sl_valid <= 1'b0;
        end

        // Shift random data in scan mode
        if (scan_en) begin
            scan_random = xorshift(scan_random);
            scan_in <= scan_random[8:0];
        end
    end

    // Acknowledge monitor: an acknowledge is legal only for an open request, and ends it
    always @(posedge clk_cfg) begin
        if (judge && (^cfg_ack) === 1'bx)
            error("cfg_ack unknown");
        if (judge && cfg_ack === 1'b1) begin
            if (request_state == REQUEST_OPEN)
                acknowledges++;
            else if (request_state == REQUEST_HELD)
                error($sformatf("cfg_ack for the request held through the reset (address %h)", cfg_addr));
            else if (request_state == REQUEST_LOWERED)
                error("cfg_ack for the request held through the reset, after cfg_req fell");
            else
                error("cfg_ack with no request open");
        end
    end

    // Configuration requester. It samples cfg_ack at the rising edge of clk_cfg and drives its inputs a little after
    // that edge: a drive from this process at the edge itself would reach the flops at the same edge in Verilator.
    task automatic after_edge();
        #(DRIVE_DELAY_NS);
    endtask

    task automatic raise(input bit write, input logic [7:0] address, input logic [31:0] data, input int state);
        @(posedge clk_cfg);
        after_edge();
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        request_state = state;
        if (state == REQUEST_OPEN)
            requests++;
    endtask

    task automatic wait_ack(output logic [31:0] read_data);
        int waited;
        waited = 0;
        read_data = '0;
        forever begin
            @(posedge clk_cfg);
            waited++;
            if (cfg_ack === 1'b1) begin
                read_data = cfg_rdata;
                break;
            end
            if (waited > ACK_BOUND) begin
                error($sformatf("no cfg_ack for address %h in %0d clk_cfg cycles", cfg_addr, ACK_BOUND));
                break;
            end
        end
    endtask

    // Lower cfg_req after the edge just passed. A request cut by a reset stays marked until the next one rises.
    task automatic lower(input int state = REQUEST_IDLE);
        after_edge();
        cfg_req = 1'b0;
        request_state = state;
    endtask

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        raise(write, address, data, REQUEST_OPEN);
        wait_ack(read_data);
        lower();
    endtask

    task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] read_data;
        access(1'b0, address, 32'd0, read_data);
        if ((read_data & mask) !== expected)
            error($sformatf("register %h reads %h, expected %h under mask %h", address, read_data, expected, mask));
    endtask

    // Pull rst_cfg_n low for the minimum length, from now
    task automatic cfg_reset_pulse();
        rst_cfg_n = 1'b0;
        #(RESET_NS);
        rst_cfg_n = 1'b1;
        $display("progress: rst_cfg_n low from %0.1f to %0.1f ns", $realtime - RESET_NS, $realtime);
    endtask

    // Keep the held request for 8 clk_cfg cycles after the release, then lower it
    task automatic hold_after_release();
        repeat (HELD_AFTER_RELEASE)
            @(posedge clk_cfg);
        lower(REQUEST_LOWERED);
        $display("progress: held request lowered at %0.1f ns", $realtime);
    endtask

    task automatic wait_core_cycles(input int cycles);
        repeat (cycles)
            @(posedge clk_core);
    endtask

    task automatic wait_drain();
        while (offered || voxel_next < group_end || flight_read != flight_write || dma_beat < dma_limit)
            @(posedge clk_core);
    endtask

    // Script sequencer
    initial begin
        logic [127:0] word;
        logic [7:0] op;
        logic [23:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        logic [31:0] read_data;
        logic [119:0] text;
        logic [31:0] next_b;
        logic [31:0] next_c;
        logic [23:0] next_a;
        int seen;
        real release_ns;
        string cases;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/reset_scan";
        for (int k = 0; k < SCRIPT_WORDS; k++)
            script_table[k] = '0;
        $readmemh({cases, "/", test_name, ".script.hex"}, script_table);
        $readmemh({cases, "/", test_name, ".dma.hex"}, dma_table);
        $readmemh({cases, "/", test_name, ".voxels.hex"}, voxel_table);
        $display("run %s: LANES %0d, LATENCY %0d, clk_core %0.3f ns, clk_cfg %0.1f ns", test_name, LANES, LATENCY,
                 core_period_ns, cfg_period_ns);
        if (script_table[0][127:120] != OP_WATCHDOG) begin
            $display("run %s: FAIL, no script", test_name);
            $finish;
        end

        // Power up: both resets at the minimum length from time zero
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        judge = 1;
        wait_core_cycles(8);
        $display("progress: power-up resets released at %0.1f ns", RESET_NS);

        for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
            script_pc = pc;
            word = script_table[pc];
            op = word[127:120];
            a = word[119:96];
            b = word[95:64];
            c = word[63:32];
            d = word[31:0];
            if (op == OP_END)
                break;
            case (op)
                OP_WATCHDOG: watchdog_ns = $realtime + real'(b) * 1000.0;
                OP_PRINT: begin
                    text = word[119:0];
                    $display("progress: %s at %0.1f ns", text, $realtime);
                end
                OP_WRITE: access(1'b1, a[7:0], b, read_data);
                OP_READ: check_read(a[7:0], b, c);
                OP_READ_EITHER: begin
                    access(1'b0, a[7:0], 32'd0, read_data);
                    if (read_data !== b && read_data !== c)
                        error($sformatf("register %h reads %h, expected %h or %h", a[7:0], read_data, b, c));
                    else
                        $display("progress: register %h reads %h, the %s value", a[7:0], read_data,
                                 read_data === b ? "new" : "old");
                end
                OP_DMA: dma_limit = dma_limit + int'(b) * SLICE_BEATS;
                OP_ISSUE: begin
                    alternative_floor = 0;
                    group_end = voxel_next + int'(b);
                    issue_on = 1;
                end
                OP_STOP: begin
                    if (voxel_next >= group_end)
                        error("the voxel traffic ended before the scenario did");
                    issue_stop = 1;
                end
                OP_DRAIN: wait_drain();

                // Raise a request, pull rst_cfg_n 2.4 ns later, and hold the request through the reset. With d not
                // zero, the request rises at the first clk_cfg edge after the d-th voxel accept from here, so that
                // it waits for the drain.
                OP_HELD_LAUNCH: begin
                    seen = accepts;
                    while (accepts < seen + int'(d))
                        @(posedge clk_core);
                    raise(c[0], a[7:0], b, REQUEST_HELD);
                    $display("progress: held request to %h raised at %0.1f ns", a[7:0], $realtime);
                    #(LAUNCH_TO_RESET_NS);
                    cfg_reset_pulse();
                    hold_after_release();
                end

                // An acknowledged request whose cfg_req stays high, and rst_cfg_n 5 ns after the acknowledge
                OP_HELD_ACKED: begin
                    raise(c[0], a[7:0], b, REQUEST_OPEN);
                    wait_ack(read_data);
                    $display("progress: request to %h acknowledged at %0.1f ns, cfg_req kept high", a[7:0], $realtime);
                    after_edge();
                    request_state = REQUEST_HELD;
                    #(ACK_TO_RESET_NS - DRIVE_DELAY_NS);
                    cfg_reset_pulse();
                    hold_after_release();
                end

                // A request cut by the reset, lowered at the first or the last clk_cfg edge of the reset, and the next
                // script request raised at the first clk_cfg edge after the release
                OP_LOWERED: begin
                    raise(c[0], a[7:0], b, REQUEST_HELD);
                    #(LAUNCH_TO_RESET_NS);
                    rst_cfg_n = 1'b0;
                    release_ns = $realtime + RESET_NS;
                    if (d[0]) begin
                        do
                            @(posedge clk_cfg);
                        while ($realtime + cfg_period_ns < release_ns);
                    end else begin
                        @(posedge clk_cfg);
                    end
                    lower(REQUEST_LOWERED);
                    $display("progress: request to %h lowered at %0.1f ns, in the reset", a[7:0], $realtime);
                    #(release_ns - $realtime);
                    rst_cfg_n = 1'b1;
                    $display("progress: rst_cfg_n low from %0.1f to %0.1f ns", release_ns - RESET_NS, $realtime);
                    pc++;
                    word = script_table[pc];
                    if (word[127:120] != OP_WRITE && word[127:120] != OP_READ) begin
                        error("a lowered request must be followed by a write or a read");
                    end else begin
                        next_a = word[119:96];
                        next_b = word[95:64];
                        next_c = word[63:32];
                        raise(word[127:120] == OP_WRITE, next_a[7:0], word[127:120] == OP_WRITE ? next_b : 32'd0,
                              REQUEST_OPEN);
                        $display("progress: next request to %h raised at %0.1f ns", next_a[7:0], $realtime);
                        wait_ack(read_data);
                        lower();
                        if (word[127:120] == OP_READ && (read_data & next_c) !== next_b)
                            error($sformatf("register %h reads %h, expected %h", next_a[7:0], read_data, next_b));
                    end
                end

                OP_CLOCKS: begin
                    core_period_ns = real'(b) / 1000.0;
                    cfg_period_ns = real'(c) / 1000.0;
                    repeat (4)
                        @(posedge clk_cfg);
                    $display("progress: clk_core %0.3f ns, clk_cfg %0.1f ns", core_period_ns, cfg_period_ns);
                end

                // Shift random data with both resets high. Outputs carry scan state, so they are not judged until
                // the next reset.
                OP_SCAN: begin
                    judge = 0;
                    @(posedge clk_cfg);
                    after_edge();
                    scan_en = 1'b1;
                    repeat (b)
                        @(posedge clk_cfg);
                    after_edge();
                    scan_en = 1'b0;
                    $display("progress: %0d clk_cfg cycles of scan shift ended at %0.1f ns", b, $realtime);
                end

                OP_RESET: begin
                    @(posedge clk_cfg);
                    after_edge();
                    if ((int'(a) & RESET_CORE) != 0)
                        rst_core_n = 1'b0;
                    if ((int'(a) & RESET_CFG) != 0)
                        rst_cfg_n = 1'b0;
                    #(real'(b) / 1000.0);
                    rst_core_n = 1'b1;
                    rst_cfg_n = 1'b1;
                    if ((int'(a) & RESET_CORE) != 0) begin
                        accepts = 0;
                        flight_read = 0;
                        flight_write = 0;
                        alternative_floor = 0;
                    end
                    judge = 1;
                    wait_core_cycles(8);
                    $display("progress: resets %0d released at %0.1f ns", a, $realtime);
                end
                default: error($sformatf("unknown script operation %h at %0d", op, pc));
            endcase
        end

        // Let late results show before the verdict
        wait_drain();
        wait_core_cycles(LATENCY + 20);
        repeat (4)
            @(posedge clk_cfg);
        $display("run %s: %0d results checked, %0d requests with %0d acknowledges, %0d errors", test_name,
                 results_checked, requests, acknowledges, errors);
        if (acknowledges != requests)
            error("acknowledges and executed requests differ in number");
        if (errors == 0)
            $display("run %s: PASS", test_name);
        else
            $display("run %s: FAIL, %0d errors", test_name, errors);
        $finish;
    end

endmodule
