// Lane normalize and log2

module snowcap_lane_log2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic signed [16:0] diff,
    output logic               sign_s2,
    output logic               zero_s2,
    output logic [3:0]         exponent_s2,
    output logic [15:0]        mantissa_s2,
    output logic [19:0]        log2_s2
);

    logic [16:0]        absolute;
    logic [15:0]        magnitude;
    logic [3:0]         leading;
    logic [15:0]        normalized;
    logic signed [14:0] c2;
    logic signed [21:0] c1;
    logic signed [26:0] c0;
    logic signed [24:0] c2_offset;

    logic               sign_s1;
    logic               zero_s1;
    logic [3:0]         exponent_s1;
    logic [15:0]        mantissa_s1;
    logic signed [26:0] c0_s1;
    logic signed [21:0] c1_s1;
    logic signed [24:0] c2_offset_s1;

    logic signed [22:0] inner;
    logic signed [32:0] product;
    logic signed [27:0] total;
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

    assign normalized = magnitude << leading;

    // Read the segment and start the quadratic
    assign {c2, c1, c0} = log2_coefficients(normalized[14:9]);
    assign c2_offset = c2 * signed'({1'b0, normalized[8:0]});

    always_ff @(posedge clk) begin
        sign_s1 <= diff[16];
        zero_s1 <= (magnitude == 16'd0);
        exponent_s1 <= ~leading;
        mantissa_s1 <= normalized;
        c0_s1 <= c0;
        c1_s1 <= c1;
        c2_offset_s1 <= c2_offset;
    end

    // Finish the quadratic
    assign inner = c1_s1 + (c2_offset_s1 >>> 9);
    assign product = inner * signed'({1'b0, mantissa_s1[8:0]});
    assign total = c0_s1 + (product >>> 9);

    // Round half to even
    assign round_up = total[5] & ((|total[4:0]) | total[6]);

    always_ff @(posedge clk) begin
        sign_s2 <= sign_s1;
        zero_s2 <= zero_s1;
        exponent_s2 <= exponent_s1;
        mantissa_s2 <= mantissa_s1;
        log2_s2 <= total[25:6] + 20'(round_up);
    end

endmodule
