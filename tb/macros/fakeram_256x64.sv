// Slice SRAM simulation model

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            // Spoil the whole array on an unknown address, the addressed word on an unknown write enable
            if ((^addr_in) === 1'bx) begin
                for (int i = 0; i < 256; i++)
                    mem[i] <= 'x;
            end else if (we_in === 1'bx) begin
                mem[addr_in] <= 'x;
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
