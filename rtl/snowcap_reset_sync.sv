// Reset synchronizer

module snowcap_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic released;

    // Sample the raw reset, so that assertion and release are both synchronous
    snowcap_sync u_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (released)
    );

    always_ff @(posedge clk) begin
        rst <= ~released;
    end

endmodule
