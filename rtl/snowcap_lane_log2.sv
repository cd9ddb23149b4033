// Lane normalize and log2

module snowcap_lane_log2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic signed [16:0] diff,
    input  logic signed [25:0] param_tsigma,
    output logic               sign_s5,
    output logic               zero_s5,
    output logic [3:0]         exponent_s5,
    output logic [15:0]        mantissa_s5,
    output logic signed [27:0] log2_u_s5
);

    logic [16:0]        absolute;
    logic [15:0]        magnitude;
    logic [3:0]         leading;

    logic               sign_s1;
    logic               zero_s1;
    logic [3:0]         exponent_s1;
    logic [15:0]        mantissa_s1;

    logic signed [14:0] c2;
    logic signed [21:0] c1;
    logic signed [26:0] c0;

    logic               sign_s2;
    logic               zero_s2;
    logic [3:0]         exponent_s2;
    logic [15:0]        mantissa_s2;
    logic signed [26:0] c0_s2;
    logic signed [21:0] c1_s2;
    logic signed [24:0] c2_offset_s2;

    logic signed [9:0]  offset;

    logic               sign_s3;
    logic               zero_s3;
    logic [3:0]         exponent_s3;
    logic [15:0]        mantissa_s3;
    logic signed [26:0] c0_s3;
    logic [29:0]        c1_offset_s3;
    logic signed [24:0] c2_offset_s3;

    logic signed [15:0] c2_term;
    logic signed [9:0]  offset_s3;
    logic signed [36:0] accumulated;

    logic               sign_s4;
    logic               zero_s4;
    logic [3:0]         exponent_s4;
    logic [15:0]        mantissa_s4;
    logic [27:0]        total_s4;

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
        exponent_s1 <= ~leading;
        mantissa_s1 <= magnitude << leading;
    end

    // Read the segment and form the c2 product
    assign {c2, c1, c0} = log2_coefficients(mantissa_s1[14:9]);

    always_ff @(posedge clk) begin
        sign_s2 <= sign_s1;
        zero_s2 <= zero_s1;
        exponent_s2 <= exponent_s1;
        mantissa_s2 <= mantissa_s1;
        c0_s2 <= c0;
        c1_s2 <= c1;
        c2_offset_s2 <= c2 * signed'({1'b0, mantissa_s1[8:0]});
    end

    // Form the c1 product while the c2 product settles
    // Every log2 c1 is positive and below 2^21, so the product is kept unsigned in 30 bits.
    assign offset = signed'({1'b0, mantissa_s2[8:0]});

    always_ff @(posedge clk) begin
        sign_s3 <= sign_s2;
        zero_s3 <= zero_s2;
        exponent_s3 <= exponent_s2;
        mantissa_s3 <= mantissa_s2;
        c0_s3 <= c0_s2;
        c1_offset_s3 <= c1_s2 * offset;
        c2_offset_s3 <= c2_offset_s2;
    end

    // Sum c0, the c1 product and the c2 term times the offset in one tree
    assign c2_term = 16'(c2_offset_s3 >>> 9);
    assign offset_s3 = signed'({1'b0, mantissa_s3[8:0]});
    assign accumulated = (37'(c0_s3) <<< 9) + signed'(37'(c1_offset_s3)) + c2_term * offset_s3;

    always_ff @(posedge clk) begin
        sign_s4 <= sign_s3;
        zero_s4 <= zero_s3;
        exponent_s4 <= exponent_s3;
        mantissa_s4 <= mantissa_s3;
        total_s4 <= accumulated[36:9];
    end

    // Round half to even and subtract log2(T sigma)
    assign round_up = total_s4[5] & ((|total_s4[4:0]) | total_s4[6]);

    always_ff @(posedge clk) begin
        sign_s5 <= sign_s4;
        zero_s5 <= zero_s4;
        exponent_s5 <= exponent_s4;
        mantissa_s5 <= mantissa_s4;
        log2_u_s5 <= signed'({4'b0, exponent_s4, total_s4[25:6]}) + signed'({27'd0, round_up}) - param_tsigma;
    end

endmodule
