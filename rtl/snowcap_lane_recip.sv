// Lane reciprocal

module snowcap_lane_recip
    import snowcap_lane_rom_pkg::*;
(
    input  logic        clk,
    input  logic [19:0] fraction_s6,
    input  logic [5:0]  exponent_s6,
    output logic [20:0] recip_s9,
    output logic [20:0] fixed_s9,
    output logic [5:0]  exponent_s9
);

    logic signed [14:0] c2;
    logic signed [20:0] c1;
    logic signed [27:0] c0;
    logic signed [29:0] c2_offset;

    logic [13:0]        offset_s7;
    logic [5:0]         exponent_s7;
    logic signed [27:0] c0_s7;
    logic signed [20:0] c1_s7;
    logic signed [29:0] c2_offset_s7;

    logic signed [21:0] inner;
    logic signed [29:0] product_low;
    logic signed [29:0] product_high;

    logic [5:0]         exponent_s8;
    logic signed [27:0] c0_s8;
    logic signed [29:0] product_low_s8;
    logic signed [29:0] product_high_s8;

    logic signed [36:0] product;
    logic signed [27:0] total;
    logic               round_up;
    logic [20:0]        recip;

    // Read the segment and start the quadratic
    assign {c2, c1, c0} = recip_coefficients(fraction_s6[19:14]);
    assign c2_offset = c2 * signed'({1'b0, fraction_s6[13:0]});

    always_ff @(posedge clk) begin
        offset_s7 <= fraction_s6[13:0];
        exponent_s7 <= exponent_s6;
        c0_s7 <= c0;
        c1_s7 <= c1;
        c2_offset_s7 <= c2_offset;
    end

    // Split the second product of the quadratic
    assign inner = c1_s7 + (c2_offset_s7 >>> 14);
    assign product_low = inner * signed'({1'b0, offset_s7[6:0]});
    assign product_high = inner * signed'({1'b0, offset_s7[13:7]});

    always_ff @(posedge clk) begin
        exponent_s8 <= exponent_s7;
        c0_s8 <= c0_s7;
        product_low_s8 <= product_low;
        product_high_s8 <= product_high;
    end

    // Finish the quadratic, round half to even and scale r into fixed point
    assign product = product_low_s8 + (37'(product_high_s8) <<< 7);
    assign total = c0_s8 + (product >>> 14);
    assign round_up = total[5] & ((|total[4:0]) | total[6]);
    assign recip = total[26:6] + 21'(round_up);

    always_ff @(posedge clk) begin
        recip_s9 <= recip;
        fixed_s9 <= recip >> exponent_s8;
        exponent_s9 <= exponent_s8;
    end

endmodule
