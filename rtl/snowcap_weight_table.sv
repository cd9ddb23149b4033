// Weight table

module snowcap_weight_table
    import snowcap_pkg::NEIGHBOURS;
    import snowcap_pkg::WEIGHT_SETS;
    import snowcap_pkg::WINDOW_STAGES;
    import snowcap_pkg::SELECT_STAGES;
    import snowcap_pkg::issue_interval;
    import snowcap_pkg::counter_width;
    import snowcap_pkg::weight_word_at;
    import snowcap_pkg::neighbour_mask;
#(
    parameter int LANES = snowcap_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        start,
    input  logic [4:0]  start_set,
    input  logic [5:0]  start_edges,

    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,

    output logic [15:0] weight [LANES]
);

    localparam int INTERVAL = issue_interval(LANES);
    localparam int STEP_WIDTH = counter_width(INTERVAL);
    localparam int WEIGHT_DELAY = snowcap_lane_pkg::LANE_WEIGHT_DELAY;

    // Cycles after the accept at which the voxel is taken, read, masked and sent
    localparam int TAKE_CYCLE = WINDOW_STAGES + SELECT_STAGES - 5 + WEIGHT_DELAY;
    localparam int READ_CYCLE = TAKE_CYCLE + 1;
    localparam int MASK_CYCLE = READ_CYCLE + 2;
    localparam int OUT_CYCLE = READ_CYCLE + 3;
    localparam int ENTRIES = TAKE_CYCLE / INTERVAL + 1;
    localparam int POINTER_WIDTH = counter_width(ENTRIES);

    logic [OUT_CYCLE-1:0]    delay;
    logic                    take;
    logic                    read_begin;
    logic                    mask_load;
    logic                    out_begin;

    logic                    entry_clk;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [6:0]              entry_base [ENTRIES];
    logic                    entry_reserved [ENTRIES];
    logic [5:0]              entry_edges [ENTRIES];
    logic [6:0]              set_times_seven;

    logic                    voxel_clk;
    logic [6:0]              voxel_base;
    logic                    voxel_reserved;
    logic [5:0]              voxel_edges;

    logic                    reading;
    logic [STEP_WIDTH-1:0]   read_count;
    logic [STEP_WIDTH-1:0]   read_step;
    logic                    read_stepping;
    logic                    read_here [INTERVAL];
    logic [2:0]              read_word [INTERVAL];
    logic                    read_request;

    logic                    ram_clk;
    logic                    ram_enable;
    logic                    ram_write;
    logic [6:0]              ram_address;
    logic [63:0]             ram_data;
    logic [63:0]             ram_read_data;
    logic                    issued;
    logic                    issued_odd;
    logic                    returned;
    logic                    returned_odd;

    logic                    pair_clk;
    logic [63:0]             word_pair [2];

    logic                    mask_clk;
    logic [NEIGHBOURS-1:0]   zero;

    logic                    sending;
    logic [STEP_WIDTH-1:0]   out_count;
    logic [STEP_WIDTH-1:0]   out_step;
    logic                    out_stepping;
    logic [15:0]             candidate [LANES][INTERVAL];
    logic                    out_clk;

    // Time the voxel from its accept
    always_ff @(posedge clk) begin
        if (rst)
            delay <= '0;
        else
            delay <= {delay[OUT_CYCLE-2:0], start};
    end

    assign take = delay[TAKE_CYCLE - 1];
    assign read_begin = delay[READ_CYCLE - 1];
    assign mask_load = delay[MASK_CYCLE - 1];
    assign out_begin = delay[OUT_CYCLE - 1];

    // Queue each accepted voxel's word address and edges until its reads begin
    assign set_times_seven = {start_set[3:0], 3'd0} - {2'd0, start_set};

    snowcap_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (start),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (write_pointer == POINTER_WIDTH'(e)) begin
                entry_base[e] <= set_times_seven;
                entry_reserved[e] <= start_set >= 5'(WEIGHT_SETS);
                entry_edges[e] <= start_edges;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (start)
                write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
            if (take)
                read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
        end
    end

    snowcap_clock_gate u_voxel_gate (
        .clk       (clk),
        .enable    (take),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (voxel_clk)
    );

    always_ff @(posedge voxel_clk) begin
        voxel_base <= entry_base[read_pointer];
        voxel_reserved <= entry_reserved[read_pointer];
        voxel_edges <= entry_edges[read_pointer];
    end

    // Read each word two cycles before the step that first needs it
    for (genvar j = 0; j < INTERVAL; j++) begin : g_schedule
        assign read_here[j] = weight_word_at(LANES, j) >= 0;
        assign read_word[j] = 3'(weight_word_at(LANES, j));
    end

    assign read_stepping = read_begin || reading;
    assign read_step = read_begin ? '0 : read_count;
    assign read_request = read_stepping && read_here[read_step];

    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_count <= '0;
        end else if (read_stepping) begin
            reading <= read_step != STEP_WIDTH'(INTERVAL - 1);
            read_count <= read_step + 1'b1;
        end
    end

    // Register the SRAM inputs. A weight write only comes with the pipeline empty.
    always_ff @(posedge clk) begin
        if (rst) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            issued <= 1'b0;
            returned <= 1'b0;
        end else begin
            ram_enable <= read_request || write_enable;
            ram_write <= write_enable && !read_request;
            issued <= read_request;
            returned <= issued;
        end
    end

    snowcap_clock_gate u_ram_gate (
        .clk       (clk),
        .enable    (read_request | write_enable),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
    );

    always_ff @(posedge ram_clk) begin
        ram_address <= read_request ? voxel_base + 7'(read_word[read_step]) : write_address;
        ram_data <= write_data;
        issued_odd <= read_word[read_step][0];
    end

    always_ff @(posedge clk) begin
        returned_odd <= issued_odd;
    end

    snowcap_sram_128x64 u_sram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_data),
        .read_data  (ram_read_data)
    );

    // Keep even and odd words apart, so a step can use two neighbouring words
    snowcap_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (returned),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        word_pair[returned_odd] <= ram_read_data;
    end

    // Zero the weights of masked neighbours and of reserved sets
    snowcap_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_load),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        zero <= neighbour_mask(voxel_edges) | {NEIGHBOURS{voxel_reserved}};
    end

    // Send one weight a step to each lane
    assign out_stepping = out_begin || sending;
    assign out_step = out_begin ? '0 : out_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            sending <= 1'b0;
            out_count <= '0;
        end else if (out_stepping) begin
            sending <= out_step != STEP_WIDTH'(INTERVAL - 1);
            out_count <= out_step + 1'b1;
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int j = 0; j < INTERVAL; j++) begin
                if (j * LANES + l < NEIGHBOURS && !zero[j * LANES + l])
                    candidate[l][j] = word_pair[((j * LANES + l) / 4) % 2][16 * ((j * LANES + l) % 4) +: 16];
                else
                    candidate[l][j] = '0;
            end
        end
    end

    snowcap_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_stepping),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        for (int l = 0; l < LANES; l++)
            weight[l] <= candidate[l][out_step];
    end

endmodule
