// Lane output products

module snowcap_lane_products (
    input  logic               clk,
    input  logic [20:0]        factor_s18,
    input  logic [20:0]        recip_s18,
    input  logic [5:0]         exponent_s18,
    input  logic               sign_s18,
    input  logic [3:0]         difference_exponent_s18,
    input  logic [5:0]         leading_s18,
    input  logic [23:0]        weight_s18,
    input  logic [23:0]        square_s18,
    input  logic [23:0]        linear_s18,
    output logic signed [31:0] potential_s20,
    output logic signed [31:0] influence_s20,
    output logic signed [31:0] curvature_s20
);

    logic [7:0]  weight_shift;
    logic [6:0]  influence_shift;

    logic        sign_s19;
    logic [6:0]  potential_shift_s19;
    logic [6:0]  influence_shift_s19;
    logic [6:0]  curvature_shift_s19;
    logic [27:0] correction_s19;
    logic [30:0] potential_low_s19;
    logic [30:0] potential_middle_s19;
    logic [30:0] potential_high_s19;
    logic [30:0] influence_low_s19;
    logic [30:0] influence_middle_s19;
    logic [30:0] influence_high_s19;
    logic [30:0] curvature_low_s19;
    logic [30:0] curvature_middle_s19;
    logic [30:0] curvature_high_s19;

    logic [44:0] potential_full;
    logic [44:0] curvature_full;
    logic [45:0] invert;
    logic [45:0] influence_sum;

    // Form the output shifts less the 18 bits that every term drops
    assign weight_shift = 8'(leading_s18) + 8'(exponent_s18);
    assign influence_shift = 7'(weight_shift + 8'd15 - 8'(difference_exponent_s18));

    // Split the three products in three and prepare the influence negation
    always_ff @(posedge clk) begin
        sign_s19 <= sign_s18;
        potential_shift_s19 <= 7'(weight_shift + 8'd30 - 8'({difference_exponent_s18, 1'b0}));
        influence_shift_s19 <= influence_shift;
        curvature_shift_s19 <= 7'(weight_shift);
        correction_s19 <= sign_s18 ? 28'd1 << influence_shift : 28'd0;
        potential_low_s19 <= square_s18 * recip_s18[6:0];
        potential_middle_s19 <= square_s18 * recip_s18[13:7];
        potential_high_s19 <= square_s18 * recip_s18[20:14];
        influence_low_s19 <= linear_s18 * factor_s18[6:0];
        influence_middle_s19 <= linear_s18 * factor_s18[13:7];
        influence_high_s19 <= linear_s18 * factor_s18[20:14];
        curvature_low_s19 <= weight_s18 * factor_s18[6:0];
        curvature_middle_s19 <= weight_s18 * factor_s18[13:7];
        curvature_high_s19 <= weight_s18 * factor_s18[20:14];
    end

    // Sum the partial products
    assign potential_full = 45'(potential_low_s19) + (45'(potential_middle_s19) << 7) + (45'(potential_high_s19) << 14);
    assign curvature_full = 45'(curvature_low_s19) + (45'(curvature_middle_s19) << 7) + (45'(curvature_high_s19) << 14);

    // Negate the influence inside its sum to keep a carry chain off the output
    // For a negative difference the rows are inverted and 2 + 2^t is added, so the arithmetic shift by t gives
    // -floor(x / 2^t) exactly. A shift of 28 or more leaves 0 for either sign.
    assign invert = {46{sign_s19}};
    assign influence_sum = (46'(influence_low_s19) ^ invert)
                         + ((46'(influence_middle_s19) << 7) ^ invert)
                         + ((46'(influence_high_s19) << 14) ^ invert)
                         + {correction_s19, 18'd0}
                         + {44'd0, sign_s19, 1'b0};

    // Scale into the sum formats, truncating
    always_ff @(posedge clk) begin
        potential_s20 <= 32'(potential_full[44:18] >> potential_shift_s19);
        influence_s20 <= (influence_shift_s19 >= 7'd28) ? 32'sd0
                                                         : 32'(signed'(influence_sum[45:18]) >>> influence_shift_s19);
        curvature_s20 <= 32'(curvature_full[44:18] >> curvature_shift_s19);
    end

endmodule
