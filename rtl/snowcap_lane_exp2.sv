// Lane power of u

module snowcap_lane_exp2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic               zero_s5,
    input  logic signed [27:0] log2_u_s5,
    input  logic [16:0]        param_power,
    output logic               zero_s10,
    output logic signed [6:0]  g_exponent_s10,
    output logic [5:0]         g_shift_s10,
    output logic [20:0]        g_mantissa_s10,
    output logic [20:0]        unit_s10
);

    logic               zero_s6;
    logic signed [37:0] part_low_s6;
    logic signed [36:0] part_high_s6;

    logic signed [46:0] power_product;
    logic signed [26:0] y;

    logic               zero_s7;
    logic signed [6:0]  y_integer_s7;
    logic [14:0]        offset_s7;
    logic signed [15:0] c2_s7;
    logic signed [22:0] c1_s7;
    logic signed [27:0] c0_s7;

    logic               zero_s8;
    logic signed [6:0]  y_integer_s8;
    logic [14:0]        offset_s8;
    logic signed [22:0] c1_s8;
    logic signed [27:0] c0_s8;
    logic [26:0]        c2_offset_s8;

    logic signed [16:0] c2_term;
    logic signed [3:0]  slice [5];

    logic               zero_s9;
    logic signed [6:0]  y_integer_s9;
    logic signed [43:0] sum_low_s9;
    logic [24:0]        sum_upper_s9 [4];

    logic signed [43:0] accumulated;
    logic [28:0]        total;
    logic               round_up;
    logic signed [6:0]  g_exponent;

    // Split (2 - q) log2(u) in two partial products
    always_ff @(posedge clk) begin
        zero_s6 <= zero_s5;
        part_low_s6 <= log2_u_s5 * signed'({1'b0, param_power[8:0]});
        part_high_s6 <= log2_u_s5 * signed'({1'b0, param_power[16:9]});
    end

    // Sum the partial products into y and read the segment
    assign power_product = part_low_s6 + (47'(part_high_s6) <<< 9);
    assign y = power_product[42:16];

    always_ff @(posedge clk) begin
        zero_s7 <= zero_s6;
        y_integer_s7 <= y[26:20];
        offset_s7 <= y[14:0];
        {c2_s7, c1_s7, c0_s7} <= exp2_coefficients(y[19:15]);
    end

    // Form the c2 product on the top offset bits
    // Every exp2 c2 is positive, so the product is kept unsigned to leave no constant register bits.
    always_ff @(posedge clk) begin
        zero_s8 <= zero_s7;
        y_integer_s8 <= y_integer_s7;
        offset_s8 <= offset_s7;
        c1_s8 <= c1_s7;
        c0_s8 <= c0_s7;
        c2_offset_s8 <= 27'(c2_s7 * signed'({1'b0, offset_s7[14:3]}));
    end

    // Split the offset times c1 + c2 term in five 3-bit slices, with c0 in the low part
    // The upper sums are never negative and stay below 2^25, so they are kept unsigned.
    assign c2_term = signed'({2'b00, c2_offset_s8[26:12]});

    always_comb begin
        for (int part = 0; part < 5; part++)
            slice[part] = signed'({1'b0, offset_s8[3 * part +: 3]});
    end

    always_ff @(posedge clk) begin
        zero_s9 <= zero_s8;
        y_integer_s9 <= y_integer_s8;
        sum_low_s9 <= (44'(c0_s8) <<< 15) + c1_s8 * slice[0] + c2_term * slice[0];
        for (int part = 1; part < 5; part++)
            sum_upper_s9[part - 1] <= 25'(c1_s8 * slice[part] + c2_term * slice[part]);
    end

    // Finish the quadratic and round half to even
    assign accumulated = sum_low_s9 + (44'(sum_upper_s9[0]) << 3) + (44'(sum_upper_s9[1]) << 6)
                       + (44'(sum_upper_s9[2]) << 9) + (44'(sum_upper_s9[3]) << 12);
    assign total = accumulated[43:15];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    // Prepare the exponent of one plus g, forced to 0 for a zero difference
    assign g_exponent = zero_s9 ? 7'sd0 : y_integer_s9;

    always_ff @(posedge clk) begin
        zero_s10 <= zero_s9;
        g_exponent_s10 <= g_exponent;
        g_shift_s10 <= 6'(-g_exponent);
        g_mantissa_s10 <= total[26:6] + 21'(round_up);
        unit_s10 <= 21'h100000 >> g_exponent[5:0];
    end

endmodule
