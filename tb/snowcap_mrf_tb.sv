// SNOWCAP-MRF testbench

module snowcap_mrf_tb;

    import snowcap_pkg::*;

    // Script operations, as model/gen_cases.py writes them
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WRITE = 8'h01;
    localparam logic [7:0] OP_READ = 8'h02;
    localparam logic [7:0] OP_ISSUE_LIMIT = 8'h03;
    localparam logic [7:0] OP_DMA_LIMIT = 8'h04;
    localparam logic [7:0] OP_DRAIN = 8'h05;
    localparam logic [7:0] OP_WAIT = 8'h06;
    localparam logic [7:0] OP_RESET = 8'h07;
    localparam logic [7:0] OP_ARM = 8'h08;
    localparam logic [7:0] OP_RESTART = 8'h09;
    localparam logic [7:0] OP_OUTCOME = 8'h0A;
    localparam logic [7:0] OP_EPOCH = 8'h0B;
    localparam logic [7:0] OP_NO_ACCEPT = 8'h0C;
    localparam logic [7:0] OP_DMA_GAPS = 8'h0D;
    localparam logic [7:0] OP_PRINT = 8'h0E;
    localparam logic [7:0] OP_CLEAR_ABORT = 8'h0F;
    localparam logic [7:0] OP_WAIT_RANDOM = 8'h10;
    localparam logic [7:0] OP_READY_CHECK = 8'h11;
    localparam logic [7:0] OP_MEASURE = 8'h12;
    localparam logic [7:0] OP_WAIT_ACCEPTS = 8'h13;
    localparam logic [7:0] OP_ALT_RESET = 8'h14;
    localparam logic [7:0] OP_WATCHDOG = 8'h15;
    localparam logic [7:0] OP_ACK_TIME = 8'h16;

    localparam int RESET_CORE = 1;
    localparam int RESET_CFG = 2;

    // Table sizes
    localparam int SCRIPT_WORDS = 2048;
    localparam int DMA_WORDS = 8192;
    localparam int ISSUE_WORDS = 2048;
    localparam int EXPECT_WORDS = 2048;
    localparam int FLIGHT_SLOTS = 256;

    // Minimum reset: 48 clk_core cycles cover 4 clk_cfg cycles at 889 ps
    localparam int RESET_CYCLES = 48;
    localparam real CFG_PERIOD_NS = 10.0;
    localparam real CFG_PHASE_NS = 3.3;

    // A CONTROL or STATUS access is acknowledged within this many clk_cfg cycles
    localparam int CFG_ACK_BOUND = 6;

    // An index with its slices in and its slot free is accepted within this many cycles
    localparam int READY_BOUND = 8;
    localparam int STALL_CYCLES = 40000;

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

    snowcap_mrf_monitor monitor (
        .clk_core      (clk_core),
        .clk_cfg       (clk_cfg),
        .rst_core_n    (rst_core_n),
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
        .cfg_rdata     (cfg_rdata)
    );

    // Case tables
    logic [127:0] script_table [0:SCRIPT_WORDS-1];
    logic [95:0]  dma_table [0:DMA_WORDS-1];
    logic [95:0]  issue_table [0:ISSUE_WORDS-1];
    logic [103:0] expect_table [0:EXPECT_WORDS-1];

    string test_name;
    real core_period_ns;
    real watchdog_ns;

    // Shared bench state
    int unsigned core_cycle;
    int unsigned last_progress_cycle;
    bit cfg_busy;

    int reset_request;
    int reset_extra;
    int reset_kind;
    int reset_count;
    bit reset_busy;
    bit core_quiet;
    bit core_known;
    int unsigned core_reset_edges;
    int unsigned reset_assert_cycle;
    int unsigned reset_release_cycle;
    int resets_done;

    bit arm_pending;
    bit arm_scheduled;
    int arm_kind;
    int arm_offset;
    int arm_requests_left;
    int unsigned arm_fire_cycle;
    bit aborted;

    int restart_issue;
    int restart_dma;
    bit restart_valid;
    int script_pc;

    int dma_limit;
    int dma_position;
    int dma_beat;
    bit dma_busy;
    bit dma_waiting;
    int dma_delay;
    int dma_gap_percent;
    bit dma_restarted;
    bit dma_first;
    int dma_previous_z;
    int dma_previous_depth;
    int slices_sent;
    int unsigned slice_done_cycle [0:DMA_WORDS-1];
    logic [31:0] dma_random;

    int issue_limit;
    int issue_position;
    bit offered;
    bit gap_loaded;
    int gap_left;
    bit issue_restarted;
    int unsigned offer_cycle;
    int unsigned last_accept_cycle;
    bit accepted_since_reset;
    int accepts_total;

    int flight_entry [0:FLIGHT_SLOTS-1];
    int unsigned flight_cycle [0:FLIGHT_SLOTS-1];
    int flight_epoch [0:FLIGHT_SLOTS-1];
    int flight_write;
    int flight_read;
    bit returned [0:ISSUE_WORDS-1];
    int results_checked;
    int latency_seen;

    int epoch;
    bit no_accept;
    int alternative_floor;
    int alternative_fixed;
    bit ready_check;
    int ready_worst;

    int measure_first;
    int measure_last;
    int unsigned measure_first_cycle;
    int unsigned measure_last_cycle;

    int tracked_last_z;
    bit pass_open;
    int pass_colour;
    int pass_z;
    int pass_depth;

    int unsigned last_ack_cycle;
    bit last_dropped;
    logic [31:0] script_random;

    int outcome_counts [0:3];

    bit request_posted;
    bit request_active;
    bit request_done;
    bit request_write;
    logic [7:0] request_address;
    logic [31:0] request_data;
    logic [31:0] request_read_data;
    bit request_dropped;
    int request_waited;
    bit request_timed;
    bit acked_since_reset;
    int ack_edges;
    string ack_kind;
    logic [7:0] ack_address;
    int unsigned request_after_accept;
    int unsigned ack_after_accept;
    int timed_accesses;
    int timed_worst;
    int mismatch_limit;
    int mismatches;

    // Failure and progress
    bit failed = 0;

    task automatic fail(input string message);
        failed = 1;
        $display("BENCH FAIL: %s at %0t, core cycle %0d, run %s", message, $realtime, core_cycle, test_name);
        $finish;
    endtask

    // A wrong value is counted, so that +mismatches=N can show more than the first
    task automatic mismatch(input string message);
        mismatches++;
        $display("mismatch: %s at core cycle %0d", message, core_cycle);
        if (mismatches >= mismatch_limit)
            fail(message);
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Voxel data, the same formula as the model's
    function automatic logic [15:0] voxel_value(input logic [15:0] key, input int x, input int y, input int z);
        logic [31:0] h;
        logic signed [15:0] raw;
        h = ({16'd0, key} * 32'h9E3779B1) ^ ((z << 10) | (y << 5) | x);
        h ^= h >> 16;
        h = h * 32'h7FEB352D;
        h ^= h >> 15;
        h = h * 32'h846CA68B;
        h ^= h >> 16;
        raw = h[15:0];
        case (key[15:12])
            4'd0: return raw >>> h[19:16];
            4'd1: return raw;
            4'd2: return ((x + y + z) % 2 == 1) ? 16'h7FFF : 16'h8000;
            4'd3: return {key[11:0], 4'd0};
            default: return 16'(int'(h[4:0]) - 16);
        endcase
    endfunction

    function automatic logic [63:0] beat_data(input logic [95:0] slice_entry, input int beat);
        logic [63:0] data;
        for (int k = 0; k < 4; k++)
            data[16*k +: 16] = voxel_value(slice_entry[15:0], 4 * (beat % 8) + k, beat / 8, int'(slice_entry[31:16]));
        return data;
    endfunction

    function automatic string index_text(input logic [23:0] index);
        return $sformatf("set %0d x %0d y %0d z %0d", index[23:19], index[4:0], index[9:5], index[18:10]);
    endfunction

    // Clocks
    initial begin
        clk_core = 0;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.889;
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_cfg = 0;
        #(CFG_PHASE_NS);
        forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
    end

    // Watchdog
    initial begin
        watchdog_ns = 10.0e6;
        #1;
        while ($realtime < watchdog_ns)
            #(1000.0);
        fail($sformatf("watchdog after %0.0f ns: script step %0d (operation %h), entry %0d of %0d, DMA %0d of %0d, %0d in flight, cfg %0d",
                       watchdog_ns, script_pc, script_table[script_pc][127:120], issue_position, issue_limit,
                       dma_position, dma_limit, flight_write - flight_read, cfg_busy));
    end

    // Bench state at time zero, with both resets asserted
    initial begin
        int seed;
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
        core_cycle = 0;
        last_progress_cycle = 0;
        cfg_busy = 0;
        reset_request = 0;
        reset_extra = 0;
        reset_kind = 0;
        reset_count = 0;
        reset_busy = 0;
        core_known = 0;
        core_reset_edges = 0;
        core_quiet = 1;
        reset_assert_cycle = 0;
        reset_release_cycle = 0;
        resets_done = 0;
        arm_pending = 0;
        arm_scheduled = 0;
        arm_kind = 0;
        arm_offset = 0;
        arm_requests_left = 0;
        arm_fire_cycle = 0;
        aborted = 0;
        restart_issue = 0;
        restart_dma = 0;
        restart_valid = 0;
        script_pc = 0;
        dma_limit = 0;
        dma_position = 0;
        dma_beat = 0;
        dma_busy = 0;
        dma_waiting = 0;
        dma_delay = 0;
        dma_gap_percent = 0;
        dma_restarted = 0;
        dma_first = 1;
        dma_previous_z = 0;
        dma_previous_depth = 0;
        slices_sent = 0;
        issue_limit = 0;
        issue_position = 0;
        offered = 0;
        gap_loaded = 0;
        gap_left = 0;
        issue_restarted = 0;
        offer_cycle = 0;
        last_accept_cycle = 0;
        accepted_since_reset = 0;
        accepts_total = 0;
        flight_write = 0;
        flight_read = 0;
        results_checked = 0;
        latency_seen = -1;
        epoch = 0;
        no_accept = 0;
        alternative_floor = 0;
        alternative_fixed = -1;
        ready_check = 1;
        ready_worst = 0;
        measure_first = -1;
        measure_last = -1;
        measure_first_cycle = 0;
        measure_last_cycle = 0;
        tracked_last_z = 511;
        pass_open = 0;
        pass_colour = 0;
        pass_z = 0;
        pass_depth = 512;
        last_ack_cycle = 0;
        last_dropped = 0;
        for (int k = 0; k < 4; k++)
            outcome_counts[k] = 0;
        for (int k = 0; k < ISSUE_WORDS; k++)
            returned[k] = 0;
        for (int k = 0; k < DMA_WORDS; k++)
            slice_done_cycle[k] = 0;
        if (!$value$plusargs("mismatches=%d", mismatch_limit))
            mismatch_limit = 1;
        mismatches = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        dma_random = 32'h2545F491 ^ seed;
        script_random = 32'h9E3779B9 ^ (seed * 7919);
    end

    // Core-side processes: resets, results, voxel issue and slice DMA
    always @(posedge clk_core) begin
        logic [95:0] entry;
        logic [95:0] slice_entry;
        logic [103:0] row;
        logic [103:0] got;
        int number;
        int result_latency;
        int need;
        int alternatives;
        int chosen;
        int colour;
        int z;
        int wait_entry;
        int unsigned ready_from;
        bit accepted;
        bit matched;

        core_cycle++;

        // Fire an armed reset at its cycle
        if (arm_scheduled && core_cycle >= arm_fire_cycle && !reset_busy) begin
            arm_scheduled = 0;
            reset_request = arm_kind;
            reset_extra = 0;
            if ((arm_kind & RESET_CFG) != 0)
                aborted = 1;
        end

        // Apply and release resets
        if (!reset_busy && reset_request != 0) begin
            reset_kind = reset_request;
            reset_request = 0;
            reset_busy = 1;
            reset_count = RESET_CYCLES + reset_extra;
            reset_assert_cycle = core_cycle;
            if ((reset_kind & RESET_CORE) != 0) begin
                rst_core_n <= 1'b0;
                core_quiet = 1;
            end
            if ((reset_kind & RESET_CFG) != 0)
                rst_cfg_n <= 1'b0;
        end else if (reset_busy) begin
            reset_count--;
            if (reset_count == 0) begin
                if ((reset_kind & RESET_CORE) != 0) begin
                    rst_core_n <= 1'b1;
                    core_quiet = 0;
                    // Skip whatever was pending unless the script gave the restart point
                    issue_position = restart_valid ? restart_issue : issue_limit;
                    dma_position = restart_valid ? restart_dma : dma_limit;
                    restart_valid = 0;
                    issue_restarted = 1;
                    dma_restarted = 1;
                    dma_first = 1;
                    slices_sent = 0;
                    tracked_last_z = 511;
                    pass_open = 0;
                    accepted_since_reset = 0;
                    flight_read = flight_write;
                end
                if ((reset_kind & RESET_CFG) != 0)
                    rst_cfg_n <= 1'b1;
                reset_busy = 0;
                reset_release_cycle = core_cycle;
                resets_done++;
                last_progress_cycle = core_cycle;
            end
        end

        // Judge the outputs only once the power-up reset has acted, since every flop starts unknown
        if (rst_core_n !== 1'b1)
            core_reset_edges++;
        if (core_reset_edges >= 5)
            core_known = 1;

        // Check each result against its accepted index
        if (core_known && res_valid === 1'b1) begin
            if (flight_read == flight_write)
                fail("res_valid with no index in flight");
            number = flight_entry[flight_read % FLIGHT_SLOTS];
            entry = issue_table[number];
            result_latency = core_cycle - flight_cycle[flight_read % FLIGHT_SLOTS] - 1;
            if (result_latency != LATENCY)
                fail($sformatf("latency %0d cycles for entry %0d, LATENCY is %0d", result_latency, number, LATENCY));
            latency_seen = result_latency;
            got = {res_tag, res_potential, res_influence, res_curvature};
            alternatives = int'(entry[43:42]) + 1;
            matched = 0;
            chosen = -1;
            if (entry[40]) begin
                chosen = flight_epoch[flight_read % FLIGHT_SLOTS];
                if (chosen >= alternatives)
                    fail($sformatf("epoch %0d has no expected result", chosen));
                matched = (got === expect_table[entry[95:64] + chosen]);
            end else begin
                for (int k = 0; k < alternatives; k++) begin
                    if (!matched && got === expect_table[entry[95:64] + k]) begin
                        if (entry[41] && k < alternative_floor)
                            continue;
                        if (!entry[41] && alternative_fixed >= 0 && k != alternative_fixed)
                            continue;
                        matched = 1;
                        chosen = k;
                    end
                end
                if (matched && entry[41])
                    alternative_floor = chosen;
                if (matched && !entry[41] && alternatives > 1)
                    alternative_fixed = chosen;
            end
            if (!matched) begin
                row = expect_table[entry[95:64] + (chosen < 0 ? 0 : chosen)];
                $display("entry %0d: %s accepted at cycle %0d", number, index_text(entry[23:0]),
                         flight_cycle[flight_read % FLIGHT_SLOTS]);
                $display("  expected tag %0d potential %0d influence %0d curvature %0d", row[103:96],
                         $signed(row[95:64]), $signed(row[63:32]), $signed(row[31:0]));
                $display("  got      tag %0d potential %0d influence %0d curvature %0d", res_tag,
                         $signed(res_potential), $signed(res_influence), $signed(res_curvature));
                for (int k = 1; k < alternatives; k++) begin
                    row = expect_table[entry[95:64] + k];
                    $display("  or       tag %0d potential %0d influence %0d curvature %0d", row[103:96],
                             $signed(row[95:64]), $signed(row[63:32]), $signed(row[31:0]));
                end
                mismatch($sformatf("result of entry %0d", number));
            end
            returned[number] = 1;
            results_checked++;
            flight_read++;
            last_progress_cycle = core_cycle;
            if (results_checked % 256 == 0)
                $display("progress: %0d results checked at cycle %0d", results_checked, core_cycle);
        end

        // Drop the voxels in flight once the core reset has acted
        if (reset_busy && ((reset_kind & RESET_CORE) != 0) && core_cycle == reset_assert_cycle + 4)
            flight_read = flight_write;

        // Record an accepted index
        accepted = (vi_valid === 1'b1 && vi_ready === 1'b1);
        if (accepted) begin
            entry = issue_table[issue_position];
            if (vi_index !== entry[23:0])
                fail("bench offered an index that is not its next entry");
            need = int'(entry[63:48]);
            if (need != 0 && need - 1 >= slices_sent)
                fail($sformatf("entry %0d (%s) accepted with %0d slices sent, it reads stream position %0d",
                               issue_position, index_text(entry[23:0]), slices_sent, need - 1));
            if (no_accept)
                fail($sformatf("entry %0d accepted while CONTROL.HOLD is set", issue_position));
            if (flight_write - flight_read >= FLIGHT_SLOTS)
                fail("too many voxels in flight");

            // Check the pass order of the index stream
            colour = (int'(entry[4:0]) + int'(entry[9:5]) + int'(entry[18:10])) % 2;
            z = int'(entry[18:10]);
            if (!pass_open || colour != pass_colour) begin
                pass_open = 1;
                pass_colour = colour;
                pass_depth = tracked_last_z + 1;
            end else if (z < pass_z) begin
                fail($sformatf("bench index order: z steps back from %0d to %0d", pass_z, z));
            end
            pass_z = z;
            if (z >= pass_depth)
                fail($sformatf("bench index order: z %0d beyond the pass depth %0d", z, pass_depth));

            flight_entry[flight_write % FLIGHT_SLOTS] = issue_position;
            flight_cycle[flight_write % FLIGHT_SLOTS] = core_cycle;
            flight_epoch[flight_write % FLIGHT_SLOTS] = epoch;
            flight_write++;
            if (issue_position == measure_first)
                measure_first_cycle = core_cycle;
            if (issue_position == measure_last - 1)
                measure_last_cycle = core_cycle;
            last_accept_cycle = core_cycle;
            accepted_since_reset = 1;
            accepts_total++;
            issue_position++;
            offered = 0;
            last_progress_cycle = core_cycle;
        end

        // Check that an index with its slices in is not kept waiting
        if (ready_check && offered && !accepted && !core_quiet && vi_valid === 1'b1 && !no_accept
                && !(cfg_busy && request_write)) begin
            entry = issue_table[issue_position];
            need = int'(entry[63:48]);
            if (need != 0 && need - 1 < slices_sent) begin
                ready_from = offer_cycle + 3;
                if (accepted_since_reset && last_accept_cycle + ISSUE_INTERVAL > ready_from)
                    ready_from = last_accept_cycle + ISSUE_INTERVAL;
                if (slice_done_cycle[need - 1] + 3 > ready_from)
                    ready_from = slice_done_cycle[need - 1] + 3;
                if (last_ack_cycle > ready_from)
                    ready_from = last_ack_cycle;
                if (core_cycle > ready_from && int'(core_cycle - ready_from) > ready_worst)
                    ready_worst = core_cycle - ready_from;
                if (core_cycle > ready_from + READY_BOUND)
                    fail($sformatf("vi_ready low %0d cycles after entry %0d (%s) could be accepted",
                                   core_cycle - ready_from, issue_position, index_text(entry[23:0])));
            end
        end

        // Offer the next index
        if (core_quiet) begin
            vi_valid <= 1'b0;
            offered = 0;
            gap_loaded = 0;
        end else if (!offered) begin
            entry = issue_table[issue_position];
            if (issue_position < issue_limit && (!entry[44] || issue_restarted)) begin
                if (!gap_loaded) begin
                    gap_left = int'(entry[39:24]);
                    gap_loaded = 1;
                end
                if (gap_left == 0) begin
                    vi_valid <= 1'b1;
                    vi_index <= entry[23:0];
                    offered = 1;
                    gap_loaded = 0;
                    issue_restarted = 0;
                    offer_cycle = core_cycle;
                end else begin
                    gap_left--;
                    vi_valid <= 1'b0;
                end
            end else begin
                vi_valid <= 1'b0;
            end
        end

        // Stream slices
        if (core_quiet) begin
            sl_valid <= 1'b0;
            dma_busy = 0;
            dma_beat = 0;
            dma_waiting = 0;
        end else begin
            if (sl_valid === 1'b1 && sl_ready === 1'b1) begin
                dma_beat++;
                last_progress_cycle = core_cycle;
                if (dma_beat == SLICE_BEATS) begin
                    slice_done_cycle[slices_sent] = core_cycle;
                    slices_sent++;
                    dma_position++;
                    dma_busy = 0;
                    dma_beat = 0;
                end
            end
            if (!dma_busy && dma_position < dma_limit) begin
                slice_entry = dma_table[dma_position];
                if (!slice_entry[63] || dma_restarted) begin
                    if (!dma_waiting) begin
                        dma_delay = int'(slice_entry[62:48]);
                        dma_waiting = 1;
                    end
                    wait_entry = int'(slice_entry[95:64]);
                    if (dma_delay > 0) begin
                        dma_delay--;
                    end else if (wait_entry == 0 || returned[wait_entry - 1]) begin
                        z = int'(slice_entry[31:16]);

                        // Check the stream order of the bench's own DMA
                        if (dma_first ? z != 0
                                      : (z == 0 ? dma_previous_z != dma_previous_depth - 1
                                                : (z != dma_previous_z + 1 || int'(slice_entry[47:32]) != dma_previous_depth)))
                            fail($sformatf("bench DMA order: slice %0d after %0d", z, dma_previous_z));
                        dma_first = 0;
                        dma_previous_z = z;
                        dma_previous_depth = int'(slice_entry[47:32]);
                        dma_busy = 1;
                        dma_waiting = 0;
                        dma_restarted = 0;
                    end
                end
            end
            if (dma_busy) begin
                if (sl_valid === 1'b1 && sl_ready !== 1'b1) begin
                    // Hold the offered beat
                end else begin
                    dma_random = xorshift(dma_random);
                    if (dma_gap_percent != 0 && int'(dma_random % 100) < dma_gap_percent) begin
                        sl_valid <= 1'b0;
                    end else begin
                        sl_valid <= 1'b1;
                        sl_data <= beat_data(dma_table[dma_position], dma_beat);
                    end
                end
            end else begin
                sl_valid <= 1'b0;
            end
        end

        // Report a stall with work outstanding
        if ((issue_position < issue_limit || flight_read != flight_write || cfg_busy)
                && core_cycle - last_progress_cycle > STALL_CYCLES)
            fail($sformatf("no progress for %0d cycles: entry %0d of %0d (%s) offered %0d, %0d slices sent, DMA at %0d of %0d, %0d in flight, cfg %0d",
                           STALL_CYCLES, issue_position, issue_limit, index_text(issue_table[issue_position][23:0]),
                           offered, slices_sent, dma_position, dma_limit, flight_write - flight_read, cfg_busy));
    end

    // Configuration requester, sampling at clk_cfg edges like the core-side processes
    initial begin
        request_posted = 0;
        request_active = 0;
        request_done = 0;
        request_dropped = 0;
        request_waited = 0;
        request_timed = 0;
        acked_since_reset = 0;
        ack_edges = 0;
        ack_kind = "";
        ack_address = '0;
        request_after_accept = 0;
        ack_after_accept = 0;
        timed_accesses = 0;
        timed_worst = 0;
    end

    always @(posedge clk_cfg) begin
        // Time only requests that follow an acknowledge with no reset since
        if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
            acked_since_reset = 0;
            request_timed = 0;
        end

        if (rst_cfg_n !== 1'b1) begin
            // The requester is reset with the port, so an open request is dropped
            if (request_active) begin
                cfg_req <= 1'b0;
                request_active = 0;
                request_dropped = 1;
                request_done = 1;
            end
        end else if (request_active) begin
            request_waited++;
            if (cfg_ack === 1'b1) begin
                request_read_data = cfg_rdata;
                cfg_req <= 1'b0;
                request_active = 0;
                request_done = 1;
                last_ack_cycle = core_cycle;

                // Count from the first edge that sampled cfg_req high
                ack_edges = request_waited - 1;
                ack_kind = request_write ? "write" : "read";
                ack_address = request_address;
                ack_after_accept = request_after_accept;
                if (request_timed && request_address <= 8'h01) begin
                    timed_accesses++;
                    if (ack_edges > timed_worst)
                        timed_worst = ack_edges;
                    if (ack_edges > CFG_ACK_BOUND)
                        fail($sformatf("cfg_ack for a %s of %h came %0d clk_cfg cycles after the request, bound %0d",
                                       ack_kind, request_address, ack_edges, CFG_ACK_BOUND));
                end
                acked_since_reset = 1;
            end else if (request_waited > 20000) begin
                fail($sformatf("no cfg_ack for address %h in 20000 cycles", request_address));
            end
        end else if (request_posted) begin
            request_posted = 0;
            request_active = 1;
            request_waited = 0;
            request_dropped = 0;
            request_timed = acked_since_reset;
            request_after_accept = core_cycle - last_accept_cycle;
            cfg_req <= 1'b1;
            cfg_write <= request_write;
            cfg_addr <= request_address;
            cfg_wdata <= request_data;
            if (arm_pending) begin
                if (arm_requests_left == 0) begin
                    arm_pending = 0;
                    arm_scheduled = 1;
                    arm_fire_cycle = core_cycle + arm_offset;
                end else begin
                    arm_requests_left--;
                end
            end
        end
    end

    task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit dropped);
        request_write = write;
        request_address = address;
        request_data = data;
        request_done = 0;
        request_posted = 1;
        cfg_busy = 1;
        while (!request_done)
            @(posedge clk_core);
        read_data = request_read_data;
        dropped = request_dropped;
        cfg_busy = 0;
        last_progress_cycle = core_cycle;
    endtask

    task automatic wait_core_cycles(input int cycles);
        int unsigned stop_cycle;
        stop_cycle = core_cycle + cycles;
        while (core_cycle < stop_cycle)
            @(posedge clk_core);
    endtask

    task automatic wait_reset_settled();
        while (arm_pending || arm_scheduled || reset_busy || reset_request != 0)
            @(posedge clk_core);
    endtask

    task automatic wait_drain();
        while (issue_position < issue_limit || flight_read != flight_write || reset_busy)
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
        bit dropped;
        int outcome;
        int seen_resets;
        string cases;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
            fail("no +test=RUN given");
        end
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        for (int k = 0; k < SCRIPT_WORDS; k++)
            script_table[k] = '0;
        $readmemh({cases, "/", test_name, ".script.hex"}, script_table);
        $readmemh({cases, "/", test_name, ".dma.hex"}, dma_table);
        $readmemh({cases, "/", test_name, ".issue.hex"}, issue_table);
        $readmemh({cases, "/", test_name, ".expect.hex"}, expect_table);
        if (script_table[0][127:120] != OP_WATCHDOG)
            fail({"no script for run ", test_name});
        $display("run %s: LANES %0d, ISSUE_INTERVAL %0d, LATENCY %0d, clk_core %0.3f ns, clk_cfg %0.1f ns",
                 test_name, LANES, ISSUE_INTERVAL, LATENCY, core_period_ns, CFG_PERIOD_NS);
        if (ISSUE_INTERVAL != (26 + LANES - 1) / LANES)
            fail("ISSUE_INTERVAL is not ceil(26 / LANES)");
        if (LATENCY > 43 + ISSUE_INTERVAL)
            fail($sformatf("LATENCY %0d exceeds 43 + ISSUE_INTERVAL", LATENCY));

        for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
            script_pc = pc;
            word = script_table[pc];
            op = word[127:120];
            a = word[119:96];
            b = word[95:64];
            c = word[63:32];
            d = word[31:0];
            if (a[23] && aborted && (op == OP_WRITE || op == OP_READ))
                continue;
            if (op == OP_END)
                break;
            case (op)
                OP_WATCHDOG: watchdog_ns = real'(b) * 1000.0;
                OP_ACK_TIME: $display("progress: %s of %h raised %0d cycles after an accept, acknowledged %0d clk_cfg cycles later",
                                      ack_kind, ack_address, ack_after_accept, ack_edges);
                OP_PRINT: begin
                    text = word[119:0];
                    $display("progress: %s at cycle %0d", text, core_cycle);
                end
                OP_WRITE: begin
                    cfg_access(1'b1, a[7:0], b, read_data, dropped);
                    last_dropped = dropped;
                    if (!dropped && a[7:0] == 8'h02)
                        tracked_last_z = int'(b[8:0]);
                end
                OP_READ: begin
                    cfg_access(1'b0, a[7:0], 32'h0, read_data, dropped);
                    if (dropped)
                        fail($sformatf("read of %h dropped", a[7:0]));
                    if ((read_data & c) !== b)
                        mismatch($sformatf("register %h reads %h, expected %h under mask %h", a[7:0], read_data, b, c));
                end
                OP_ISSUE_LIMIT: issue_limit = b;
                OP_DMA_LIMIT: dma_limit = b;
                OP_DRAIN: wait_drain();
                OP_WAIT: wait_core_cycles(b);
                OP_WAIT_RANDOM: begin
                    script_random = xorshift(script_random);
                    wait_core_cycles(script_random % b);
                end
                OP_RESET: begin
                    seen_resets = resets_done;
                    reset_extra = b;
                    reset_request = int'(a);
                    while (resets_done == seen_resets)
                        @(posedge clk_core);
                end
                OP_ARM: begin
                    arm_kind = int'(a);
                    arm_offset = b;
                    arm_requests_left = c;
                    arm_pending = 1;
                    aborted = 0;
                end
                OP_RESTART: begin
                    restart_issue = b;
                    restart_dma = c;
                    restart_valid = 1;
                end
                OP_OUTCOME: begin
                    wait_reset_settled();
                    if (last_dropped)
                        outcome = 3;
                    else if (last_ack_cycle <= reset_assert_cycle)
                        outcome = 0;
                    else if (last_ack_cycle <= reset_release_cycle)
                        outcome = 1;
                    else
                        outcome = 2;
                    outcome_counts[outcome]++;
                    cfg_access(1'b0, a[7:0], 32'h0, read_data, dropped);
                    if (dropped)
                        fail("outcome read dropped");
                    if (reset_kind == RESET_CORE && !(outcome == 0 ? read_data == c
                                                    : outcome == 1 ? (read_data == b || read_data == c)
                                                    : read_data == b))
                        mismatch($sformatf("core reset %0d cycles into the request: register %h reads %h, ack class %0d, new %h, reset value %h",
                                       arm_offset, a[7:0], read_data, outcome, b, c));
                    if (reset_kind == RESET_CFG && !(outcome == 0 ? read_data == b : (read_data == b || read_data == c)))
                        mismatch($sformatf("cfg reset %0d cycles into the request: register %h reads %h, ack class %0d, new %h, old %h",
                                       arm_offset, a[7:0], read_data, outcome, b, c));
                    if (reset_kind == (RESET_CORE | RESET_CFG) && read_data != c)
                        mismatch($sformatf("both resets %0d cycles into the request: register %h reads %h, expected %h",
                                       arm_offset, a[7:0], read_data, c));
                end
                OP_EPOCH: epoch = b;
                OP_NO_ACCEPT: no_accept = b[0];
                OP_DMA_GAPS: dma_gap_percent = b;
                OP_CLEAR_ABORT: begin
                    if (arm_pending)
                        fail("the armed reset found no request to fire on");
                    wait_reset_settled();
                    aborted = 0;
                end
                OP_READY_CHECK: ready_check = b[0];
                OP_MEASURE: begin
                    measure_first = b;
                    measure_last = c;
                end
                OP_WAIT_ACCEPTS: begin
                    while (issue_position < b)
                        @(posedge clk_core);
                end
                OP_ALT_RESET: begin
                    alternative_floor = 0;
                    alternative_fixed = -1;
                end
                default: fail($sformatf("unknown script operation %h at %0d", op, pc));
            endcase
        end

        // Let late results show before the verdict
        wait_drain();
        wait_core_cycles(LATENCY + 20);
        $display("run %s: %0d results checked, latency %0d cycles, %0d resets, worst extra wait for vi_ready %0d",
                 test_name, results_checked, latency_seen, resets_done, ready_worst);
        if (timed_accesses != 0)
            $display("run %s: %0d CONTROL and STATUS accesses timed, slowest acknowledged after %0d clk_cfg cycles",
                 test_name, timed_accesses, timed_worst);
        if (outcome_counts[0] + outcome_counts[1] + outcome_counts[2] + outcome_counts[3] != 0)
            $display("run %s: requests acknowledged before, during and after the reset %0d %0d %0d, dropped %0d",
                     test_name, outcome_counts[0], outcome_counts[1], outcome_counts[2], outcome_counts[3]);
        if (measure_first >= 0) begin
            if (measure_last_cycle <= measure_first_cycle)
                fail("throughput window not reached");
            $display("FIGURE voxel_interval %0.2f",
                     real'(measure_last_cycle - measure_first_cycle) / real'(measure_last - 1 - measure_first));
            $display("FIGURE latency_cycles %0d", latency_seen);
            $display("FIGURE lanes %0d", LANES);
        end
        if (mismatches != 0)
            fail($sformatf("%0d result mismatches", mismatches));
        else if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
