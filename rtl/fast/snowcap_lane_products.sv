// Lane output products

module snowcap_lane_products (
    input  logic               clk,
    input  logic [20:0]        factor_s22,
    input  logic [20:0]        recip_s22,
    input  logic [5:0]         exponent_s22,
    input  logic               sign_s22,
    input  logic [3:0]         difference_exponent_s22,
    input  logic [5:0]         leading_s22,
    input  logic [23:0]        weight_s22,
    input  logic [23:0]        square_s22,
    input  logic [23:0]        linear_s22,
    output logic signed [31:0] potential_s25,
    output logic signed [31:0] influence_s25,
    output logic signed [31:0] curvature_s25
);

    localparam int PARTS = 7;

    logic [7:0]  weight_shift;
    logic [6:0]  influence_shift;

    logic        sign_s23;
    logic [6:0]  potential_shift_s23;
    logic [6:0]  influence_shift_s23;
    logic [6:0]  curvature_shift_s23;
    logic [27:0] borrow_s23;
    logic [26:0] potential_part_s23 [PARTS];
    logic [26:0] influence_part_s23 [PARTS];
    logic [26:0] curvature_part_s23 [PARTS];

    logic [45:0] potential_row [PARTS];
    logic [45:0] influence_row [PARTS];
    logic [45:0] curvature_row [PARTS];
    logic [23:0] potential_low;
    logic [23:0] influence_low;
    logic [23:0] curvature_low;
    logic [23:0] potential_high;
    logic [24:0] influence_high;
    logic [23:0] curvature_high;

    logic        sign_s24;
    logic [6:0]  potential_shift_s24;
    logic [6:0]  influence_shift_s24;
    logic [6:0]  curvature_shift_s24;
    logic [5:0]  potential_low_s24;
    logic [5:0]  influence_low_s24;
    logic [5:0]  curvature_low_s24;
    logic [23:0] potential_high_s24;
    logic [24:0] influence_high_s24;
    logic [23:0] curvature_high_s24;

    logic [26:0]        potential_upper;
    logic [27:0]        influence_upper;
    logic [26:0]        curvature_upper;
    logic signed [31:0] influence_shifted;

    // Form the output shifts less the 18 bits that every term drops
    assign weight_shift = 8'(leading_s22) + 8'(exponent_s22);
    assign influence_shift = 7'(weight_shift + 8'd15 - 8'(difference_exponent_s22));

    // Split the three products in 3-bit multiplier slices and prepare the influence borrow
    always_ff @(posedge clk) begin
        sign_s23 <= sign_s22;
        potential_shift_s23 <= 7'(weight_shift + 8'd30 - 8'({difference_exponent_s22, 1'b0}));
        influence_shift_s23 <= influence_shift;
        curvature_shift_s23 <= 7'(weight_shift);
        borrow_s23 <= sign_s22 ? 28'hfffffff << influence_shift : 28'd0;
        for (int part = 0; part < PARTS; part++) begin
            potential_part_s23[part] <= square_s22 * recip_s22[3 * part +: 3];
            influence_part_s23[part] <= linear_s22 * factor_s22[3 * part +: 3];
            curvature_part_s23[part] <= weight_s22 * factor_s22[3 * part +: 3];
        end
    end

    // Align the partial products
    always_comb begin
        for (int part = 0; part < PARTS; part++) begin
            potential_row[part] = 46'(potential_part_s23[part]) << (3 * part);
            influence_row[part] = 46'(influence_part_s23[part]) << (3 * part);
            curvature_row[part] = 46'(curvature_part_s23[part]) << (3 * part);
        end
    end

    // Sum the rows below bit 21 and, apart, from bit 21 up
    // For a negative difference the influence sum subtracts 2^(t + 18), t being the influence shift, and the next
    // stage inverts the shifted result. That gives -floor(x / 2^t) exactly without a carry chain after the shift.
    always_comb begin
        potential_low = 24'd0;
        influence_low = 24'({borrow_s23[2:0], 18'd0});
        curvature_low = 24'd0;
        potential_high = 24'd0;
        influence_high = borrow_s23[27:3];
        curvature_high = 24'd0;
        for (int part = 0; part < PARTS; part++) begin
            potential_low = potential_low + 24'(potential_row[part][20:0]);
            influence_low = influence_low + 24'(influence_row[part][20:0]);
            curvature_low = curvature_low + 24'(curvature_row[part][20:0]);
            potential_high = potential_high + potential_row[part][44:21];
            influence_high = influence_high + influence_row[part][45:21];
            curvature_high = curvature_high + curvature_row[part][44:21];
        end
    end

    // Keep the low sums from bit 18, with their carries into bit 21
    always_ff @(posedge clk) begin
        sign_s24 <= sign_s23;
        potential_shift_s24 <= potential_shift_s23;
        influence_shift_s24 <= influence_shift_s23;
        curvature_shift_s24 <= curvature_shift_s23;
        potential_low_s24 <= potential_low[23:18];
        influence_low_s24 <= influence_low[23:18];
        curvature_low_s24 <= curvature_low[23:18];
        potential_high_s24 <= potential_high;
        influence_high_s24 <= influence_high;
        curvature_high_s24 <= curvature_high;
    end

    // Add the carries into the upper sums
    assign potential_upper = {potential_high_s24 + 24'(potential_low_s24[5:3]), potential_low_s24[2:0]};
    assign influence_upper = {influence_high_s24 + 25'(influence_low_s24[5:3]), influence_low_s24[2:0]};
    assign curvature_upper = {curvature_high_s24 + 24'(curvature_low_s24[5:3]), curvature_low_s24[2:0]};

    // Scale into the sum formats, truncating
    // A shift of 28 or more leaves 0 for either sign.
    assign influence_shifted = 32'(signed'(influence_upper) >>> influence_shift_s24);

    always_ff @(posedge clk) begin
        potential_s25 <= 32'(potential_upper >> potential_shift_s24);
        influence_s25 <= (influence_shift_s24 >= 7'd28) ? 32'sd0 : influence_shifted ^ {32{sign_s24}};
        curvature_s25 <= 32'(curvature_upper >> curvature_shift_s24);
    end

endmodule
