// Window unit

module snowcap_window
    import snowcap_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  start,
    input  logic [4:0]            start_x,
    input  logic [4:0]            start_y,
    input  logic [5:0]            start_edges,
    input  logic [BUFFERS-1:0]    start_prev_buffer,
    input  logic [BUFFERS-1:0]    start_centre_buffer,
    input  logic [BUFFERS-1:0]    start_next_buffer,

    output logic                  read_enable,
    output logic [BUFFERS-1:0]    read_buffers,
    output logic [7:0]            read_address,
    output logic [BUFFERS-1:0]    read_lock,
    input  logic [63:0]           read_data [BUFFERS],

    output logic                  window_start,
    output logic [15:0]           window_voxel [27],
    output logic [NEIGHBOURS-1:0] window_mask
);

    logic                   held_clk;
    logic [4:0]             held_x;
    logic [4:0]             held_y;
    logic [5:0]             held_edges;
    logic [BUFFERS-1:0]     held_buffer [3];

    logic                   reading;
    logic [2:0]             read_step;
    logic [2:0]             step;
    logic                   upper_half;
    logic [4:0]             current_y;
    logic [2:0]             word_near;
    logic [2:0]             word_far;
    logic [4:0]             row;

    logic                   issued_valid;
    logic [2:0]             issued_step;
    logic                   returned_valid;
    logic [2:0]             returned_step;
    logic [63:0]            slice_data [3];

    logic                   extract_clk;
    logic                   extract_load;
    logic                   extract_far [3];
    logic [1:0]             extract_lane [3];
    logic [5:0]             extract_edges;

    logic                   capture_clk;
    logic                   captured_valid;
    logic [2:0]             captured_step;
    logic [63:0]            captured [3];

    logic                   fill_clk;
    logic [15:0]            fill [27];
    logic                   fill_done;
    logic                   active_clk;

    // Hold the voxel for the reads after the first
    snowcap_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (start),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_x <= start_x;
        held_y <= start_y;
        held_edges <= start_edges;
        held_buffer[0] <= start_prev_buffer;
        held_buffer[1] <= start_centre_buffer;
        held_buffer[2] <= start_next_buffer;
    end

    // Step through six reads: rows y - 1 to y + 1, the voxel's own word then its neighbour word
    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_step <= '0;
        end else if (start) begin
            reading <= 1'b1;
            read_step <= 3'd1;
        end else if (reading) begin
            reading <= read_step != 3'd5;
            read_step <= read_step + 1'b1;
        end
    end

    assign step = start ? 3'd0 : read_step;
    assign word_near = start ? start_x[4:2] : held_x[4:2];
    assign upper_half = start ? start_x[1] : held_x[1];
    assign current_y = start ? start_y : held_y;
    assign word_far = upper_half ? word_near + 1'b1 : word_near - 1'b1;
    assign row = current_y + {3'd0, step[2:1]} - 5'd1;

    assign read_enable = start || reading;
    assign read_address = {row, step[0] ? word_far : word_near};
    assign read_buffers = start
        ? (start_prev_buffer | start_centre_buffer | start_next_buffer)
        : (held_buffer[0] | held_buffer[1] | held_buffer[2]);

    // Keep the loader off the buffers being read
    always_ff @(posedge clk) begin
        if (rst)
            read_lock <= '0;
        else if (start)
            read_lock <= start_prev_buffer | start_centre_buffer | start_next_buffer;
        else if (reading && read_step == 3'd5)
            read_lock <= '0;
    end

    // Follow each read through the SRAM
    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
            returned_valid <= 1'b0;
            captured_valid <= 1'b0;
            fill_done <= 1'b0;
            window_start <= 1'b0;
        end else begin
            issued_valid <= read_enable;
            returned_valid <= issued_valid;
            captured_valid <= returned_valid;
            fill_done <= captured_valid && captured_step == 3'd5;
            window_start <= fill_done;
        end
    end

    always_ff @(posedge clk) begin
        issued_step <= step;
        returned_step <= issued_step;
        captured_step <= returned_step;
    end

    // Route each buffer's read data to its slice
    always_comb begin
        for (int s = 0; s < 3; s++) begin
            slice_data[s] = '0;
            for (int b = 0; b < BUFFERS; b++) begin
                if (held_buffer[s][b])
                    slice_data[s] = slice_data[s] | read_data[b];
            end
        end
    end

    snowcap_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (returned_valid),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        for (int s = 0; s < 3; s++)
            captured[s] <= slice_data[s];
    end

    // Note where each of the columns x - 1 to x + 1 sits in the words read
    assign extract_load = returned_valid && returned_step == 3'd0;

    snowcap_clock_gate u_extract_gate (
        .clk       (clk),
        .enable    (extract_load),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (extract_clk)
    );

    always_ff @(posedge extract_clk) begin
        for (int i = 0; i < 3; i++) begin
            extract_far[i] <= 3'((held_x + 5'(i) - 5'd1) >> 2) != held_x[4:2];
            extract_lane[i] <= 2'(held_x + 5'(i) - 5'd1);
        end
        extract_edges <= held_edges;
    end

    // Fill the columns that each captured word holds
    snowcap_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (captured_valid),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        for (int dz = 0; dz < 3; dz++) begin
            for (int dy = 0; dy < 3; dy++) begin
                for (int dx = 0; dx < 3; dx++) begin
                    if (captured_step[2:1] == 2'(dy) && captured_step[0] == extract_far[dx])
                        fill[dz * 9 + dy * 3 + dx] <= captured[dz][16 * extract_lane[dx] +: 16];
                end
            end
        end
    end

    // Swap the filled half into the active window
    snowcap_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (fill_done),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
        for (int p = 0; p < 27; p++)
            window_voxel[p] <= fill[p];
        window_mask <= neighbour_mask(extract_edges);
    end

endmodule
