// Accumulator

module snowcap_accumulator #(
    parameter int LANES = snowcap_pkg::LANES
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic               lane_valid,
    input  logic               lane_first,
    input  logic               lane_last,
    input  logic signed [31:0] lane_potential [LANES],
    input  logic signed [31:0] lane_influence [LANES],
    input  logic signed [31:0] lane_curvature [LANES],

    output logic               result_done,
    output logic               res_valid,
    output logic signed [31:0] res_potential,
    output logic signed [31:0] res_influence,
    output logic signed [31:0] res_curvature,
    output logic [7:0]         res_tag
);

    logic               tree_clk;
    logic               tree_valid;
    logic               tree_first;
    logic               tree_last;
    logic signed [31:0] lane_sum_potential;
    logic signed [31:0] lane_sum_influence;
    logic signed [31:0] lane_sum_curvature;
    logic signed [31:0] tree_potential;
    logic signed [31:0] tree_influence;
    logic signed [31:0] tree_curvature;

    logic               sum_clk;
    logic signed [31:0] sum_potential;
    logic signed [31:0] sum_influence;
    logic signed [31:0] sum_curvature;
    logic signed [31:0] next_potential;
    logic signed [31:0] next_influence;
    logic signed [31:0] next_curvature;

    logic               result_clk;
    logic [7:0]         next_tag;

    // Add the lanes
    always_comb begin
        lane_sum_potential = '0;
        lane_sum_influence = '0;
        lane_sum_curvature = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_sum_potential = lane_sum_potential + lane_potential[l];
            lane_sum_influence = lane_sum_influence + lane_influence[l];
            lane_sum_curvature = lane_sum_curvature + lane_curvature[l];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
            tree_first <= 1'b0;
            tree_last <= 1'b0;
        end else begin
            tree_valid <= lane_valid;
            tree_first <= lane_valid && lane_first;
            tree_last <= lane_valid && lane_last;
        end
    end

    snowcap_clock_gate u_tree_gate (
        .clk       (clk),
        .enable    (lane_valid),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (tree_clk)
    );

    always_ff @(posedge tree_clk) begin
        tree_potential <= lane_sum_potential;
        tree_influence <= lane_sum_influence;
        tree_curvature <= lane_sum_curvature;
    end

    // Accumulate, restarting on the first step of a voxel
    assign next_potential = tree_first ? tree_potential : sum_potential + tree_potential;
    assign next_influence = tree_first ? tree_influence : sum_influence + tree_influence;
    assign next_curvature = tree_first ? tree_curvature : sum_curvature + tree_curvature;

    snowcap_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (tree_valid),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_potential <= next_potential;
        sum_influence <= next_influence;
        sum_curvature <= next_curvature;
    end

    // Load the result registers with the last sum of each voxel
    assign result_done = tree_last;

    always_ff @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= tree_last;
    end

    snowcap_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (tree_last),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (rst) begin
            res_potential <= '0;
            res_influence <= '0;
            res_curvature <= '0;
            res_tag <= '0;
            next_tag <= '0;
        end else begin
            res_potential <= next_potential;
            res_influence <= next_influence;
            res_curvature <= next_curvature;
            res_tag <= next_tag;
            next_tag <= next_tag + 1'b1;
        end
    end

endmodule
