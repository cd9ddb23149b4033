// SNOWCAP-MRF top level

module snowcap_mrf
    import snowcap_pkg::BUFFERS;
    import snowcap_pkg::STREAM_WIDTH;
    import snowcap_pkg::NEIGHBOURS;
#(
    parameter int LANES = snowcap_pkg::LANES
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,

    input  logic        sl_valid,
    output logic        sl_ready,
    input  logic [63:0] sl_data,

    input  logic        vi_valid,
    output logic        vi_ready,
    input  logic [23:0] vi_index,

    output logic        res_valid,
    output logic [31:0] res_potential,
    output logic [31:0] res_influence,
    output logic [31:0] res_curvature,
    output logic [7:0]  res_tag,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    logic                    rst_core;
    logic                    rst_cfg;

    logic                    load_write;
    logic [BUFFERS-1:0]      load_buffer;
    logic [7:0]              load_address;
    logic [63:0]             load_data;
    logic [BUFFERS-1:0]      tag_valid;
    logic [STREAM_WIDTH-1:0] tag [BUFFERS];
    logic [STREAM_WIDTH-1:0] newest_stream;

    logic                    hold;
    logic                    busy;
    logic [8:0]              last_z;
    logic                    result_done;
    logic                    voxel_idle;
    logic                    drained;
    logic                    set_error;
    logic                    issue_start;
    logic [4:0]              issue_x;
    logic [4:0]              issue_y;
    logic [4:0]              issue_set;
    logic [5:0]              issue_edges;
    logic [BUFFERS-1:0]      issue_prev_buffer;
    logic [BUFFERS-1:0]      issue_centre_buffer;
    logic [BUFFERS-1:0]      issue_next_buffer;

    logic                    read_enable;
    logic [BUFFERS-1:0]      read_buffers;
    logic [7:0]              read_address;
    logic [BUFFERS-1:0]      read_lock;
    logic [63:0]             read_data [BUFFERS];

    logic                    window_start;
    logic [15:0]             window_voxel [27];
    logic [NEIGHBOURS-1:0]   window_mask;

    logic                    lane_valid;
    logic                    lane_first;
    logic                    lane_last;
    logic signed [16:0]      lane_diff [LANES];
    logic [15:0]             lane_weight [LANES];
    logic [LANES-1:0]        out_valid;
    logic [LANES-1:0]        out_first;
    logic [LANES-1:0]        out_last;
    logic signed [31:0]      out_potential [LANES];
    logic signed [31:0]      out_influence [LANES];
    logic signed [31:0]      out_curvature [LANES];

    logic                    param_load;
    logic [31:0]             param_q;
    logic [31:0]             param_tsigma;
    logic [31:0]             param_scale;
    logic                    weight_write;
    logic [6:0]              weight_address;
    logic [63:0]             weight_data;

    logic                    request;
    logic                    request_write;
    logic                    request_weight;
    logic [7:0]              request_address;
    logic [63:0]             request_data;
    logic                    acknowledge;
    logic [31:0]             core_read_data;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    snowcap_reset_sync u_core_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .rst   (rst_core)
    );

    snowcap_reset_sync u_cfg_reset_sync (
        .clk   (clk_cfg),
        .rst_n (rst_cfg_n),
        .rst   (rst_cfg)
    );

    // Slices
    snowcap_slice_loader u_slice_loader (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .sl_valid      (sl_valid),
        .sl_ready      (sl_ready),
        .sl_data       (sl_data),
        .newest_stream (newest_stream),
        .read_lock     (read_lock),
        .write_enable  (load_write),
        .write_buffer  (load_buffer),
        .write_address (load_address),
        .write_data    (load_data),
        .tag_valid     (tag_valid),
        .tag           (tag)
    );

    snowcap_slice_buffer u_slice_buffer (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_buffers  (read_buffers),
        .read_address  (read_address),
        .write_enable  (load_write),
        .write_buffer  (load_buffer),
        .write_address (load_address),
        .write_data    (load_data),
        .read_data     (read_data)
    );

    // Voxel issue
    snowcap_issue #(
        .LANES (LANES)
    ) u_issue (
        .clk                 (clk_core),
        .rst                 (rst_core),
        .vi_valid            (vi_valid),
        .vi_ready            (vi_ready),
        .vi_index            (vi_index),
        .tag_valid           (tag_valid),
        .tag                 (tag),
        .newest_stream       (newest_stream),
        .hold                (hold),
        .busy                (busy),
        .last_z              (last_z),
        .result_done         (result_done),
        .voxel_idle          (voxel_idle),
        .drained             (drained),
        .set_error           (set_error),
        .issue_start         (issue_start),
        .issue_x             (issue_x),
        .issue_y             (issue_y),
        .issue_set           (issue_set),
        .issue_edges         (issue_edges),
        .issue_prev_buffer   (issue_prev_buffer),
        .issue_centre_buffer (issue_centre_buffer),
        .issue_next_buffer   (issue_next_buffer)
    );

    // Window and neighbours
    snowcap_window u_window (
        .clk                 (clk_core),
        .rst                 (rst_core),
        .scan_en             (scan_en),
        .start               (issue_start),
        .start_x             (issue_x),
        .start_y             (issue_y),
        .start_edges         (issue_edges),
        .start_prev_buffer   (issue_prev_buffer),
        .start_centre_buffer (issue_centre_buffer),
        .start_next_buffer   (issue_next_buffer),
        .read_enable         (read_enable),
        .read_buffers        (read_buffers),
        .read_address        (read_address),
        .read_lock           (read_lock),
        .read_data           (read_data),
        .window_start        (window_start),
        .window_voxel        (window_voxel),
        .window_mask         (window_mask)
    );

    snowcap_neighbour_select #(
        .LANES (LANES)
    ) u_neighbour_select (
        .clk          (clk_core),
        .rst          (rst_core),
        .scan_en      (scan_en),
        .window_start (window_start),
        .window_voxel (window_voxel),
        .window_mask  (window_mask),
        .lane_valid   (lane_valid),
        .lane_first   (lane_first),
        .lane_last    (lane_last),
        .lane_diff    (lane_diff)
    );

    snowcap_weight_table #(
        .LANES (LANES)
    ) u_weight_table (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .start         (issue_start),
        .start_set     (issue_set),
        .start_edges   (issue_edges),
        .write_enable  (weight_write),
        .write_address (weight_address),
        .write_data    (weight_data),
        .weight        (lane_weight)
    );

    // Potential lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        snowcap_lane u_lane (
            .clk           (clk_core),
            .rst           (rst_core),
            .scan_en       (scan_en),
            .in_valid      (lane_valid),
            .in_first      (lane_first),
            .in_last       (lane_last),
            .in_diff       (lane_diff[l]),
            .weight        (lane_weight[l]),
            .param_load    (param_load),
            .param_q       (param_q),
            .param_tsigma  (param_tsigma),
            .param_scale   (param_scale),
            .out_valid     (out_valid[l]),
            .out_first     (out_first[l]),
            .out_last      (out_last[l]),
            .out_potential (out_potential[l]),
            .out_influence (out_influence[l]),
            .out_curvature (out_curvature[l])
        );
    end

    // Sums
    snowcap_accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_en        (scan_en),
        .lane_valid     (out_valid[0]),
        .lane_first     (out_first[0]),
        .lane_last      (out_last[0]),
        .lane_potential (out_potential),
        .lane_influence (out_influence),
        .lane_curvature (out_curvature),
        .result_done    (result_done),
        .res_valid      (res_valid),
        .res_potential  (res_potential),
        .res_influence  (res_influence),
        .res_curvature  (res_curvature),
        .res_tag        (res_tag)
    );

    // Configuration
    snowcap_config_port u_config_port (
        .clk             (clk_cfg),
        .rst             (rst_cfg),
        .scan_en         (scan_en),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .core_reset_n    (rst_core_n),
        .request         (request),
        .request_write   (request_write),
        .request_weight  (request_weight),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .core_read_data  (core_read_data)
    );

    snowcap_config_core u_config_core (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_weight  (request_weight),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_data       (core_read_data),
        .voxel_idle      (voxel_idle),
        .drained         (drained),
        .issue_ready     (vi_ready),
        .set_error_event (set_error),
        .busy            (busy),
        .hold            (hold),
        .last_z          (last_z),
        .param_load      (param_load),
        .param_q         (param_q),
        .param_tsigma    (param_tsigma),
        .param_scale     (param_scale),
        .weight_write    (weight_write),
        .weight_address  (weight_address),
        .weight_data     (weight_data)
    );

endmodule
