// Lane normalize and log2

module snowcap_lane_log2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic signed [16:0] diff,
    input  logic signed [25:0] param_tsigma,
    output logic               sign_s6,
    output logic               zero_s6,
    output logic [3:0]         exponent_s6,
    output logic [15:0]        mantissa_s6,
    output logic signed [27:0] log2_u_s6
);

    logic [16:0]        absolute;
    logic [15:0]        magnitude;
    logic [3:0]         leading;

    logic               sign_s1;
    logic               zero_s1;
    logic [15:0]        magnitude_s1;
    logic [3:0]         leading_s1;

    logic               sign_s2;
    logic               zero_s2;
    logic [3:0]         exponent_s2;
    logic [15:0]        mantissa_s2;

    logic signed [14:0] c2_s2;
    logic signed [21:0] c1_s2;
    logic signed [26:0] c0_s2;
    logic [8:0]         offset;

    logic               sign_s3;
    logic               zero_s3;
    logic [3:0]         exponent_s3;
    logic [15:0]        mantissa_s3;
    logic signed [26:0] c0_s3;
    logic signed [18:0] c2_low_s3;
    logic signed [19:0] c2_high_s3;
    logic [25:0]        c1_low_s3;
    logic [26:0]        c1_high_s3;

    logic signed [24:0] c2_offset;

    logic               sign_s4;
    logic               zero_s4;
    logic [3:0]         exponent_s4;
    logic [15:0]        mantissa_s4;
    logic signed [15:0] c2_term_s4;
    logic [35:0]        base_s4;

    logic signed [4:0]  offset_low;
    logic signed [5:0]  offset_high;

    logic               sign_s5;
    logic               zero_s5;
    logic [3:0]         exponent_s5;
    logic [15:0]        mantissa_s5;
    logic signed [36:0] sum_low_s5;
    logic signed [21:0] sum_high_s5;
    logic signed [27:0] bias_s5;

    logic signed [36:0] accumulated;
    logic [27:0]        total;
    logic               round_up;

    // Take the magnitude, saturating the code -65536 that no Q4.12 difference reaches
    assign absolute = diff[16] ? 17'(-diff) : 17'(diff);
    assign magnitude = absolute[16] ? 16'hffff : absolute[15:0];

    // Count leading zeros, 15 for a zero magnitude
    always_comb begin
        leading = 4'd15;
        for (int position = 0; position < 16; position++) begin
            if (magnitude[position])
                leading = 4'(15 - position);
        end
    end

    always_ff @(posedge clk) begin
        sign_s1 <= diff[16];
        zero_s1 <= (magnitude == 16'd0);
        magnitude_s1 <= magnitude;
        leading_s1 <= leading;
    end

    // Normalize
    always_ff @(posedge clk) begin
        sign_s2 <= sign_s1;
        zero_s2 <= zero_s1;
        exponent_s2 <= ~leading_s1;
        mantissa_s2 <= magnitude_s1 << leading_s1;
    end

    // Read the segment and split both products at offset bit 4
    // The ROM outputs carry the stage 2 suffix because synthesis merges mantissa_s2[14:9] into the ROM's read port
    // and names the registers after them. Stage 2 then holds the shift and the ROM read.
    assign {c2_s2, c1_s2, c0_s2} = log2_coefficients(mantissa_s2[14:9]);
    assign offset = mantissa_s2[8:0];

    always_ff @(posedge clk) begin
        sign_s3 <= sign_s2;
        zero_s3 <= zero_s2;
        exponent_s3 <= exponent_s2;
        mantissa_s3 <= mantissa_s2;
        c0_s3 <= c0_s2;
        c2_low_s3 <= c2_s2 * signed'({1'b0, offset[3:0]});
        c2_high_s3 <= c2_s2 * signed'({1'b0, offset[8:4]});
        c1_low_s3 <= c1_s2 * offset[3:0];
        c1_high_s3 <= c1_s2 * offset[8:4];
    end

    // Truncate the c2 product to its term and add c0 to the c1 product
    // Every log2 c0 and c1 is positive, so the c1 products and the base are kept unsigned.
    assign c2_offset = 25'(c2_low_s3) + (25'(c2_high_s3) <<< 4);

    always_ff @(posedge clk) begin
        sign_s4 <= sign_s3;
        zero_s4 <= zero_s3;
        exponent_s4 <= exponent_s3;
        mantissa_s4 <= mantissa_s3;
        c2_term_s4 <= c2_offset[24:9];
        base_s4 <= (36'(unsigned'(c0_s3)) << 9) + 36'(c1_low_s3) + (36'(c1_high_s3) << 4);
    end

    // Split the c2 term times the offset at bit 4, with the base in the low part
    assign offset_low = signed'({1'b0, mantissa_s4[3:0]});
    assign offset_high = signed'({1'b0, mantissa_s4[8:4]});

    // Subtract log2(T sigma) from the exponent while the sums form
    always_ff @(posedge clk) begin
        sign_s5 <= sign_s4;
        zero_s5 <= zero_s4;
        exponent_s5 <= exponent_s4;
        mantissa_s5 <= mantissa_s4;
        sum_low_s5 <= signed'(37'(base_s4)) + c2_term_s4 * offset_low;
        sum_high_s5 <= c2_term_s4 * offset_high;
        bias_s5 <= signed'({4'b0, exponent_s4, 20'd0}) - param_tsigma;
    end

    // Finish the quadratic, round half to even and add the biased exponent
    assign accumulated = sum_low_s5 + (37'(sum_high_s5) <<< 4);
    assign total = accumulated[36:9];
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    always_ff @(posedge clk) begin
        sign_s6 <= sign_s5;
        zero_s6 <= zero_s5;
        exponent_s6 <= exponent_s5;
        mantissa_s6 <= mantissa_s5;
        log2_u_s6 <= bias_s5 + signed'({8'd0, total[25:6]}) + signed'({27'd0, round_up});
    end

endmodule
