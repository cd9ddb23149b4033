// Lane reciprocal of one plus g

module snowcap_lane_recip
    import snowcap_lane_rom_pkg::*;
(
    input  logic              clk,
    input  logic              zero_s10,
    input  logic signed [6:0] g_exponent_s10,
    input  logic [5:0]        g_shift_s10,
    input  logic [20:0]       g_mantissa_s10,
    input  logic [20:0]       unit_s10,
    input  logic              param_quadratic,
    output logic [20:0]       recip_s14,
    output logic [5:0]        exponent_s14
);

    logic [20:0]        g_mantissa;
    logic [21:0]        plus_one;
    logic [20:0]        plus_g;
    logic [20:0]        sum_mantissa;
    logic [5:0]         sum_exponent;

    logic [5:0]         exponent_s11;
    logic [13:0]        offset_s11;
    logic signed [14:0] c2_s11;
    logic signed [20:0] c1_s11;
    logic signed [27:0] c0_s11;

    logic [5:0]         exponent_s12;
    logic [13:0]        offset_s12;
    logic signed [20:0] c1_s12;
    logic signed [27:0] c0_s12;
    logic [24:0]        c2_offset_s12;

    logic signed [15:0] c2_term;
    logic [14:0]        offset_wide;
    logic signed [3:0]  slice [5];

    logic [5:0]         exponent_s13;
    logic signed [42:0] sum_low_s13;
    logic signed [23:0] sum_upper_s13 [4];

    logic signed [42:0] accumulated;
    logic [27:0]        total;
    logic               round_up;

    // Force g to 1 for a zero difference; q below 2 is handled after the add
    assign g_mantissa = zero_s10 ? 21'h100000 : g_mantissa_s10;

    // Add one, aligned to the larger operand, truncating the smaller
    assign plus_one = 22'(g_mantissa) + 22'(unit_s10);
    assign plus_g = 21'h100000 + (g_mantissa >> g_shift_s10);

    always_comb begin
        if (zero_s10 && !param_quadratic) begin
            sum_mantissa = 21'h100000;
            sum_exponent = 6'd0;
        end else if (g_exponent_s10[6]) begin
            sum_mantissa = plus_g;
            sum_exponent = 6'd0;
        end else if (plus_one[21]) begin
            sum_mantissa = plus_one[21:1];
            sum_exponent = g_exponent_s10[5:0] + 6'd1;
        end else begin
            sum_mantissa = plus_one[20:0];
            sum_exponent = g_exponent_s10[5:0];
        end
    end

    // Read the segment of 1 / (1 + g)
    always_ff @(posedge clk) begin
        exponent_s11 <= sum_exponent;
        offset_s11 <= sum_mantissa[13:0];
        {c2_s11, c1_s11, c0_s11} <= recip_coefficients(sum_mantissa[19:14]);
    end

    // Form the c2 product on the top offset bits
    // Every reciprocal c2 is positive and below 2^14, so the product is kept unsigned in 25 bits.
    always_ff @(posedge clk) begin
        exponent_s12 <= exponent_s11;
        offset_s12 <= offset_s11;
        c1_s12 <= c1_s11;
        c0_s12 <= c0_s11;
        c2_offset_s12 <= 25'(c2_s11 * signed'({1'b0, offset_s11[13:3]}));
    end

    // Split the offset times c1 + c2 term in 3-bit slices, with c0 in the low part
    assign c2_term = signed'({2'b00, c2_offset_s12[24:11]});
    assign offset_wide = {1'b0, offset_s12};

    always_comb begin
        for (int part = 0; part < 5; part++)
            slice[part] = signed'({1'b0, offset_wide[3 * part +: 3]});
    end

    always_ff @(posedge clk) begin
        exponent_s13 <= exponent_s12;
        sum_low_s13 <= (43'(c0_s12) <<< 14) + c1_s12 * slice[0] + c2_term * slice[0];
        for (int part = 1; part < 5; part++)
            sum_upper_s13[part - 1] <= c1_s12 * slice[part] + c2_term * slice[part];
    end

    // Finish the quadratic and round half to even
    assign accumulated = sum_low_s13 + (43'(sum_upper_s13[0]) <<< 3) + (43'(sum_upper_s13[1]) <<< 6)
                       + (43'(sum_upper_s13[2]) <<< 9) + (43'(sum_upper_s13[3]) <<< 12);
    assign total = accumulated[41:14];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    always_ff @(posedge clk) begin
        recip_s14 <= total[26:6] + 21'(round_up);
        exponent_s14 <= exponent_s13;
    end

endmodule
