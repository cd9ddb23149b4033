// Lane reciprocal of one plus g

module snowcap_lane_recip
    import snowcap_lane_rom_pkg::*;
(
    input  logic              clk,
    input  logic              zero_s9,
    input  logic signed [6:0] y_integer_s9,
    input  logic [20:0]       g_mantissa_s9,
    input  logic              param_quadratic,
    output logic [20:0]       recip_s13,
    output logic [20:0]       fixed_s13,
    output logic [5:0]        exponent_s13
);

    logic [20:0]        g_mantissa;
    logic signed [6:0]  g_exponent;
    logic [21:0]        plus_one;
    logic [20:0]        plus_g;
    logic [20:0]        sum_mantissa;
    logic [5:0]         sum_exponent;

    logic [5:0]         exponent_s10;
    logic [13:0]        offset_s10;
    logic signed [14:0] c2_s10;
    logic signed [20:0] c1_s10;
    logic signed [27:0] c0_s10;

    logic [5:0]         exponent_s11;
    logic [13:0]        offset_s11;
    logic signed [20:0] c1_s11;
    logic signed [27:0] c0_s11;
    logic signed [26:0] c2_offset_s11;

    logic signed [15:0] c2_term;
    logic signed [7:0]  offset_low;
    logic signed [7:0]  offset_high;

    logic [5:0]         exponent_s12;
    logic signed [42:0] sum_low_s12;
    logic signed [29:0] sum_high_s12;

    logic signed [42:0] accumulated;
    logic [27:0]        total;
    logic               round_up;
    logic [20:0]        recip;

    // Force g to 1 for a zero difference; q below 2 is handled after the add
    assign g_mantissa = zero_s9 ? 21'h100000 : g_mantissa_s9;
    assign g_exponent = zero_s9 ? 7'sd0 : y_integer_s9;

    // Add one, aligned to the larger operand, truncating the smaller
    assign plus_one = 22'(g_mantissa) + 22'(21'h100000 >> g_exponent[5:0]);
    assign plus_g = 21'h100000 + (g_mantissa >> 6'(-g_exponent));

    always_comb begin
        if (zero_s9 && !param_quadratic) begin
            sum_mantissa = 21'h100000;
            sum_exponent = 6'd0;
        end else if (g_exponent[6]) begin
            sum_mantissa = plus_g;
            sum_exponent = 6'd0;
        end else if (plus_one[21]) begin
            sum_mantissa = plus_one[21:1];
            sum_exponent = g_exponent[5:0] + 6'd1;
        end else begin
            sum_mantissa = plus_one[20:0];
            sum_exponent = g_exponent[5:0];
        end
    end

    // Read the segment of 1 / (1 + g)
    always_ff @(posedge clk) begin
        exponent_s10 <= sum_exponent;
        offset_s10 <= sum_mantissa[13:0];
        {c2_s10, c1_s10, c0_s10} <= recip_coefficients(sum_mantissa[19:14]);
    end

    // Form the c2 product on the top offset bits
    always_ff @(posedge clk) begin
        exponent_s11 <= exponent_s10;
        offset_s11 <= offset_s10;
        c1_s11 <= c1_s10;
        c0_s11 <= c0_s10;
        c2_offset_s11 <= c2_s10 * signed'({1'b0, offset_s10[13:3]});
    end

    // Split the offset times c1 + c2 term, with c0 in the low half
    assign c2_term = 16'(c2_offset_s11 >>> 11);
    assign offset_low = signed'({1'b0, offset_s11[6:0]});
    assign offset_high = signed'({1'b0, offset_s11[13:7]});

    always_ff @(posedge clk) begin
        exponent_s12 <= exponent_s11;
        sum_low_s12 <= (43'(c0_s11) <<< 14) + c1_s11 * offset_low + c2_term * offset_low;
        sum_high_s12 <= c1_s11 * offset_high + c2_term * offset_high;
    end

    // Finish the quadratic, round half to even and scale r into fixed point
    assign accumulated = sum_low_s12 + (43'(sum_high_s12) <<< 7);
    assign total = accumulated[41:14];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);
    assign recip = total[26:6] + 21'(round_up);

    always_ff @(posedge clk) begin
        recip_s13 <= recip;
        fixed_s13 <= recip >> exponent_s12;
        exponent_s13 <= exponent_s12;
    end

endmodule
