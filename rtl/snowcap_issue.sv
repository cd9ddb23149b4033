// Issue control

module snowcap_issue
    import snowcap_pkg::INDEX_WIDTH;
    import snowcap_pkg::INDEX_X_LSB;
    import snowcap_pkg::INDEX_Y_LSB;
    import snowcap_pkg::INDEX_Z_LSB;
    import snowcap_pkg::INDEX_SET_LSB;
    import snowcap_pkg::WEIGHT_SETS;
    import snowcap_pkg::BUFFERS;
    import snowcap_pkg::STREAM_WIDTH;
    import snowcap_pkg::EDGE_X_LOW;
    import snowcap_pkg::EDGE_X_HIGH;
    import snowcap_pkg::EDGE_Y_LOW;
    import snowcap_pkg::EDGE_Y_HIGH;
    import snowcap_pkg::EDGE_Z_LOW;
    import snowcap_pkg::EDGE_Z_HIGH;
    import snowcap_pkg::issue_interval;
    import snowcap_pkg::counter_width;
#(
    parameter int LANES = snowcap_pkg::LANES
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    vi_valid,
    output logic                    vi_ready,
    input  logic [INDEX_WIDTH-1:0]  vi_index,

    input  logic [BUFFERS-1:0]      tag_valid,
    input  logic [STREAM_WIDTH-1:0] tag [BUFFERS],
    output logic [STREAM_WIDTH-1:0] newest_stream,

    input  logic                    hold,
    input  logic                    busy,
    input  logic [8:0]              last_z,
    input  logic                    result_done,
    output logic                    voxel_idle,
    output logic                    drained,
    output logic                    set_error,

    output logic                    issue_start,
    output logic [4:0]              issue_x,
    output logic [4:0]              issue_y,
    output logic [4:0]              issue_set,
    output logic [5:0]              issue_edges,
    output logic [BUFFERS-1:0]      issue_prev_buffer,
    output logic [BUFFERS-1:0]      issue_centre_buffer,
    output logic [BUFFERS-1:0]      issue_next_buffer
);

    localparam int INTERVAL = issue_interval(LANES);
    localparam int SLOT_WIDTH = counter_width(INTERVAL + 1);

    logic                    index_valid;
    logic                    accepted;
    logic [INDEX_WIDTH-1:0]  index;
    logic [4:0]              x;
    logic [4:0]              y;
    logic [8:0]              z;
    logic [4:0]              set;
    logic                    colour;

    logic                    started;
    logic                    last_colour;
    logic [STREAM_WIDTH-1:0] pass_base;
    logic [STREAM_WIDTH-1:0] next_base;
    logic [8:0]              pass_last_z;

    logic                    new_pass;
    logic [STREAM_WIDTH-1:0] base;
    logic [8:0]              index_last_z;
    logic [STREAM_WIDTH-1:0] stream;

    logic                    check_valid;
    logic                    check_colour;
    logic [STREAM_WIDTH-1:0] check_base;
    logic [8:0]              check_last_z;
    logic [STREAM_WIDTH-1:0] check_stream;
    logic [STREAM_WIDTH-1:0] check_prev_stream;
    logic [STREAM_WIDTH-1:0] check_next_stream;
    logic                    check_need_prev;
    logic                    check_need_next;

    logic [BUFFERS-1:0]      prev_match;
    logic [BUFFERS-1:0]      centre_match;
    logic [BUFFERS-1:0]      next_match;
    logic                    resident;
    logic [SLOT_WIDTH-1:0]   slot_count;
    logic                    slot_free;
    logic [3:0]              in_flight;

    // Register the port, taking the index in every cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            index_valid <= 1'b0;
            accepted <= 1'b0;
        end else begin
            index_valid <= vi_valid;
            accepted <= vi_valid & vi_ready;
        end
    end

    always_ff @(posedge clk) begin
        index <= vi_index;
    end

    assign x = index[INDEX_X_LSB +: 5];
    assign y = index[INDEX_Y_LSB +: 5];
    assign z = index[INDEX_Z_LSB +: 9];
    assign set = index[INDEX_SET_LSB +: 5];
    assign colour = x[0] ^ y[0] ^ z[0];

    // Find the pass and the stream number of the held index
    assign new_pass = started && colour != last_colour;
    assign base = new_pass ? next_base : pass_base;
    assign index_last_z = (new_pass || !started) ? last_z : pass_last_z;
    assign stream = base + {3'd0, z};

    always_ff @(posedge clk) begin
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= index_valid;
    end

    always_ff @(posedge clk) begin
        check_colour <= colour;
        check_base <= base;
        check_last_z <= index_last_z;
        check_stream <= stream;
        check_prev_stream <= stream - 1'b1;
        check_next_stream <= stream + 1'b1;
        check_need_prev <= z != '0;
        check_need_next <= z != index_last_z;
    end

    // Look up the three slices in the buffer tags
    always_comb begin
        for (int b = 0; b < BUFFERS; b++) begin
            prev_match[b] = tag_valid[b] && tag[b] == check_prev_stream;
            centre_match[b] = tag_valid[b] && tag[b] == check_stream;
            next_match[b] = tag_valid[b] && tag[b] == check_next_stream;
        end
    end

    assign resident = (|prev_match || !check_need_prev) && |centre_match
        && (|next_match || !check_need_next);

    // Raise ready for one cycle when the held index passes
    always_ff @(posedge clk) begin
        if (rst)
            vi_ready <= 1'b0;
        else
            vi_ready <= check_valid && resident && slot_free && !accepted && !vi_ready && !hold && !busy;
    end

    always_ff @(posedge clk) begin
        issue_prev_buffer <= check_need_prev ? prev_match : '0;
        issue_centre_buffer <= centre_match;
        issue_next_buffer <= check_need_next ? next_match : '0;
    end

    // Count cycles since the last accept. The slot opens two cycles early because the check takes two stages.
    assign slot_free = slot_count >= SLOT_WIDTH'(INTERVAL - 2);

    always_ff @(posedge clk) begin
        if (rst)
            slot_count <= SLOT_WIDTH'(INTERVAL);
        else if (accepted)
            slot_count <= SLOT_WIDTH'(1);
        else if (slot_count != SLOT_WIDTH'(INTERVAL))
            slot_count <= slot_count + 1'b1;
    end

    // Advance the pass state on each accept
    always_ff @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            last_colour <= 1'b0;
            pass_base <= '0;
            next_base <= '0;
            pass_last_z <= '0;
        end else if (accepted) begin
            started <= 1'b1;
            last_colour <= check_colour;
            pass_base <= check_base;
            next_base <= check_base + {3'd0, check_last_z} + 1'b1;
            pass_last_z <= check_last_z;
        end
    end

    // Track the newest accepted or held stream number for the loader
    always_ff @(posedge clk) begin
        if (rst)
            newest_stream <= '0;
        else if (check_valid)
            newest_stream <= check_stream;
    end

    // Count voxels in flight
    always_ff @(posedge clk) begin
        if (rst)
            in_flight <= '0;
        else
            in_flight <= in_flight + {3'd0, accepted} - {3'd0, result_done};
    end

    assign voxel_idle = in_flight == '0 && !accepted;
    assign drained = voxel_idle && !vi_ready;
    assign set_error = accepted && set >= 5'(WEIGHT_SETS);

    // Hand the accepted voxel to the window and the weight table
    assign issue_start = accepted;
    assign issue_x = x;
    assign issue_y = y;
    assign issue_set = set;
    assign issue_edges[EDGE_X_LOW] = x == 5'd0;
    assign issue_edges[EDGE_X_HIGH] = x == 5'd31;
    assign issue_edges[EDGE_Y_LOW] = y == 5'd0;
    assign issue_edges[EDGE_Y_HIGH] = y == 5'd31;
    assign issue_edges[EDGE_Z_LOW] = !check_need_prev;
    assign issue_edges[EDGE_Z_HIGH] = !check_need_next;

endmodule
