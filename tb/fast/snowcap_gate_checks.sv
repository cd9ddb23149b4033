// Clock gate activity checks

// Count the edges of one gated clock in cycles that need one and in cycles that do not
module snowcap_gate_count #(
    parameter string GATE = ""
) (
    input logic clk,
    input logic needed,
    input logic excluded,
    input logic gated_clk
);

    string unit_path;
    bit rose;
    bit judged;
    bit wanted;
    int unsigned cycle;
    int unsigned idle_cycles;
    int unsigned idle_edges;
    int unsigned active_cycles;
    int unsigned active_edges;

    // Drop the checker's own two levels from the path
    function automatic string parent_scope(input string path);
        int dots;
        dots = 0;
        for (int position = path.len() - 1; position > 0; position--) begin
            if (path[position] == ".") begin
                dots++;
                if (dots == 2)
                    return path.substr(0, position - 1);
            end
        end
        return path;
    endfunction

    initial begin
        unit_path = parent_scope($sformatf("%m"));
        rose = 0;
        judged = 0;
        wanted = 0;
        cycle = 0;
        idle_cycles = 0;
        idle_edges = 0;
        active_cycles = 0;
        active_edges = 0;
    end

    always @(posedge gated_clk)
        rose = 1;

    // Sample the need in the low phase, when the gate latches its enable, and judge the edge that follows
    always @(negedge clk) begin
        cycle++;
        if (judged) begin
            if (wanted) begin
                active_cycles++;
                if (rose)
                    active_edges++;
            end else begin
                idle_cycles++;
                if (rose) begin
                    idle_edges++;
                    $display("BENCH FAIL: gate check: %s.%s clocked with its unit idle at %0t, core cycle %0d",
                             unit_path, GATE, $realtime, cycle);
                    $finish;
                end
            end
        end
        rose = 0;
        judged = !excluded;
        wanted = needed;
    end

    final
        $display("gate check: %s.%s, %0d edges in %0d idle cycles, %0d edges in %0d active cycles",
                 unit_path, GATE, idle_edges, idle_cycles, active_edges, active_cycles);

endmodule

// Lane gates: a stage group needs an edge only when a sample enters one of its stages
module snowcap_lane_gate_checks
    import snowcap_lane_pkg::LANE_STAGES;
(
    input logic clk,
    input logic rst,
    input logic scan_en,
    input logic in_valid,
    input logic param_load,
    input logic params_clk,
    input logic log2_clk,
    input logic exp2_clk,
    input logic recip_clk,
    input logic curvature_clk,
    input logic weight_clk,
    input logic products_clk
);

    logic [LANE_STAGES:1] stages;
    logic [LANE_STAGES:0] occupied;
    bit reset_seen;
    logic excluded;
    bit loaded;
    logic param_write;

    // Follow each sample down the lane, one stage an edge, from in_valid alone
    initial begin
        stages = '0;
        reset_seen = 0;
    end

    always @(posedge clk) begin
        if (rst === 1'b1)
            stages <= '0;
        else
            stages <= {stages[LANE_STAGES-1:1], in_valid === 1'b1};
    end

    assign occupied = {stages, in_valid === 1'b1};

    // Skip the reset cycles, in which the wrapper opens every gate, and anything before the first reset
    always @(posedge clk) begin
        if (rst === 1'b1)
            reset_seen <= 1;
    end

    assign excluded = !reset_seen || rst !== 1'b0 || scan_en !== 1'b0;

    // Each parameter write loads the lane copies in one cycle, so a strobe held into a second cycle loads nothing new
    initial
        loaded = 0;

    always @(posedge clk)
        loaded <= param_load === 1'b1 && !excluded;

    assign param_write = param_load === 1'b1 && !loaded;

    // Stage groups of the 1.25 GHz grade: log2 s1 to s6, exp2 s7 to s12, recip s13 to s17, curvature s18 to s22,
    // weight s7 to s22 (its delay line, then s16 on), products s23 to s25
    snowcap_gate_count #(.GATE ("u_params_gate")) params (
        .clk (clk), .needed (param_write), .excluded (excluded), .gated_clk (params_clk));

    snowcap_gate_count #(.GATE ("u_log2_gate")) log2 (
        .clk (clk), .needed (|occupied[5:0]), .excluded (excluded), .gated_clk (log2_clk));

    snowcap_gate_count #(.GATE ("u_exp2_gate")) exp2 (
        .clk (clk), .needed (|occupied[11:6]), .excluded (excluded), .gated_clk (exp2_clk));

    snowcap_gate_count #(.GATE ("u_recip_gate")) recip (
        .clk (clk), .needed (|occupied[16:12]), .excluded (excluded), .gated_clk (recip_clk));

    snowcap_gate_count #(.GATE ("u_curvature_gate")) curvature (
        .clk (clk), .needed (|occupied[21:17]), .excluded (excluded), .gated_clk (curvature_clk));

    snowcap_gate_count #(.GATE ("u_weight_gate")) weight (
        .clk (clk), .needed (|occupied[21:6]), .excluded (excluded), .gated_clk (weight_clk));

    snowcap_gate_count #(.GATE ("u_products_gate")) products (
        .clk (clk), .needed (|occupied[24:22]), .excluded (excluded), .gated_clk (products_clk));

endmodule

// Window gates: each register bank loads at a fixed cycle after the window start
module snowcap_window_gate_checks (
    input logic clk,
    input logic rst,
    input logic scan_en,
    input logic start,
    input logic held_clk,
    input logic extract_clk,
    input logic capture_clk,
    input logic fill_clk,
    input logic active_clk
);

    logic [9:1] started;
    logic [9:0] since;
    bit reset_seen;
    logic excluded;

    // Keep the last ten cycles of window starts
    initial begin
        started = '0;
        reset_seen = 0;
    end

    always @(posedge clk) begin
        if (rst === 1'b1)
            started <= '0;
        else
            started <= {started[8:1], start === 1'b1};
    end

    assign since = {started, start === 1'b1};

    always @(posedge clk) begin
        if (rst === 1'b1)
            reset_seen <= 1;
    end

    assign excluded = !reset_seen || rst !== 1'b0 || scan_en !== 1'b0;

    // Reads go out in cycles 0 to 5 after the start and return two cycles later. The first return sets the column
    // positions, every return is captured, each capture fills the window a cycle later, and the swap follows the last fill.
    snowcap_gate_count #(.GATE ("u_held_gate")) held (
        .clk (clk), .needed (since[0]), .excluded (excluded), .gated_clk (held_clk));

    snowcap_gate_count #(.GATE ("u_extract_gate")) extract (
        .clk (clk), .needed (since[2]), .excluded (excluded), .gated_clk (extract_clk));

    snowcap_gate_count #(.GATE ("u_capture_gate")) capture (
        .clk (clk), .needed (|since[7:2]), .excluded (excluded), .gated_clk (capture_clk));

    snowcap_gate_count #(.GATE ("u_fill_gate")) fill (
        .clk (clk), .needed (|since[8:3]), .excluded (excluded), .gated_clk (fill_clk));

    snowcap_gate_count #(.GATE ("u_active_gate")) active (
        .clk (clk), .needed (since[9]), .excluded (excluded), .gated_clk (active_clk));

endmodule

bind snowcap_lane snowcap_lane_gate_checks gate_checks (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .param_load    (param_load),
    .params_clk    (params_clk),
    .log2_clk      (log2_clk),
    .exp2_clk      (exp2_clk),
    .recip_clk     (recip_clk),
    .curvature_clk (curvature_clk),
    .weight_clk    (weight_clk),
    .products_clk  (products_clk)
);

bind snowcap_window snowcap_window_gate_checks gate_checks (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .held_clk    (held_clk),
    .extract_clk (extract_clk),
    .capture_clk (capture_clk),
    .fill_clk    (fill_clk),
    .active_clk  (active_clk)
);
