// Lane output products

module snowcap_lane_products (
    input  logic               clk,
    input  logic [20:0]        factor_s17,
    input  logic [20:0]        recip_s17,
    input  logic [5:0]         exponent_s17,
    input  logic               sign_s17,
    input  logic [3:0]         difference_exponent_s17,
    input  logic [5:0]         leading_s17,
    input  logic [23:0]        weight_s17,
    input  logic [23:0]        square_s17,
    input  logic [23:0]        linear_s17,
    output logic signed [31:0] potential_s19,
    output logic signed [31:0] influence_s19,
    output logic signed [31:0] curvature_s19
);

    logic [7:0]  weight_shift;

    logic        sign_s18;
    logic [6:0]  potential_shift_s18;
    logic [6:0]  influence_shift_s18;
    logic [6:0]  curvature_shift_s18;
    logic [34:0] potential_low_s18;
    logic [33:0] potential_high_s18;
    logic [34:0] influence_low_s18;
    logic [33:0] influence_high_s18;
    logic [34:0] curvature_low_s18;
    logic [33:0] curvature_high_s18;

    logic [44:0] potential_full;
    logic [44:0] influence_full;
    logic [44:0] curvature_full;
    logic [26:0] influence_magnitude;

    // Form the output shifts less the 18 bits that every term drops
    assign weight_shift = 8'(leading_s17) + 8'(exponent_s17);

    // Split the three products
    always_ff @(posedge clk) begin
        sign_s18 <= sign_s17;
        potential_shift_s18 <= 7'(weight_shift + 8'd30 - 8'({difference_exponent_s17, 1'b0}));
        influence_shift_s18 <= 7'(weight_shift + 8'd15 - 8'(difference_exponent_s17));
        curvature_shift_s18 <= 7'(weight_shift);
        potential_low_s18 <= square_s17 * recip_s17[10:0];
        potential_high_s18 <= square_s17 * recip_s17[20:11];
        influence_low_s18 <= linear_s17 * factor_s17[10:0];
        influence_high_s18 <= linear_s17 * factor_s17[20:11];
        curvature_low_s18 <= weight_s17 * factor_s17[10:0];
        curvature_high_s18 <= weight_s17 * factor_s17[20:11];
    end

    // Sum the partial products
    assign potential_full = 45'(potential_low_s18) + (45'(potential_high_s18) << 11);
    assign influence_full = 45'(influence_low_s18) + (45'(influence_high_s18) << 11);
    assign curvature_full = 45'(curvature_low_s18) + (45'(curvature_high_s18) << 11);

    // Scale into the sum formats, truncating
    assign influence_magnitude = influence_full[44:18] >> influence_shift_s18;

    always_ff @(posedge clk) begin
        potential_s19 <= 32'(potential_full[44:18] >> potential_shift_s18);
        influence_s19 <= sign_s18 ? -32'(influence_magnitude) : 32'(influence_magnitude);
        curvature_s19 <= 32'(curvature_full[44:18] >> curvature_shift_s18);
    end

endmodule
