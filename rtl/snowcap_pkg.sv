// SNOWCAP-MRF constants

package snowcap_pkg;

    // Lane count and issue interval
    localparam int LANES = 1;
    localparam int NEIGHBOURS = 26;

    function automatic int issue_interval(input int lanes);
        return (NEIGHBOURS + lanes - 1) / lanes;
    endfunction

    localparam int ISSUE_INTERVAL = issue_interval(LANES);

    // Bits for a counter of count states
    function automatic int counter_width(input int count);
        int width;
        width = 1;
        while ((1 << width) < count)
            width++;
        return width;
    endfunction

    // Pipeline depth around the lanes
    localparam int WINDOW_STAGES = 10;
    localparam int SELECT_STAGES = 2;
    localparam int ACCUMULATE_STAGES = 2;

    localparam int LANE_LATENCY = snowcap_lane_pkg::LANE_STAGES;

    function automatic int latency(input int lanes);
        return WINDOW_STAGES + SELECT_STAGES + issue_interval(lanes) - 1 + LANE_LATENCY + ACCUMULATE_STAGES;
    endfunction

    localparam int LATENCY = latency(LANES);

    // Voxel index fields
    localparam int INDEX_WIDTH = 24;
    localparam int INDEX_X_LSB = 0;
    localparam int INDEX_Y_LSB = 5;
    localparam int INDEX_Z_LSB = 10;
    localparam int INDEX_SET_LSB = 19;
    localparam int WEIGHT_SETS = 18;
    localparam int WORDS_PER_SET = 7;

    // Stream numbers
    localparam int STREAM_WIDTH = 12;
    localparam int BUFFERS = 4;
    localparam int SLICE_BEATS = 256;

    // Register addresses
    localparam logic [7:0] ADDR_CONTROL = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_LAST_Z = 8'h02;
    localparam logic [7:0] ADDR_Q = 8'h03;
    localparam logic [7:0] ADDR_TSIGMA = 8'h04;
    localparam logic [7:0] ADDR_SCALE = 8'h05;
    localparam logic [7:0] ADDR_WADDR = 8'h10;
    localparam logic [7:0] ADDR_WDATA_LO = 8'h11;
    localparam logic [7:0] ADDR_WDATA_HI = 8'h12;
    localparam logic [7:0] ADDR_CFG_STATUS = 8'h13;

    // Register reset values (the lane parameters reset to the lane package's values)
    localparam logic [8:0] LAST_Z_RESET = 9'd511;

    // Volume edge flags of a voxel, in this bit order
    localparam int EDGE_X_LOW = 0;
    localparam int EDGE_X_HIGH = 1;
    localparam int EDGE_Y_LOW = 2;
    localparam int EDGE_Y_HIGH = 3;
    localparam int EDGE_Z_LOW = 4;
    localparam int EDGE_Z_HIGH = 5;

    // Weight word first needed at weight step j, or -1 if none
    function automatic int weight_word_at(input int lanes, input int step);
        int word;
        word = -1;
        for (int m = 0; m < WORDS_PER_SET; m++) begin
            if ((4 * m) / lanes == step)
                word = m;
        end
        return word;
    endfunction

    // Window position (dz * 9 + dy * 3 + dx, offsets from 0 to 2) of neighbour n
    function automatic int neighbour_position(input int n);
        return (n < 13) ? n : n + 1;
    endfunction

    // Mask the neighbours that fall outside the volume
    function automatic logic [NEIGHBOURS-1:0] neighbour_mask(input logic [5:0] edges);
        logic [NEIGHBOURS-1:0] mask;
        int position;
        int dx;
        int dy;
        int dz;
        for (int n = 0; n < NEIGHBOURS; n++) begin
            position = neighbour_position(n);
            dx = position % 3;
            dy = (position / 3) % 3;
            dz = position / 9;
            mask[n] = (dx == 0 && edges[EDGE_X_LOW]) || (dx == 2 && edges[EDGE_X_HIGH])
                || (dy == 0 && edges[EDGE_Y_LOW]) || (dy == 2 && edges[EDGE_Y_HIGH])
                || (dz == 0 && edges[EDGE_Z_LOW]) || (dz == 2 && edges[EDGE_Z_HIGH]);
        end
        return mask;
    endfunction

endpackage
