// Configuration port

module snowcap_config_port
    import snowcap_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        core_reset_n,
    output logic        request,
    output logic        request_write,
    output logic        request_weight,
    output logic [7:0]  request_address,
    output logic [63:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] core_read_data
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        WAIT_RELEASE
    } state_t;

    state_t      state;
    logic        req_in;
    logic        write_in;
    logic [7:0]  addr_in;
    logic [31:0] wdata_in;
    logic        req_was_low;
    logic        in_reset;
    logic        core_running;
    logic        core_ack;
    logic        take;
    logic        core_side;
    logic        weight_word;
    logic        launch;
    logic        local_access;
    logic        launch_clk;
    logic        staging_clk;
    logic        staging_load;
    logic [6:0]  waddr;
    logic [31:0] wdata_lo;
    logic [31:0] wdata_hi;
    logic        core_reset_flag;
    logic [31:0] local_value;
    logic        finish;
    logic        rdata_clk;

    // Register the port. cfg_req is sampled in reset too, so that a low sample taken in reset counts.
    always_ff @(posedge clk) begin
        req_in <= cfg_req;
    end

    // High from the second cycle of a reset of clk_cfg
    always_ff @(posedge clk) begin
        in_reset <= rst;
    end

    always_ff @(posedge clk) begin
        write_in <= cfg_write;
        addr_in <= cfg_addr;
        wdata_in <= cfg_wdata;
    end

    // Synchronize the core reset and the core's acknowledge
    snowcap_sync u_core_reset_sync (
        .clk      (clk),
        .async_in (core_reset_n),
        .sync_out (core_running)
    );

    snowcap_sync u_acknowledge_sync (
        .clk      (clk),
        .async_in (acknowledge),
        .sync_out (core_ack)
    );

    // Take a new request only after cfg_req has been low, and never while the core is in reset
    assign take = state == IDLE && req_in && req_was_low && core_running && !core_ack;
    assign weight_word = write_in && addr_in == ADDR_WDATA_HI;
    assign core_side = addr_in <= ADDR_SCALE || weight_word;
    assign launch = take && core_side;
    assign local_access = take && !core_side;
    assign finish = state == WAIT_ACK && core_ack && core_running;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            // The first cycle of the reset forgets every earlier sample, and a low sample taken in the reset counts,
            // so a request held high through the reset is not taken, and one raised as the reset ends is.
            req_was_low <= in_reset && (req_was_low || !req_in);
            request <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= local_access || finish;
            if (!req_in)
                req_was_low <= 1'b1;
            else if (take)
                req_was_low <= 1'b0;
            case (state)
                IDLE: begin
                    if (launch) begin
                        state <= WAIT_ACK;
                        request <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (finish) begin
                        state <= WAIT_RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!core_ack)
                        state <= IDLE;
                end
            endcase
        end
    end

    // Hold the request's address and data for the core, loaded only at launch
    // Keep this gate shut during reset, so a reset of clk_cfg never changes data that the core may be taking
    snowcap_clock_gate u_launch_gate (
        .clk       (clk),
        .enable    (launch),
        .rst       (1'b0),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        request_write <= write_in;
        request_weight <= weight_word;
        request_address <= weight_word ? {1'b0, waddr} : addr_in;
        request_data <= weight_word ? {wdata_in, wdata_lo} : {32'd0, wdata_in};
    end

    // Weight staging
    assign staging_load = (local_access && write_in) || launch || finish;

    snowcap_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (staging_load),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (rst) begin
            waddr <= '0;
            wdata_lo <= '0;
            wdata_hi <= '0;
        end else if (finish) begin
            if (request_weight)
                waddr <= waddr + 1'b1;
        end else if (write_in) begin
            if (addr_in == ADDR_WADDR)
                waddr <= wdata_in[6:0];
            if (addr_in == ADDR_WDATA_LO)
                wdata_lo <= wdata_in;
            if (addr_in == ADDR_WDATA_HI)
                wdata_hi <= wdata_in;
        end
    end

    // Core reset status, set while the core is seen in reset
    always_ff @(posedge clk) begin
        if (rst)
            core_reset_flag <= 1'b1;
        else if (!core_running)
            core_reset_flag <= 1'b1;
        else if (local_access && write_in && addr_in == ADDR_CFG_STATUS && wdata_in[0])
            core_reset_flag <= 1'b0;
    end

    // Read data
    always_comb begin
        case (addr_in)
            ADDR_WADDR: local_value = {25'd0, waddr};
            ADDR_WDATA_LO: local_value = wdata_lo;
            ADDR_WDATA_HI: local_value = wdata_hi;
            ADDR_CFG_STATUS: local_value = {31'd0, core_reset_flag};
            default: local_value = '0;
        endcase
    end

    snowcap_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    ((local_access && !write_in) || (finish && !request_write)),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (rst)
            cfg_rdata <= '0;
        else if (finish)
            cfg_rdata <= core_read_data;
        else
            cfg_rdata <= local_value;
    end

endmodule
