// Neighbour select

module snowcap_neighbour_select
    import snowcap_pkg::NEIGHBOURS;
    import snowcap_pkg::issue_interval;
    import snowcap_pkg::counter_width;
    import snowcap_pkg::neighbour_position;
#(
    parameter int LANES = snowcap_pkg::LANES
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  window_start,
    input  logic [15:0]           window_voxel [27],
    input  logic [NEIGHBOURS-1:0] window_mask,

    output logic                  lane_valid,
    output logic                  lane_first,
    output logic                  lane_last,
    output logic signed [16:0]    lane_diff [LANES]
);

    localparam int INTERVAL = issue_interval(LANES);
    localparam int STEP_WIDTH = counter_width(INTERVAL);

    logic                  running;
    logic [STEP_WIDTH-1:0] step_count;
    logic [STEP_WIDTH-1:0] step;
    logic                  stepping;
    logic [15:0]           candidate_voxel [LANES][INTERVAL];
    logic                  candidate_mask [LANES][INTERVAL];

    logic                  select_clk;
    logic                  selected_valid;
    logic                  selected_first;
    logic                  selected_last;
    logic [15:0]           selected_voxel [LANES];
    logic                  selected_mask [LANES];
    logic [15:0]           centre;

    logic                  diff_clk;

    // Step through the neighbours, LANES of them a cycle
    assign stepping = window_start || running;
    assign step = window_start ? '0 : step_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step_count <= '0;
        end else if (stepping) begin
            running <= step != STEP_WIDTH'(INTERVAL - 1);
            step_count <= step + 1'b1;
        end
    end

    // Give lane l neighbours l, l + LANES and so on, and mask the slots past the last neighbour
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int j = 0; j < INTERVAL; j++) begin
                if (j * LANES + l < NEIGHBOURS) begin
                    candidate_voxel[l][j] = window_voxel[neighbour_position(j * LANES + l)];
                    candidate_mask[l][j] = window_mask[j * LANES + l];
                end else begin
                    candidate_voxel[l][j] = window_voxel[13];
                    candidate_mask[l][j] = 1'b1;
                end
            end
        end
    end

    // Select stage
    always_ff @(posedge clk) begin
        if (rst) begin
            selected_valid <= 1'b0;
            selected_first <= 1'b0;
            selected_last <= 1'b0;
        end else begin
            selected_valid <= stepping;
            selected_first <= window_start;
            selected_last <= stepping && step == STEP_WIDTH'(INTERVAL - 1);
        end
    end

    snowcap_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (stepping),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int l = 0; l < LANES; l++) begin
            selected_voxel[l] <= candidate_voxel[l][step];
            selected_mask[l] <= candidate_mask[l][step];
        end
        centre <= window_voxel[13];
    end

    // Difference stage, exactly zero for a masked neighbour
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            lane_valid <= selected_valid;
            lane_first <= selected_first;
            lane_last <= selected_last;
        end
    end

    snowcap_clock_gate u_diff_gate (
        .clk       (clk),
        .enable    (selected_valid),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (diff_clk)
    );

    always_ff @(posedge diff_clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (selected_mask[l])
                lane_diff[l] <= '0;
            else
                lane_diff[l] <= signed'({selected_voxel[l][15], selected_voxel[l]})
                    - signed'({centre[15], centre});
        end
    end

endmodule
