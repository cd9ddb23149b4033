// Lane weight and difference factors

module snowcap_lane_weight (
    input  logic        clk,
    input  logic        sign_s4,
    input  logic [3:0]  exponent_s4,
    input  logic [15:0] mantissa_s4,
    input  logic [15:0] weight,
    input  logic [23:0] param_scale,
    output logic        sign_s17,
    output logic [3:0]  exponent_s17,
    output logic [5:0]  leading_s17,
    output logic [23:0] weight_s17,
    output logic [23:0] square_s17,
    output logic [23:0] linear_s17
);

    localparam int DELAY = 8;

    logic [20:0] difference_delay [DELAY];
    logic [20:0] difference_s12;

    logic [20:0] difference_s13;
    logic [27:0] scale_low_s13;
    logic [27:0] scale_high_s13;
    logic [23:0] square_low_s13;
    logic [23:0] square_high_s13;

    logic [39:0] weight_scale;
    logic [31:0] square_full;
    logic [5:0]  leading;

    logic [20:0] difference_s14;
    logic [39:0] weight_scale_s14;
    logic [5:0]  leading_s14;
    logic [23:0] square_s14;

    logic [39:0] weight_normalized;

    logic [20:0] difference_s15;
    logic [5:0]  leading_s15;
    logic [23:0] square_s15;
    logic [23:0] weight_s15;

    logic [20:0] difference_s16;
    logic [5:0]  leading_s16;
    logic [23:0] weight_s16;
    logic [35:0] square_low_s16;
    logic [35:0] square_high_s16;
    logic [27:0] linear_low_s16;
    logic [27:0] linear_high_s16;

    logic [47:0] square_product;
    logic [39:0] linear_product;

    // Carry the normalized difference as one word until the weight arrives
    // Squaring slices of this 21-bit word keeps Verilator 5 from multiplying two 16-bit variables in a signed C++ int.
    always_ff @(posedge clk) begin
        difference_delay[0] <= {sign_s4, exponent_s4, mantissa_s4};
        for (int stage = 1; stage < DELAY; stage++)
            difference_delay[stage] <= difference_delay[stage - 1];
    end

    assign difference_s12 = difference_delay[DELAY - 1];

    // Split the weight times scale and the square of the difference mantissa
    always_ff @(posedge clk) begin
        difference_s13 <= difference_s12;
        scale_low_s13 <= weight * param_scale[11:0];
        scale_high_s13 <= weight * param_scale[23:12];
        square_low_s13 <= difference_s12[15:0] * difference_s12[7:0];
        square_high_s13 <= difference_s12[15:0] * difference_s12[15:8];
    end

    // Sum the partial products and count the leading zeros of weight times scale
    assign weight_scale = 40'(scale_low_s13) + (40'(scale_high_s13) << 12);
    assign square_full = 32'(square_low_s13) + (32'(square_high_s13) << 8);

    always_comb begin
        leading = 6'd39;
        for (int position = 1; position < 40; position++) begin
            if (weight_scale[position])
                leading = 6'(39 - position);
        end
    end

    always_ff @(posedge clk) begin
        difference_s14 <= difference_s13;
        weight_scale_s14 <= weight_scale;
        leading_s14 <= leading;
        square_s14 <= square_full[31:8];
    end

    // Normalize weight times scale to a 24-bit mantissa
    assign weight_normalized = weight_scale_s14 << leading_s14;

    always_ff @(posedge clk) begin
        difference_s15 <= difference_s14;
        leading_s15 <= leading_s14;
        square_s15 <= square_s14;
        weight_s15 <= weight_normalized[39:16];
    end

    // Split the products of the weight mantissa with the square and the difference
    always_ff @(posedge clk) begin
        difference_s16 <= difference_s15;
        leading_s16 <= leading_s15;
        weight_s16 <= weight_s15;
        square_low_s16 <= square_s15 * weight_s15[11:0];
        square_high_s16 <= square_s15 * weight_s15[23:12];
        linear_low_s16 <= difference_s15[15:0] * weight_s15[11:0];
        linear_high_s16 <= difference_s15[15:0] * weight_s15[23:12];
    end

    // Sum the partial products
    assign square_product = 48'(square_low_s16) + (48'(square_high_s16) << 12);
    assign linear_product = 40'(linear_low_s16) + (40'(linear_high_s16) << 12);

    always_ff @(posedge clk) begin
        sign_s17 <= difference_s16[20];
        exponent_s17 <= difference_s16[19:16];
        leading_s17 <= leading_s16;
        weight_s17 <= weight_s16;
        square_s17 <= square_product[47:24];
        linear_s17 <= linear_product[39:16];
    end

endmodule
