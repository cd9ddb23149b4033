// Clock gate wrapper

module snowcap_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic rst,
    input  logic scan_en,
    output logic gated_clk
);

    logic open_request;

    // Open on reset so that synchronous resets reach the gated flops
    assign open_request = enable | rst;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_request),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
