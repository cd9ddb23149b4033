// Slice loader

module snowcap_slice_loader
    import snowcap_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    sl_valid,
    output logic                    sl_ready,
    input  logic [63:0]             sl_data,

    input  logic [STREAM_WIDTH-1:0] newest_stream,
    input  logic [BUFFERS-1:0]      read_lock,

    output logic                    write_enable,
    output logic [BUFFERS-1:0]      write_buffer,
    output logic [7:0]              write_address,
    output logic [63:0]             write_data,

    output logic [BUFFERS-1:0]      tag_valid,
    output logic [STREAM_WIDTH-1:0] tag [BUFFERS]
);

    logic                    beat_taken;
    logic [63:0]             beat_data;
    logic                    data_clk;
    logic                    tag_clk;
    logic                    loading;
    logic [BUFFERS-1:0]      load_buffer;
    logic [STREAM_WIDTH-1:0] load_stream;
    logic [7:0]              beat_count;
    logic [8:0]              beats_known;
    logic                    beat_accept;
    logic                    last_beat_open;
    logic                    slice_done;
    logic                    settled;
    logic                    start;
    logic [BUFFERS-1:0]      free;
    logic [BUFFERS-1:0]      free_pick;
    logic                    allowed;
    logic [STREAM_WIDTH-1:0] oldest_kept;
    logic [STREAM_WIDTH-1:0] headroom;

    // Register the port
    assign beat_accept = sl_valid & sl_ready;

    always_ff @(posedge clk) begin
        if (rst)
            beat_taken <= 1'b0;
        else
            beat_taken <= beat_accept;
    end

    snowcap_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (sl_ready),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_data <= sl_data;
    end

    // Write each taken beat at its word address
    assign write_enable = beat_taken;
    assign write_buffer = load_buffer;
    assign write_address = beat_count;
    assign write_data = beat_data;

    // Count beats, including the one registered this cycle
    assign beats_known = {1'b0, beat_count} + {8'd0, beat_taken};

    // Drop ready at the edge that takes the last beat. This is the one gate after the accept AND: a
    // registered count alone cannot tell whether the last beat is taken, and ready must not fall before it is.
    assign last_beat_open = beats_known == 9'(SLICE_BEATS - 1);
    assign slice_done = beat_taken && beat_count == 8'(SLICE_BEATS - 1);

    // Pick the lowest free buffer
    always_comb begin
        free_pick = '0;
        for (int b = BUFFERS - 1; b >= 0; b--) begin
            if (free[b])
                free_pick = BUFFERS'(1) << b;
        end
    end

    assign start = !loading && settled && allowed && |free;

    // Load state. Every buffer that the free test marks free loses its valid bit, so that a buffer the loader never
    // chooses cannot keep a tag until its age reaches the 2048 limit of the modular stream comparisons.
    always_ff @(posedge clk) begin
        if (rst) begin
            loading <= 1'b0;
            load_buffer <= '0;
            load_stream <= '0;
            beat_count <= '0;
            sl_ready <= 1'b0;
            settled <= 1'b0;
            tag_valid <= '0;
        end else begin
            settled <= !loading && !start;
            if (start) begin
                loading <= 1'b1;
                load_buffer <= free_pick;
                beat_count <= '0;
                sl_ready <= 1'b1;
                tag_valid <= tag_valid & ~free;
            end else if (slice_done) begin
                loading <= 1'b0;
                load_stream <= load_stream + 1'b1;
                beat_count <= '0;
                sl_ready <= 1'b0;
                tag_valid <= (tag_valid | load_buffer) & ~free;
            end else begin
                beat_count <= beat_count + {7'd0, beat_taken};
                sl_ready <= loading && !(last_beat_open && beat_accept);
                tag_valid <= tag_valid & ~free;
            end
        end
    end

    // Tag the buffer when its slice is complete
    snowcap_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (slice_done),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        for (int b = 0; b < BUFFERS; b++) begin
            if (rst)
                tag[b] <= '0;
            else if (load_buffer[b])
                tag[b] <= load_stream;
        end
    end

    // Judge free buffers and the stream limit one cycle ahead
    assign oldest_kept = newest_stream - 1'b1;
    assign headroom = newest_stream + 12'd2 - load_stream;

    always_ff @(posedge clk) begin
        if (rst) begin
            free <= '0;
            allowed <= 1'b0;
        end else begin
            for (int b = 0; b < BUFFERS; b++) begin
                free[b] <= !(loading && load_buffer[b])
                    && (!tag_valid[b] || (older(tag[b], oldest_kept) && !read_lock[b]));
            end
            allowed <= !headroom[STREAM_WIDTH-1];
        end
    end

    // Tag age has a meaning only once the loader has been reset after power-up or after a scan shift, and until
    // scan_en rises again. The flag serves the assertion alone, so synthesis removes it with the assertion.
    logic tag_age_armed = 1'b0;

    always_ff @(posedge clk) begin
        tag_age_armed <= !scan_en && (tag_age_armed || rst);
    end

    // Check the age of every valid tag against S - 1. The age is offset by 3, so that one unsigned compare holds it to
    // -3 to 1,023 and fails every age from 1,024 to 4,092, including those that the modular order reads as newer.
    for (genvar b = 0; b < BUFFERS; b++) begin : g_tag_age
        assert property (@(posedge clk) disable iff (rst || scan_en || !tag_age_armed)
            !tag_valid[b] || STREAM_WIDTH'(oldest_kept - tag[b] + 12'd3) <= 12'd1026);
    end

    // Modular stream order on differences below 2048
    function automatic logic older(input logic [STREAM_WIDTH-1:0] stream,
                                   input logic [STREAM_WIDTH-1:0] reference);
        logic [STREAM_WIDTH-1:0] distance;
        distance = reference - stream;
        return distance != '0 && !distance[STREAM_WIDTH-1];
    endfunction

endmodule
