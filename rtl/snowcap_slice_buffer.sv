// Slice buffer

module snowcap_slice_buffer
    import snowcap_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic               read_enable,
    input  logic [BUFFERS-1:0] read_buffers,
    input  logic [7:0]         read_address,

    input  logic               write_enable,
    input  logic [BUFFERS-1:0] write_buffer,
    input  logic [7:0]         write_address,
    input  logic [63:0]        write_data,

    output logic [63:0]        read_data [BUFFERS]
);

    logic [BUFFERS-1:0] read_select;
    logic [BUFFERS-1:0] write_select;
    logic [BUFFERS-1:0] ram_enable;
    logic [BUFFERS-1:0] ram_write;
    logic [BUFFERS-1:0] address_clk;
    logic               data_clk;
    logic [63:0]        ram_data;

    assign read_select = read_enable ? read_buffers : '0;
    assign write_select = write_enable ? write_buffer : '0;

    // Register the SRAM controls. The window and the loader never use one SRAM in the same cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            ram_enable <= '0;
            ram_write <= '0;
        end else begin
            ram_enable <= read_select | write_select;
            ram_write <= write_select & ~read_select;
        end
    end

    // Register the write data, shared by all four SRAMs
    snowcap_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (write_enable),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        ram_data <= write_data;
    end

    for (genvar b = 0; b < BUFFERS; b++) begin : g_ram

        logic [7:0] ram_address;

        // Register each SRAM address
        snowcap_clock_gate u_address_gate (
            .clk       (clk),
            .enable    (read_select[b] | write_select[b]),
            .rst       (rst),
            .scan_en   (scan_en),
            .gated_clk (address_clk[b])
        );

        always_ff @(posedge address_clk[b]) begin
            ram_address <= read_select[b] ? read_address : write_address;
        end

        snowcap_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (ram_enable[b]),
            .write      (ram_write[b]),
            .address    (ram_address),
            .write_data (ram_data),
            .read_data  (read_data[b])
        );

    end

endmodule
