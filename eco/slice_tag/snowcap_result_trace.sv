// Result trace

module snowcap_result_trace (
    input logic        clk_core,
    input logic        res_valid,
    input logic [31:0] res_potential,
    input logic [31:0] res_influence,
    input logic [31:0] res_curvature,
    input logic [7:0]  res_tag
);

    int unsigned core_cycle;

    initial core_cycle = 0;

    // Print every result with the edge that samples it
    always @(posedge clk_core) begin
        core_cycle++;
        if (res_valid === 1'b1)
            $display("RESULT cycle %0d tag %h potential %h influence %h curvature %h", core_cycle, res_tag,
                     res_potential, res_influence, res_curvature);
    end

endmodule

bind snowcap_mrf_tb snowcap_result_trace result_trace (
    .clk_core     (clk_core),
    .res_valid    (res_valid),
    .res_potential(res_potential),
    .res_influence(res_influence),
    .res_curvature(res_curvature),
    .res_tag      (res_tag)
);
