// Lane curvature factor

module snowcap_lane_curvature (
    input  logic        clk,
    input  logic [20:0] recip_s14,
    input  logic [5:0]  exponent_s14,
    input  logic [16:0] param_power,
    output logic [20:0] factor_s18,
    output logic [20:0] recip_s18,
    output logic [5:0]  exponent_s18
);

    logic [20:0] fixed;

    logic [29:0] scaled_low_s15;
    logic [28:0] scaled_high_s15;
    logic [20:0] recip_s15;
    logic [5:0]  exponent_s15;

    logic [37:0] scaled;

    logic [20:0] inner_s16;
    logic [20:0] recip_s16;
    logic [5:0]  exponent_s16;

    logic [31:0] factor_low_s17;
    logic [30:0] factor_high_s17;
    logic [20:0] recip_s17;
    logic [5:0]  exponent_s17;

    logic [41:0] factor_full;

    // Scale r into fixed point and split (1 - q/2) r, with 1 - q/2 = (2 - q) / 2
    assign fixed = recip_s14 >> exponent_s14;

    always_ff @(posedge clk) begin
        scaled_low_s15 <= param_power[8:0] * fixed;
        scaled_high_s15 <= param_power[16:9] * fixed;
        recip_s15 <= recip_s14;
        exponent_s15 <= exponent_s14;
    end

    // Form q/2 + (1 - q/2) r
    assign scaled = 38'(scaled_low_s15) + (38'(scaled_high_s15) << 9);

    always_ff @(posedge clk) begin
        inner_s16 <= 21'h100000 - 21'({param_power, 3'b000}) + 21'(scaled >> 17);
        recip_s16 <= recip_s15;
        exponent_s16 <= exponent_s15;
    end

    // Split h = r (q/2 + (1 - q/2) r)
    always_ff @(posedge clk) begin
        factor_low_s17 <= recip_s16 * inner_s16[10:0];
        factor_high_s17 <= recip_s16 * inner_s16[20:11];
        recip_s17 <= recip_s16;
        exponent_s17 <= exponent_s16;
    end

    assign factor_full = 42'(factor_low_s17) + (42'(factor_high_s17) << 11);

    always_ff @(posedge clk) begin
        factor_s18 <= factor_full[40:20];
        recip_s18 <= recip_s17;
        exponent_s18 <= exponent_s17;
    end

endmodule
