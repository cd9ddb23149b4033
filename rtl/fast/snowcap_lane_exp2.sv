// Lane power of u

module snowcap_lane_exp2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic               zero_s6,
    input  logic signed [27:0] log2_u_s6,
    input  logic [16:0]        param_power,
    output logic               zero_s12,
    output logic signed [6:0]  g_exponent_s12,
    output logic [5:0]         g_shift_s12,
    output logic [20:0]        g_mantissa_s12,
    output logic [20:0]        unit_s12
);

    logic               zero_s7;
    logic signed [32:0] power_low_s7;
    logic signed [31:0] power_part_s7 [3];

    logic [42:0]        power_term [4];
    logic [32:0]        low_sum;

    logic               zero_s8;
    logic [14:0]        offset_s8;
    logic [1:0]         carry_s8;
    logic [11:0]        high_s8;

    logic [11:0]        y_high;
    logic signed [15:0] c2;
    logic signed [22:0] c1;
    logic signed [27:0] c0;

    logic               zero_s9;
    logic signed [6:0]  y_integer_s9;
    logic [14:0]        offset_s9;
    logic [21:0]        c1_s9;
    logic [26:0]        c0_s9;
    logic [16:0]        c2_part_s9 [6];

    logic [26:0]        c2_offset;

    logic               zero_s10;
    logic signed [6:0]  y_integer_s10;
    logic [14:0]        offset_s10;
    logic [14:0]        c2_term_s10;
    logic [31:0]        base_high_s10;
    logic [26:0]        base_middle_s10;
    logic [26:0]        base_low_s10;

    logic [26:0]        sum_low;

    logic               zero_s11;
    logic signed [6:0]  y_integer_s11;
    logic [31:0]        sum_high_s11;
    logic [26:0]        sum_middle_s11;
    logic [21:0]        sum_low_s11;

    logic [36:0]        accumulated;
    logic [26:0]        total;
    logic               round_up;
    logic signed [6:0]  g_exponent;

    // Split (2 - q) log2(u) in four partial products
    always_ff @(posedge clk) begin
        zero_s7 <= zero_s6;
        power_low_s7 <= log2_u_s6 * signed'({1'b0, param_power[4:0]});
        for (int part = 0; part < 3; part++)
            power_part_s7[part] <= log2_u_s6 * signed'({1'b0, param_power[4 * part + 5 +: 4]});
    end

    // Sum the partial products below bit 31 and, apart, above it
    // The segment address then needs an add in the next stage. A ROM read straight from a register would let
    // synthesis merge that register into the read port, which moves the ROM into this stage and leaves its
    // output registers without a stage suffix.
    assign power_term[0] = 43'(power_low_s7);
    assign power_term[1] = 43'(power_part_s7[0]) <<< 5;
    assign power_term[2] = 43'(power_part_s7[1]) <<< 9;
    assign power_term[3] = 43'(power_part_s7[2]) <<< 13;
    assign low_sum = 33'(power_term[0][30:0]) + 33'(power_term[1][30:0]) + 33'(power_term[2][30:0])
                   + 33'(power_term[3][30:0]);

    always_ff @(posedge clk) begin
        zero_s8 <= zero_s7;
        offset_s8 <= low_sum[30:16];
        carry_s8 <= low_sum[32:31];
        high_s8 <= power_term[0][42:31] + power_term[1][42:31] + power_term[2][42:31] + power_term[3][42:31];
    end

    // Finish y, read the segment and start the c2 product in 2-bit offset slices
    // Every exp2 coefficient is positive, so the sign bits are dropped and the products stay unsigned.
    assign y_high = high_s8 + 12'(carry_s8);
    assign {c2, c1, c0} = exp2_coefficients(y_high[4:0]);

    always_ff @(posedge clk) begin
        zero_s9 <= zero_s8;
        y_integer_s9 <= y_high[11:5];
        offset_s9 <= offset_s8;
        c1_s9 <= c1[21:0];
        c0_s9 <= c0[26:0];
        for (int part = 0; part < 6; part++)
            c2_part_s9[part] <= c2[14:0] * offset_s8[2 * part + 3 +: 2];
    end

    // Finish the c2 product and form c0 plus c1 times the offset in three 5-bit slices
    // Only bits 41 to 15 of the final sum are kept, so the upper slice wraps at 32 bits.
    assign c2_offset = 27'(c2_part_s9[0]) + (27'(c2_part_s9[1]) << 2) + (27'(c2_part_s9[2]) << 4)
                     + (27'(c2_part_s9[3]) << 6) + (27'(c2_part_s9[4]) << 8) + (27'(c2_part_s9[5]) << 10);

    always_ff @(posedge clk) begin
        zero_s10 <= zero_s9;
        y_integer_s10 <= y_integer_s9;
        offset_s10 <= offset_s9;
        c2_term_s10 <= c2_offset[26:12];
        base_high_s10 <= (32'(c0_s9) << 5) + c1_s9 * offset_s9[14:10];
        base_middle_s10 <= c1_s9 * offset_s9[9:5];
        base_low_s10 <= c1_s9 * offset_s9[4:0];
    end

    // Add the c2 term times each offset slice
    // The low five bits of the lowest slice never carry, so they are dropped.
    assign sum_low = base_low_s10 + c2_term_s10 * offset_s10[4:0];

    always_ff @(posedge clk) begin
        zero_s11 <= zero_s10;
        y_integer_s11 <= y_integer_s10;
        sum_high_s11 <= base_high_s10 + c2_term_s10 * offset_s10[14:10];
        sum_middle_s11 <= base_middle_s10 + c2_term_s10 * offset_s10[9:5];
        sum_low_s11 <= sum_low[26:5];
    end

    // Join the slices and round half to even
    assign accumulated = (37'(sum_high_s11) << 5) + 37'(sum_middle_s11) + 37'(sum_low_s11);
    assign total = accumulated[36:10];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    // Prepare the exponent of one plus g, forced to 0 for a zero difference
    assign g_exponent = zero_s11 ? 7'sd0 : y_integer_s11;

    always_ff @(posedge clk) begin
        zero_s12 <= zero_s11;
        g_exponent_s12 <= g_exponent;
        g_shift_s12 <= 6'(-g_exponent);
        g_mantissa_s12 <= total[26:6] + 21'(round_up);
        unit_s12 <= 21'h100000 >> g_exponent[5:0];
    end

endmodule
