// Lane output products

module snowcap_lane_products (
    input  logic               clk,
    input  logic [31:0]        factor_low_s11,
    input  logic [30:0]        factor_high_s11,
    input  logic [20:0]        recip_s11,
    input  logic [5:0]         exponent_s11,
    input  logic               sign_s11,
    input  logic [3:0]         difference_exponent_s11,
    input  logic [5:0]         leading_s11,
    input  logic [23:0]        weight_s11,
    input  logic [23:0]        square_s11,
    input  logic [23:0]        linear_s11,
    output logic signed [31:0] potential_s13,
    output logic signed [31:0] influence_s13,
    output logic signed [31:0] curvature_s13
);

    logic [41:0] factor_full;
    logic [20:0] factor;
    logic [7:0]  weight_shift;

    logic        sign_s12;
    logic [6:0]  potential_shift_s12;
    logic [6:0]  influence_shift_s12;
    logic [6:0]  curvature_shift_s12;
    logic [34:0] potential_low_s12;
    logic [33:0] potential_high_s12;
    logic [34:0] influence_low_s12;
    logic [33:0] influence_high_s12;
    logic [34:0] curvature_low_s12;
    logic [33:0] curvature_high_s12;

    logic [44:0] potential_full;
    logic [44:0] influence_full;
    logic [44:0] curvature_full;
    logic [26:0] influence_magnitude;

    // Finish the curvature factor h
    assign factor_full = 42'(factor_low_s11) + (42'(factor_high_s11) << 11);
    assign factor = factor_full[40:20];

    // Form the output shifts less the 18 bits that every term drops
    assign weight_shift = 8'(leading_s11) + 8'(exponent_s11);

    // Split the three products
    always_ff @(posedge clk) begin
        sign_s12 <= sign_s11;
        potential_shift_s12 <= 7'(weight_shift + 8'd30 - 8'({difference_exponent_s11, 1'b0}));
        influence_shift_s12 <= 7'(weight_shift + 8'd15 - 8'(difference_exponent_s11));
        curvature_shift_s12 <= 7'(weight_shift);
        potential_low_s12 <= square_s11 * recip_s11[10:0];
        potential_high_s12 <= square_s11 * recip_s11[20:11];
        influence_low_s12 <= linear_s11 * factor[10:0];
        influence_high_s12 <= linear_s11 * factor[20:11];
        curvature_low_s12 <= weight_s11 * factor[10:0];
        curvature_high_s12 <= weight_s11 * factor[20:11];
    end

    // Sum the partial products
    assign potential_full = 45'(potential_low_s12) + (45'(potential_high_s12) << 11);
    assign influence_full = 45'(influence_low_s12) + (45'(influence_high_s12) << 11);
    assign curvature_full = 45'(curvature_low_s12) + (45'(curvature_high_s12) << 11);

    // Scale into the sum formats, truncating
    assign influence_magnitude = influence_full[44:18] >> influence_shift_s12;

    always_ff @(posedge clk) begin
        potential_s13 <= 32'(potential_full[44:18] >> potential_shift_s12);
        influence_s13 <= sign_s12 ? -32'(influence_magnitude) : 32'(influence_magnitude);
        curvature_s13 <= 32'(curvature_full[44:18] >> curvature_shift_s12);
    end

endmodule
