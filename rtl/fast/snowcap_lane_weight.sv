// Lane weight and difference factors, 1.25 GHz grade

module snowcap_lane_weight (
    input  logic        clk,
    input  logic        sign_s6,
    input  logic [3:0]  exponent_s6,
    input  logic [15:0] mantissa_s6,
    input  logic [15:0] weight,
    input  logic [23:0] param_scale,
    output logic        sign_s22,
    output logic [3:0]  exponent_s22,
    output logic [5:0]  leading_s22,
    output logic [23:0] weight_s22,
    output logic [23:0] square_s22,
    output logic [23:0] linear_s22
);

    logic [20:0] difference_s7;
    logic [20:0] difference_s8;
    logic [20:0] difference_s9;
    logic [20:0] difference_s10;
    logic [20:0] difference_s11;
    logic [20:0] difference_s12;
    logic [20:0] difference_s13;
    logic [20:0] difference_s14;
    logic [20:0] difference_s15;

    logic [20:0] difference_s16;
    logic [27:0] scale_part_s16 [4];
    logic [19:0] square_part_s16 [4];

    logic [20:0] difference_s17;
    logic [31:0] scale_low_s17;
    logic [31:0] scale_high_s17;
    logic [23:0] square_low_s17;
    logic [23:0] square_high_s17;

    logic [31:0] square_full;

    logic [20:0] difference_s18;
    logic [39:0] weight_scale_s18;
    logic [23:0] square_s18;

    logic [5:0]  leading;
    logic [39:0] weight_normalized;

    logic [20:0] difference_s19;
    logic [5:0]  leading_s19;
    logic [23:0] weight_s19;
    logic [23:0] square_s19;

    logic        sign_s20;
    logic [3:0]  exponent_s20;
    logic [5:0]  leading_s20;
    logic [23:0] weight_s20;
    logic [27:0] square_part_s20 [6];
    logic [19:0] linear_part_s20 [6];

    logic        sign_s21;
    logic [3:0]  exponent_s21;
    logic [5:0]  leading_s21;
    logic [23:0] weight_s21;
    logic [35:0] square_low_s21;
    logic [35:0] square_high_s21;
    logic [27:0] linear_low_s21;
    logic [27:0] linear_high_s21;

    logic [47:0] square_product;
    logic [39:0] linear_product;

    // Carry the normalized difference as one word until the weight arrives
    // The line ends at stage 15, where the weight table presents the weight (LANE_WEIGHT_DELAY).
    always_ff @(posedge clk) begin
        difference_s7 <= {sign_s6, exponent_s6, mantissa_s6};
        difference_s8 <= difference_s7;
        difference_s9 <= difference_s8;
        difference_s10 <= difference_s9;
        difference_s11 <= difference_s10;
        difference_s12 <= difference_s11;
        difference_s13 <= difference_s12;
        difference_s14 <= difference_s13;
        difference_s15 <= difference_s14;
    end

    // Split weight times scale and the square of the difference mantissa by nibbles
    // The weight crosses the die from the weight table, so this stage keeps each product four rows deep.
    always_ff @(posedge clk) begin
        difference_s16 <= difference_s15;
        for (int part = 0; part < 4; part++) begin
            scale_part_s16[part] <= param_scale * weight[4 * part +: 4];
            square_part_s16[part] <= difference_s15[15:0] * difference_s15[4 * part +: 4];
        end
    end

    // Sum the nibble products in pairs
    always_ff @(posedge clk) begin
        difference_s17 <= difference_s16;
        scale_low_s17 <= 32'(scale_part_s16[0]) + (32'(scale_part_s16[1]) << 4);
        scale_high_s17 <= 32'(scale_part_s16[2]) + (32'(scale_part_s16[3]) << 4);
        square_low_s17 <= 24'(square_part_s16[0]) + (24'(square_part_s16[1]) << 4);
        square_high_s17 <= 24'(square_part_s16[2]) + (24'(square_part_s16[3]) << 4);
    end

    // Sum the pairs
    assign square_full = 32'(square_low_s17) + (32'(square_high_s17) << 8);

    always_ff @(posedge clk) begin
        difference_s18 <= difference_s17;
        weight_scale_s18 <= 40'(scale_low_s17) + (40'(scale_high_s17) << 8);
        square_s18 <= square_full[31:8];
    end

    // Count the leading zeros of weight times scale and normalize it to a 24-bit mantissa
    always_comb begin
        leading = 6'd39;
        for (int position = 1; position < 40; position++) begin
            if (weight_scale_s18[position])
                leading = 6'(39 - position);
        end
    end

    assign weight_normalized = weight_scale_s18 << leading;

    always_ff @(posedge clk) begin
        difference_s19 <= difference_s18;
        leading_s19 <= leading;
        weight_s19 <= weight_normalized[39:16];
        square_s19 <= square_s18;
    end

    // Split the products of the weight mantissa with the square and the difference by nibbles
    always_ff @(posedge clk) begin
        sign_s20 <= difference_s19[20];
        exponent_s20 <= difference_s19[19:16];
        leading_s20 <= leading_s19;
        weight_s20 <= weight_s19;
        for (int part = 0; part < 6; part++) begin
            square_part_s20[part] <= square_s19 * weight_s19[4 * part +: 4];
            linear_part_s20[part] <= difference_s19[15:0] * weight_s19[4 * part +: 4];
        end
    end

    // Sum the nibble products in threes
    always_ff @(posedge clk) begin
        sign_s21 <= sign_s20;
        exponent_s21 <= exponent_s20;
        leading_s21 <= leading_s20;
        weight_s21 <= weight_s20;
        square_low_s21 <= 36'(square_part_s20[0]) + (36'(square_part_s20[1]) << 4) + (36'(square_part_s20[2]) << 8);
        square_high_s21 <= 36'(square_part_s20[3]) + (36'(square_part_s20[4]) << 4) + (36'(square_part_s20[5]) << 8);
        linear_low_s21 <= 28'(linear_part_s20[0]) + (28'(linear_part_s20[1]) << 4) + (28'(linear_part_s20[2]) << 8);
        linear_high_s21 <= 28'(linear_part_s20[3]) + (28'(linear_part_s20[4]) << 4) + (28'(linear_part_s20[5]) << 8);
    end

    // Sum the halves and keep the upper product bits
    assign square_product = 48'(square_low_s21) + (48'(square_high_s21) << 12);
    assign linear_product = 40'(linear_low_s21) + (40'(linear_high_s21) << 12);

    always_ff @(posedge clk) begin
        sign_s22 <= sign_s21;
        exponent_s22 <= exponent_s21;
        leading_s22 <= leading_s21;
        weight_s22 <= weight_s21;
        square_s22 <= square_product[47:24];
        linear_s22 <= linear_product[39:16];
    end

endmodule
