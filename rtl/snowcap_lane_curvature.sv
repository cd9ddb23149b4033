// Lane curvature factor

module snowcap_lane_curvature (
    input  logic        clk,
    input  logic [20:0] recip_s9,
    input  logic [20:0] fixed_s9,
    input  logic [5:0]  exponent_s9,
    input  logic [16:0] param_power,
    output logic [31:0] factor_low_s11,
    output logic [30:0] factor_high_s11,
    output logic [20:0] recip_s11,
    output logic [5:0]  exponent_s11
);

    logic [28:0] scaled_low_s10;
    logic [29:0] scaled_high_s10;
    logic [20:0] recip_s10;
    logic [5:0]  exponent_s10;

    logic [37:0] scaled;
    logic [20:0] inner;

    // Split (1 - q/2) r, with 1 - q/2 = (2 - q) / 2
    always_ff @(posedge clk) begin
        scaled_low_s10 <= param_power[7:0] * fixed_s9;
        scaled_high_s10 <= param_power[16:8] * fixed_s9;
        recip_s10 <= recip_s9;
        exponent_s10 <= exponent_s9;
    end

    // Form q/2 + (1 - q/2) r and split its product with r
    assign scaled = 38'(scaled_low_s10) + (38'(scaled_high_s10) << 8);
    assign inner = 21'h100000 - 21'({param_power, 3'b000}) + 21'(scaled >> 17);

    always_ff @(posedge clk) begin
        factor_low_s11 <= recip_s10 * inner[10:0];
        factor_high_s11 <= recip_s10 * inner[20:11];
        recip_s11 <= recip_s10;
        exponent_s11 <= exponent_s10;
    end

endmodule
