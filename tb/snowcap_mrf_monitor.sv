// SNOWCAP-MRF port monitor

module snowcap_mrf_monitor (
    input logic        clk_core,
    input logic        clk_cfg,
    input logic        rst_core_n,
    input logic        rst_cfg_n,
    input logic        sl_valid,
    input logic        sl_ready,
    input logic [63:0] sl_data,
    input logic        vi_valid,
    input logic        vi_ready,
    input logic [23:0] vi_index,
    input logic        res_valid,
    input logic [31:0] res_potential,
    input logic [31:0] res_influence,
    input logic [31:0] res_curvature,
    input logic [7:0]  res_tag,
    input logic        cfg_req,
    input logic        cfg_write,
    input logic [7:0]  cfg_addr,
    input logic [31:0] cfg_wdata,
    input logic        cfg_ack,
    input logic [31:0] cfg_rdata
);

    // The internal reset acts on the fourth edge after the port changes, so outputs follow from the fifth
    localparam int RESET_ACTS = 5;
    localparam int CFG_SEES_CORE_RESET = 4;

    int core_low;
    int core_high;
    int core_last_low;
    bit core_quiet;
    bit core_known;
    bit previous_vi_valid;
    bit previous_vi_ready;
    logic [23:0] previous_vi_index;
    bit previous_sl_valid;
    bit previous_sl_ready;
    logic [63:0] previous_sl_data;
    int slice_beat;
    int unsigned core_edge;
    int unsigned last_accept_edge;
    bit accepted_once;
    bit results_zero;
    logic [103:0] previous_result;

    int cfg_low;
    int cfg_high;
    int cfg_last_low;
    bit cfg_quiet;
    bit cfg_known;
    int cfg_edges_in_core_reset;
    bit previous_cfg_req;
    bit previous_cfg_ack;
    logic [40:0] previous_cfg_request;
    logic [31:0] previous_cfg_rdata;

    initial begin
        core_low = 0;
        core_high = 0;
        core_last_low = 0;
        core_quiet = 0;
        core_known = 0;
        previous_vi_valid = 0;
        previous_vi_ready = 0;
        previous_vi_index = '0;
        previous_sl_valid = 0;
        previous_sl_ready = 0;
        previous_sl_data = '0;
        slice_beat = 0;
        core_edge = 0;
        last_accept_edge = 0;
        accepted_once = 0;
        results_zero = 0;
        previous_result = '0;
        cfg_low = 0;
        cfg_high = 0;
        cfg_last_low = 0;
        cfg_quiet = 0;
        cfg_known = 0;
        cfg_edges_in_core_reset = 0;
        previous_cfg_req = 0;
        previous_cfg_ack = 0;
        previous_cfg_request = '0;
        previous_cfg_rdata = '0;
    end

    task automatic fail(input string message);
        $display("BENCH FAIL: monitor: %s at %0t, core cycle %0d", message, $realtime, core_edge);
        $finish;
    endtask

    // Core side
    always @(posedge clk_core) begin
        logic [103:0] result;
        core_edge++;

        // Track the reset windows
        if (rst_core_n !== 1'b1) begin
            core_low++;
            core_high = 0;
        end else begin
            if (core_low != 0)
                core_last_low = core_low;
            core_low = 0;
            core_high++;
        end
        core_quiet = (core_low >= RESET_ACTS) || (core_low == 0 && core_high < RESET_ACTS && core_last_low >= RESET_ACTS);
        if (core_low >= RESET_ACTS)
            core_known = 1;

        // Check that no control output is unknown once the reset has acted
        if (core_known) begin
            if ((^{sl_ready, vi_ready, res_valid}) === 1'bx)
                fail($sformatf("control output unknown: sl_ready %b vi_ready %b res_valid %b", sl_ready, vi_ready, res_valid));
            if ((^{res_potential, res_influence, res_curvature, res_tag}) === 1'bx)
                fail("result output unknown after reset");
        end

        // Check that no port accepts while the core is in reset
        if (core_quiet) begin
            if (sl_ready !== 1'b0 || vi_ready !== 1'b0 || res_valid !== 1'b0)
                fail($sformatf("core in reset, but sl_ready %b vi_ready %b res_valid %b", sl_ready, vi_ready, res_valid));
            results_zero = 1;
            slice_beat = 0;
            accepted_once = 0;
        end

        // Check held inputs and the slice handshake
        if (rst_core_n === 1'b1) begin
            if (previous_vi_valid && !previous_vi_ready && (vi_valid !== 1'b1 || vi_index !== previous_vi_index))
                fail("vi_valid or vi_index changed before the index was accepted");
            if (previous_sl_valid && !previous_sl_ready && (sl_valid !== 1'b1 || sl_data !== previous_sl_data))
                fail("sl_valid or sl_data changed before the beat was taken");
            if (slice_beat != 0 && sl_ready !== 1'b1)
                fail($sformatf("sl_ready low with %0d of the 256 beats of a slice taken", slice_beat));
            if (vi_ready === 1'b1 && previous_vi_ready)
                fail("vi_ready high for two cycles");
            if (vi_ready === 1'b1 && vi_valid !== 1'b1)
                fail("vi_ready high with no index held");
        end
        if (sl_valid === 1'b1 && sl_ready === 1'b1)
            slice_beat = (slice_beat + 1) % 256;

        // Check the issue interval between accepts
        if (vi_valid === 1'b1 && vi_ready === 1'b1) begin
            if (accepted_once && core_edge - last_accept_edge < snowcap_pkg::ISSUE_INTERVAL)
                fail($sformatf("accepts %0d cycles apart", core_edge - last_accept_edge));
            accepted_once = 1;
            last_accept_edge = core_edge;
        end

        // Check that results hold between pulses and are zero after a core reset
        result = {res_tag, res_potential, res_influence, res_curvature};
        if (res_valid === 1'b1)
            results_zero = 0;
        else if (rst_core_n === 1'b1 && core_low == 0 && result !== previous_result && !core_quiet)
            fail("result outputs changed without res_valid");
        if (results_zero && core_low == 0 && result !== '0)
            fail($sformatf("result outputs %h are not zero after a core reset", result));

        previous_result = result;
        previous_vi_valid = (vi_valid === 1'b1);
        previous_vi_ready = (vi_ready === 1'b1);
        previous_vi_index = vi_index;
        previous_sl_valid = (sl_valid === 1'b1);
        previous_sl_ready = (sl_ready === 1'b1);
        previous_sl_data = sl_data;
    end

    // Configuration side
    always @(posedge clk_cfg) begin
        if (rst_cfg_n !== 1'b1) begin
            cfg_low++;
            cfg_high = 0;
        end else begin
            if (cfg_low != 0)
                cfg_last_low = cfg_low;
            cfg_low = 0;
            cfg_high++;
        end
        cfg_quiet = (cfg_low >= RESET_ACTS) || (cfg_low == 0 && cfg_high < RESET_ACTS && cfg_last_low >= RESET_ACTS);
        if (cfg_low >= RESET_ACTS)
            cfg_known = 1;
        if (rst_core_n !== 1'b1 && core_low >= RESET_ACTS)
            cfg_edges_in_core_reset++;
        else
            cfg_edges_in_core_reset = 0;

        if (cfg_known && (^cfg_ack) === 1'bx)
            fail("cfg_ack unknown after reset");

        // Check that nothing is acknowledged while either side is in reset
        if (cfg_ack === 1'b1 && cfg_quiet)
            fail("cfg_ack while the configuration side is in reset");
        if (cfg_ack === 1'b1 && cfg_edges_in_core_reset >= CFG_SEES_CORE_RESET)
            fail("cfg_ack while the core is in reset");

        // Check the request protocol
        if (rst_cfg_n === 1'b1 && cfg_low == 0) begin
            if (previous_cfg_req && !previous_cfg_ack && cfg_req === 1'b1
                    && {cfg_write, cfg_addr, cfg_wdata} !== previous_cfg_request)
                fail("cfg_write, cfg_addr or cfg_wdata changed before the acknowledge");
            if (previous_cfg_req && !previous_cfg_ack && cfg_req !== 1'b1 && cfg_high > 1)
                fail("cfg_req fell before the acknowledge");
            if (previous_cfg_ack && cfg_req === 1'b1)
                fail("cfg_req stayed high after the acknowledge");
            if (cfg_ack === 1'b1 && previous_cfg_ack)
                fail("cfg_ack high for two cycles");
            if (cfg_ack === 1'b1 && cfg_req !== 1'b1)
                fail("cfg_ack without a request");
            if (cfg_ack !== 1'b1 && !cfg_quiet && cfg_high >= RESET_ACTS && cfg_rdata !== previous_cfg_rdata)
                fail("cfg_rdata changed outside the acknowledge cycle");
        end

        previous_cfg_req = (cfg_req === 1'b1);
        previous_cfg_ack = (cfg_ack === 1'b1);
        previous_cfg_request = {cfg_write, cfg_addr, cfg_wdata};
        previous_cfg_rdata = cfg_rdata;
    end

endmodule
