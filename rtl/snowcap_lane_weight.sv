// Lane weight and difference factors

module snowcap_lane_weight (
    input  logic        clk,
    input  logic        sign_s5,
    input  logic [3:0]  exponent_s5,
    input  logic [15:0] mantissa_s5,
    input  logic [15:0] weight,
    input  logic [23:0] param_scale,
    output logic        sign_s18,
    output logic [3:0]  exponent_s18,
    output logic [5:0]  leading_s18,
    output logic [23:0] weight_s18,
    output logic [23:0] square_s18,
    output logic [23:0] linear_s18
);

    localparam int DELAY = 7;

    logic [20:0] difference_delay [DELAY];
    logic [20:0] difference_s12;

    logic [20:0] difference_s13;
    logic [23:0] scale_low_s13;
    logic [23:0] scale_middle_s13;
    logic [23:0] scale_high_s13;
    logic [23:0] square_low_s13;
    logic [23:0] square_high_s13;

    logic [31:0] square_full;

    logic [20:0] difference_s14;
    logic [39:0] weight_scale_s14;
    logic [23:0] square_s14;

    logic [5:0]  leading;
    logic [39:0] weight_normalized;

    logic [20:0] difference_s15;
    logic [5:0]  leading_s15;
    logic [23:0] square_s15;
    logic [23:0] weight_s15;

    logic [20:0] difference_s16;
    logic [5:0]  leading_s16;
    logic [23:0] weight_s16;
    logic [31:0] square_low_s16;
    logic [31:0] square_middle_s16;
    logic [31:0] square_high_s16;
    logic [23:0] linear_low_s16;
    logic [23:0] linear_middle_s16;
    logic [23:0] linear_high_s16;

    logic [47:0] square_product;
    logic [39:0] linear_product;

    logic        sign_s17;
    logic [3:0]  exponent_s17;
    logic [5:0]  leading_s17;
    logic [23:0] weight_s17;
    logic [23:0] square_s17;
    logic [23:0] linear_s17;

    // Carry the normalized difference as one word until the weight arrives
    // Squaring slices of this 21-bit word keeps Verilator 5 from multiplying two 16-bit variables in a signed C++ int.
    always_ff @(posedge clk) begin
        difference_delay[0] <= {sign_s5, exponent_s5, mantissa_s5};
        for (int stage = 1; stage < DELAY; stage++)
            difference_delay[stage] <= difference_delay[stage - 1];
    end

    assign difference_s12 = difference_delay[DELAY - 1];

    // Split the weight times scale in three and the square of the difference mantissa in two
    always_ff @(posedge clk) begin
        difference_s13 <= difference_s12;
        scale_low_s13 <= weight * param_scale[7:0];
        scale_middle_s13 <= weight * param_scale[15:8];
        scale_high_s13 <= weight * param_scale[23:16];
        square_low_s13 <= difference_s12[15:0] * difference_s12[7:0];
        square_high_s13 <= difference_s12[15:0] * difference_s12[15:8];
    end

    // Sum the partial products
    assign square_full = 32'(square_low_s13) + (32'(square_high_s13) << 8);

    always_ff @(posedge clk) begin
        difference_s14 <= difference_s13;
        weight_scale_s14 <= 40'(scale_low_s13) + (40'(scale_middle_s13) << 8) + (40'(scale_high_s13) << 16);
        square_s14 <= square_full[31:8];
    end

    // Count the leading zeros of weight times scale and normalize it to a 24-bit mantissa
    always_comb begin
        leading = 6'd39;
        for (int position = 1; position < 40; position++) begin
            if (weight_scale_s14[position])
                leading = 6'(39 - position);
        end
    end

    assign weight_normalized = weight_scale_s14 << leading;

    always_ff @(posedge clk) begin
        difference_s15 <= difference_s14;
        leading_s15 <= leading;
        square_s15 <= square_s14;
        weight_s15 <= weight_normalized[39:16];
    end

    // Split the products of the weight mantissa with the square and the difference in three
    always_ff @(posedge clk) begin
        difference_s16 <= difference_s15;
        leading_s16 <= leading_s15;
        weight_s16 <= weight_s15;
        square_low_s16 <= square_s15 * weight_s15[7:0];
        square_middle_s16 <= square_s15 * weight_s15[15:8];
        square_high_s16 <= square_s15 * weight_s15[23:16];
        linear_low_s16 <= difference_s15[15:0] * weight_s15[7:0];
        linear_middle_s16 <= difference_s15[15:0] * weight_s15[15:8];
        linear_high_s16 <= difference_s15[15:0] * weight_s15[23:16];
    end

    // Sum the partial products
    assign square_product = 48'(square_low_s16) + (48'(square_middle_s16) << 8) + (48'(square_high_s16) << 16);
    assign linear_product = 40'(linear_low_s16) + (40'(linear_middle_s16) << 8) + (40'(linear_high_s16) << 16);

    always_ff @(posedge clk) begin
        sign_s17 <= difference_s16[20];
        exponent_s17 <= difference_s16[19:16];
        leading_s17 <= leading_s16;
        weight_s17 <= weight_s16;
        square_s17 <= square_product[47:24];
        linear_s17 <= linear_product[39:16];
    end

    // Hold the factors until the curvature factor is ready
    always_ff @(posedge clk) begin
        sign_s18 <= sign_s17;
        exponent_s18 <= exponent_s17;
        leading_s18 <= leading_s17;
        weight_s18 <= weight_s17;
        square_s18 <= square_s17;
        linear_s18 <= linear_s17;
    end

endmodule
