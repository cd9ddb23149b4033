// Lane power of u

module snowcap_lane_exp2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic               zero_s4,
    input  logic signed [27:0] log2_u_s4,
    input  logic [16:0]        param_power,
    output logic               zero_s9,
    output logic signed [6:0]  y_integer_s9,
    output logic [20:0]        g_mantissa_s9
);

    logic               zero_s5;
    logic signed [37:0] part_low_s5;
    logic signed [36:0] part_high_s5;

    logic signed [46:0] power_product;
    logic signed [26:0] y;

    logic               zero_s6;
    logic signed [6:0]  y_integer_s6;
    logic [14:0]        offset_s6;
    logic signed [15:0] c2_s6;
    logic signed [22:0] c1_s6;
    logic signed [27:0] c0_s6;

    logic               zero_s7;
    logic signed [6:0]  y_integer_s7;
    logic [14:0]        offset_s7;
    logic signed [22:0] c1_s7;
    logic signed [27:0] c0_s7;
    logic signed [28:0] c2_offset_s7;

    logic signed [16:0] c2_term;
    logic signed [8:0]  offset_low;
    logic signed [7:0]  offset_high;

    logic               zero_s8;
    logic signed [6:0]  y_integer_s8;
    logic signed [43:0] sum_low_s8;
    logic signed [31:0] sum_high_s8;

    logic signed [43:0] accumulated;
    logic [28:0]        total;
    logic               round_up;

    // Split (2 - q) log2(u) in two partial products
    always_ff @(posedge clk) begin
        zero_s5 <= zero_s4;
        part_low_s5 <= log2_u_s4 * signed'({1'b0, param_power[8:0]});
        part_high_s5 <= log2_u_s4 * signed'({1'b0, param_power[16:9]});
    end

    // Sum the partial products into y and read the segment
    assign power_product = part_low_s5 + (47'(part_high_s5) <<< 9);
    assign y = power_product[42:16];

    always_ff @(posedge clk) begin
        zero_s6 <= zero_s5;
        y_integer_s6 <= y[26:20];
        offset_s6 <= y[14:0];
        {c2_s6, c1_s6, c0_s6} <= exp2_coefficients(y[19:15]);
    end

    // Form the c2 product on the top offset bits
    always_ff @(posedge clk) begin
        zero_s7 <= zero_s6;
        y_integer_s7 <= y_integer_s6;
        offset_s7 <= offset_s6;
        c1_s7 <= c1_s6;
        c0_s7 <= c0_s6;
        c2_offset_s7 <= c2_s6 * signed'({1'b0, offset_s6[14:3]});
    end

    // Split the offset times c1 + c2 term, with c0 in the low half
    assign c2_term = 17'(c2_offset_s7 >>> 12);
    assign offset_low = signed'({1'b0, offset_s7[7:0]});
    assign offset_high = signed'({1'b0, offset_s7[14:8]});

    always_ff @(posedge clk) begin
        zero_s8 <= zero_s7;
        y_integer_s8 <= y_integer_s7;
        sum_low_s8 <= (44'(c0_s7) <<< 15) + c1_s7 * offset_low + c2_term * offset_low;
        sum_high_s8 <= c1_s7 * offset_high + c2_term * offset_high;
    end

    // Finish the quadratic and round half to even
    assign accumulated = sum_low_s8 + (44'(sum_high_s8) <<< 8);
    assign total = accumulated[43:15];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    always_ff @(posedge clk) begin
        zero_s9 <= zero_s8;
        y_integer_s9 <= y_integer_s8;
        g_mantissa_s9 <= total[26:6] + 21'(round_up);
    end

endmodule
