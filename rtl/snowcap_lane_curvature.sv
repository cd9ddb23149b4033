// Lane curvature factor

module snowcap_lane_curvature (
    input  logic        clk,
    input  logic [20:0] recip_s13,
    input  logic [20:0] fixed_s13,
    input  logic [5:0]  exponent_s13,
    input  logic [16:0] param_power,
    output logic [20:0] factor_s17,
    output logic [20:0] recip_s17,
    output logic [5:0]  exponent_s17
);

    logic [29:0] scaled_low_s14;
    logic [28:0] scaled_high_s14;
    logic [20:0] recip_s14;
    logic [5:0]  exponent_s14;

    logic [37:0] scaled;

    logic [20:0] inner_s15;
    logic [20:0] recip_s15;
    logic [5:0]  exponent_s15;

    logic [31:0] factor_low_s16;
    logic [30:0] factor_high_s16;
    logic [20:0] recip_s16;
    logic [5:0]  exponent_s16;

    logic [41:0] factor_full;

    // Split (1 - q/2) r, with 1 - q/2 = (2 - q) / 2
    always_ff @(posedge clk) begin
        scaled_low_s14 <= param_power[8:0] * fixed_s13;
        scaled_high_s14 <= param_power[16:9] * fixed_s13;
        recip_s14 <= recip_s13;
        exponent_s14 <= exponent_s13;
    end

    // Form q/2 + (1 - q/2) r
    assign scaled = 38'(scaled_low_s14) + (38'(scaled_high_s14) << 9);

    always_ff @(posedge clk) begin
        inner_s15 <= 21'h100000 - 21'({param_power, 3'b000}) + 21'(scaled >> 17);
        recip_s15 <= recip_s14;
        exponent_s15 <= exponent_s14;
    end

    // Split h = r (q/2 + (1 - q/2) r)
    always_ff @(posedge clk) begin
        factor_low_s16 <= recip_s15 * inner_s15[10:0];
        factor_high_s16 <= recip_s15 * inner_s15[20:11];
        recip_s16 <= recip_s15;
        exponent_s16 <= exponent_s15;
    end

    assign factor_full = 42'(factor_low_s16) + (42'(factor_high_s16) << 11);

    always_ff @(posedge clk) begin
        factor_s17 <= factor_full[40:20];
        recip_s17 <= recip_s16;
        exponent_s17 <= exponent_s16;
    end

endmodule
