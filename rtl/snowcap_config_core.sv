// Configuration registers, core side

module snowcap_config_core
    import snowcap_pkg::*;
    import snowcap_lane_pkg::Q_BITS;
    import snowcap_lane_pkg::TSIGMA_BITS;
    import snowcap_lane_pkg::SCALE_BITS;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        request,
    input  logic        request_write,
    input  logic        request_weight,
    input  logic [7:0]  request_address,
    input  logic [63:0] request_data,
    output logic        acknowledge,
    output logic [31:0] read_data,

    input  logic        voxel_idle,
    input  logic        drained,
    input  logic        issue_ready,
    input  logic        set_error_event,
    output logic        busy,
    output logic        hold,
    output logic [8:0]  last_z,

    output logic        param_load,
    output logic [31:0] param_q,
    output logic [31:0] param_tsigma,
    output logic [31:0] param_scale,

    output logic        weight_write,
    output logic [6:0]  weight_address,
    output logic [63:0] weight_data
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DONE
    } state_t;

    state_t      state;
    logic        request_seen;
    logic        take;
    logic        taken_clk;
    logic        write;
    logic        to_weight;
    logic [7:0]  address;
    logic [63:0] data;
    logic        needs_drain;
    logic        execute;
    logic        write_now;
    logic        write_param;
    logic        param_clk;
    logic        set_error;
    logic [31:0] register_value;
    logic        read_clk;

    // Synchronize the request
    snowcap_sync u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_seen)
    );

    // Copy the held request when taking it
    assign take = state == IDLE && request_seen;

    // Keep this gate shut during reset: the copy is loaded only when a request is taken
    snowcap_clock_gate u_taken_gate (
        .clk       (clk),
        .enable    (take),
        .rst       (1'b0),
        .scan_en   (scan_en),
        .gated_clk (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
        write <= request_write;
        to_weight <= request_weight;
        address <= request_address;
        data <= request_data;
    end

    // Parameter and weight writes wait for the pipeline to drain, the rest only for vi_ready to fall
    assign needs_drain = to_weight || address == ADDR_LAST_Z || address == ADDR_Q
        || address == ADDR_TSIGMA || address == ADDR_SCALE;
    assign execute = state == WAIT && (!write || (needs_drain ? drained : !issue_ready));
    assign write_now = execute && write;
    assign write_param = write_now && !to_weight
        && (address == ADDR_Q || address == ADDR_TSIGMA || address == ADDR_SCALE);

    // Handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= WAIT;
                        busy <= request_write;
                    end
                end
                WAIT: begin
                    if (execute) begin
                        state <= DONE;
                        acknowledge <= 1'b1;
                    end
                end
                default: begin
                    busy <= 1'b0;
                    if (!request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Control and status
    always_ff @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
            set_error <= 1'b0;
            last_z <= LAST_Z_RESET;
        end else begin
            if (write_now && !to_weight && address == ADDR_CONTROL)
                hold <= data[0];
            if (set_error_event)
                set_error <= 1'b1;
            else if (write_now && !to_weight && address == ADDR_STATUS && data[1])
                set_error <= 1'b0;
            if (write_now && !to_weight && address == ADDR_LAST_Z)
                last_z <= data[8:0];
        end
    end

    // Lane parameters, which the lanes also load during reset
    snowcap_clock_gate u_param_gate (
        .clk       (clk),
        .enable    (write_param),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (param_clk)
    );

    always_ff @(posedge param_clk) begin
        if (rst) begin
            param_q <= snowcap_lane_pkg::Q_RESET;
            param_tsigma <= snowcap_lane_pkg::TSIGMA_RESET;
            param_scale <= snowcap_lane_pkg::SCALE_RESET;
        end else begin
            if (address == ADDR_Q)
                param_q <= 32'(data[Q_BITS-1:0]);
            if (address == ADDR_TSIGMA)
                param_tsigma <= 32'(data[TSIGMA_BITS-1:0]);
            if (address == ADDR_SCALE)
                param_scale <= 32'(data[SCALE_BITS-1:0]);
        end
    end

    always_ff @(posedge clk) begin
        param_load <= rst || write_param;
    end

    // Weight word
    always_ff @(posedge clk) begin
        if (rst)
            weight_write <= 1'b0;
        else
            weight_write <= write_now && to_weight;
    end

    assign weight_address = address[6:0];
    assign weight_data = data;

    // Read data, held for the configuration side
    always_comb begin
        case (address)
            ADDR_CONTROL: register_value = {31'd0, hold};
            ADDR_STATUS: register_value = {30'd0, set_error, voxel_idle};
            ADDR_LAST_Z: register_value = {23'd0, last_z};
            ADDR_Q: register_value = param_q;
            ADDR_TSIGMA: register_value = param_tsigma;
            ADDR_SCALE: register_value = param_scale;
            default: register_value = '0;
        endcase
    end

    // Keep this gate shut during reset, so a core reset never changes read data that clk_cfg may be taking
    snowcap_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (execute),
        .rst       (1'b0),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= register_value;
    end

endmodule
