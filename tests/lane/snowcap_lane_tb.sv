// Lane unit testbench

`timescale 1ps / 1ps

module snowcap_lane_tb;

    import snowcap_lane_pkg::*;

    localparam int RECORDS = 8192;
    localparam int SAMPLE = 0;
    localparam int LOAD = 1;
    localparam int RESET = 2;
    localparam int END = 15;
    localparam int WATCHDOG_CYCLES = 200000;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               scan_en = 1'b0;
    logic               in_valid = 1'b0;
    logic               in_first = 1'b0;
    logic               in_last = 1'b0;
    logic signed [16:0] in_diff = '0;
    logic [15:0]        weight = '0;
    logic               param_load = 1'b0;
    logic [31:0]        param_q = '0;
    logic [31:0]        param_tsigma = '0;
    logic [31:0]        param_scale = '0;
    logic               out_valid;
    logic               out_first;
    logic               out_last;
    logic signed [31:0] out_potential;
    logic signed [31:0] out_influence;
    logic signed [31:0] out_curvature;

    logic [147:0] vectors [RECORDS];

    logic [31:0]  expected_potential [RECORDS];
    logic [31:0]  expected_influence [RECORDS];
    logic [31:0]  expected_curvature [RECORDS];
    logic [1:0]   expected_flags [RECORDS];
    int           expected_cycle [RECORDS];

    logic [15:0]  weight_line [LANE_WEIGHT_DELAY + 1];
    logic         weight_due [LANE_WEIGHT_DELAY + 1];

    int cycle = 0;
    int issued = 0;
    int received = 0;
    int passed = 0;
    int failed = 0;

    snowcap_lane dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_diff       (in_diff),
        .weight        (weight),
        .param_load    (param_load),
        .param_q       (param_q),
        .param_tsigma  (param_tsigma),
        .param_scale   (param_scale),
        .out_valid     (out_valid),
        .out_first     (out_first),
        .out_last      (out_last),
        .out_potential (out_potential),
        .out_influence (out_influence),
        .out_curvature (out_curvature)
    );

    // Clock at 889 ps
    always begin
        #444 clk = 1'b1;
        #445 clk = 1'b0;
    end

    // Report a mismatch, the first few in full
    task automatic report_failure(input string message);
        failed++;
        if (failed <= 10)
            $display("FAIL cycle %0d result %0d: %s", cycle, received, message);
    endtask

    // Check the outputs registered at the last edge
    task automatic check_outputs();
        if (out_valid !== 1'b1) begin
            if (out_valid !== 1'b0)
                report_failure("out_valid is unknown");
            return;
        end
        if (received >= issued) begin
            report_failure("out_valid without an issued sample");
            return;
        end
        if (cycle != expected_cycle[received])
            report_failure($sformatf("result at cycle %0d, expected %0d", cycle, expected_cycle[received]));
        else if ({out_first, out_last} !== expected_flags[received])
            report_failure($sformatf("first/last %b, expected %b", {out_first, out_last}, expected_flags[received]));
        else if (out_potential !== expected_potential[received]
                 || out_influence !== expected_influence[received]
                 || out_curvature !== expected_curvature[received])
            report_failure($sformatf("terms %0d %0d %0d, expected %0d %0d %0d",
                                     out_potential, out_influence, out_curvature,
                                     signed'(expected_potential[received]),
                                     signed'(expected_influence[received]),
                                     signed'(expected_curvature[received])));
        else
            passed++;
        received++;
    endtask

    // Drive one cycle, junk where nothing is due, then check the outputs of its closing edge
    task automatic step(input logic issue, input logic [147:0] vector);
        for (int stage = LANE_WEIGHT_DELAY; stage > 0; stage--) begin
            weight_line[stage] = weight_line[stage - 1];
            weight_due[stage] = weight_due[stage - 1];
        end
        weight_line[0] = vector[111:96];
        weight_due[0] = issue;
        weight = weight_due[LANE_WEIGHT_DELAY] ? weight_line[LANE_WEIGHT_DELAY] : 16'($urandom);
        in_valid = issue;
        in_diff = issue ? vector[128:112] : 17'($urandom);
        in_first = issue ? vector[133] : 1'($urandom);
        in_last = issue ? vector[132] : 1'($urandom);
        @(posedge clk);
        #1;
        cycle++;
        check_outputs();
    endtask

    // Wait for every issued sample to come back
    task automatic drain();
        while (received < issued)
            step(1'b0, '0);
    endtask

    initial begin
        int index;
        int kind;
        int gap;
        int sets;

        $display("lane bench: LANE_STAGES %0d, LANE_WEIGHT_DELAY %0d", LANE_STAGES, LANE_WEIGHT_DELAY);
        for (int stage = 0; stage <= LANE_WEIGHT_DELAY; stage++) begin
            weight_line[stage] = '0;
            weight_due[stage] = 1'b0;
        end
        for (int entry = 0; entry < RECORDS; entry++)
            vectors[entry] = {4'(END), 144'd0};
        $readmemh("tests/cases/lane/lane_vectors.hex", vectors);
        if (vectors[0][147:144] != 4'(LOAD)) begin
            $display("FAIL: tests/cases/lane/lane_vectors.hex is missing or does not start with a parameter load");
            $fatal(1, "0 passed, 1 failed");
        end

        // Reset the control pipeline
        repeat (4)
            step(1'b0, '0);
        rst = 1'b0;
        step(1'b0, '0);

        index = 0;
        sets = 0;
        kind = int'(vectors[0][147:144]);
        while (kind != END) begin
            if (kind == LOAD) begin
                drain();
                sets++;
                $display("parameter set %0d: Q %h TSIGMA %h SCALE %h, %0d passed so far",
                         sets, vectors[index][95:64], vectors[index][63:32], vectors[index][31:0], passed);
                param_load = 1'b1;
                param_q = vectors[index][95:64];
                param_tsigma = vectors[index][63:32];
                param_scale = vectors[index][31:0];
                step(1'b0, '0);
                param_load = 1'b0;
                param_q = 32'($urandom);
                param_tsigma = 32'($urandom);
                param_scale = 32'($urandom);
            end else if (kind == RESET) begin
                $display("reset with %0d samples in flight", issued - received);
                rst = 1'b1;
                step(1'b0, '0);
                step(1'b0, '0);
                rst = 1'b0;
                received = issued;
                for (int stage = 0; stage <= LANE_WEIGHT_DELAY; stage++)
                    weight_due[stage] = 1'b0;
                step(1'b0, '0);
            end else begin
                gap = int'(vectors[index][143:136]);
                repeat (gap)
                    step(1'b0, '0);
                expected_flags[issued] = vectors[index][133:132];
                expected_potential[issued] = vectors[index][95:64];
                expected_influence[issued] = vectors[index][63:32];
                expected_curvature[issued] = vectors[index][31:0];
                expected_cycle[issued] = cycle + LANE_STAGES;
                issued++;
                step(1'b1, vectors[index]);
                if (issued % 1000 == 0)
                    $display("%0d samples issued, %0d passed, %0d failed", issued, passed, failed);
            end
            index++;
            kind = int'(vectors[index][147:144]);
        end

        // Let the last results out and look for stray outputs
        drain();
        repeat (LANE_STAGES + 4)
            step(1'b0, '0);

        if (passed == 0 || failed != 0)
            $fatal(1, "%0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        repeat (WATCHDOG_CYCLES)
            @(posedge clk);
        $fatal(1, "watchdog: %0d passed, %0d failed", passed, failed);
    end

endmodule
