// Lane weight and difference factors

module snowcap_lane_weight (
    input  logic        clk,
    input  logic        sign_s2,
    input  logic [3:0]  exponent_s2,
    input  logic [15:0] mantissa_s2,
    input  logic [15:0] weight,
    input  logic [23:0] param_scale,
    output logic        sign_s11,
    output logic [3:0]  exponent_s11,
    output logic [5:0]  leading_s11,
    output logic [23:0] weight_s11,
    output logic [23:0] square_s11,
    output logic [23:0] linear_s11
);

    localparam int DELAY = 5;

    logic [20:0] difference_delay [DELAY];
    logic [20:0] difference_s7;

    logic        sign_s8;
    logic [3:0]  exponent_s8;
    logic [15:0] mantissa_s8;
    logic [31:0] square_full;
    logic [23:0] square_s8;
    logic [39:0] weight_scale_s8;

    logic [5:0]  leading;
    logic [39:0] weight_normalized;

    logic        sign_s9;
    logic [3:0]  exponent_s9;
    logic [5:0]  leading_s9;
    logic [15:0] mantissa_s9;
    logic [23:0] square_s9;
    logic [23:0] weight_s9;

    logic        sign_s10;
    logic [3:0]  exponent_s10;
    logic [5:0]  leading_s10;
    logic [23:0] weight_s10;
    logic [35:0] square_low_s10;
    logic [35:0] square_high_s10;
    logic [27:0] linear_low_s10;
    logic [27:0] linear_high_s10;

    logic [47:0] square_product;
    logic [39:0] linear_product;

    // Carry the normalized difference as one word until the weight arrives
    always_ff @(posedge clk) begin
        difference_delay[0] <= {sign_s2, exponent_s2, mantissa_s2};
        for (int stage = 1; stage < DELAY; stage++)
            difference_delay[stage] <= difference_delay[stage - 1];
    end

    assign difference_s7 = difference_delay[DELAY - 1];

    // Multiply the weight by the scale and square the difference mantissa
    // Keep the squared operand inside a wider word: Verilator 5 multiplies two 16-bit variables in a signed C++ int.
    assign square_full = difference_s7[15:0] * difference_s7[15:0];

    always_ff @(posedge clk) begin
        sign_s8 <= difference_s7[20];
        exponent_s8 <= difference_s7[19:16];
        mantissa_s8 <= difference_s7[15:0];
        square_s8 <= square_full[31:8];
        weight_scale_s8 <= weight * param_scale;
    end

    // Normalize the weight-scale product, 39 leading zeros standing for zero
    always_comb begin
        leading = 6'd39;
        for (int position = 1; position < 40; position++) begin
            if (weight_scale_s8[position])
                leading = 6'(39 - position);
        end
    end

    assign weight_normalized = weight_scale_s8 << leading;

    always_ff @(posedge clk) begin
        sign_s9 <= sign_s8;
        exponent_s9 <= exponent_s8;
        leading_s9 <= leading;
        mantissa_s9 <= mantissa_s8;
        square_s9 <= square_s8;
        weight_s9 <= weight_normalized[39:16];
    end

    // Split the products of the weight mantissa with the square and the difference
    always_ff @(posedge clk) begin
        sign_s10 <= sign_s9;
        exponent_s10 <= exponent_s9;
        leading_s10 <= leading_s9;
        weight_s10 <= weight_s9;
        square_low_s10 <= square_s9 * weight_s9[11:0];
        square_high_s10 <= square_s9 * weight_s9[23:12];
        linear_low_s10 <= mantissa_s9 * weight_s9[11:0];
        linear_high_s10 <= mantissa_s9 * weight_s9[23:12];
    end

    // Sum the partial products
    assign square_product = 48'(square_low_s10) + (48'(square_high_s10) << 12);
    assign linear_product = 40'(linear_low_s10) + (40'(linear_high_s10) << 12);

    always_ff @(posedge clk) begin
        sign_s11 <= sign_s10;
        exponent_s11 <= exponent_s10;
        leading_s11 <= leading_s10;
        weight_s11 <= weight_s10;
        square_s11 <= square_product[47:24];
        linear_s11 <= linear_product[39:16];
    end

endmodule
