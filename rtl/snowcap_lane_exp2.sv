// Lane power and one-plus-g

module snowcap_lane_exp2
    import snowcap_lane_rom_pkg::*;
(
    input  logic               clk,
    input  logic               zero_s2,
    input  logic [3:0]         exponent_s2,
    input  logic [19:0]        log2_s2,
    input  logic [16:0]        param_power,
    input  logic               param_quadratic,
    input  logic signed [25:0] param_tsigma,
    output logic [19:0]        fraction_s6,
    output logic [5:0]         exponent_s6
);

    logic signed [27:0] log2_u;
    logic signed [36:0] part_low;
    logic signed [37:0] part_high;

    logic               zero_s3;
    logic signed [36:0] part_low_s3;
    logic signed [37:0] part_high_s3;

    logic signed [46:0] power_product;
    logic signed [26:0] y;
    logic signed [15:0] c2;
    logic signed [22:0] c1;
    logic signed [27:0] c0;
    logic signed [31:0] c2_offset;

    logic               zero_s4;
    logic signed [6:0]  y_integer_s4;
    logic [14:0]        offset_s4;
    logic signed [27:0] c0_s4;
    logic signed [22:0] c1_s4;
    logic signed [31:0] c2_offset_s4;

    logic signed [23:0] inner;
    logic signed [32:0] product_low;
    logic signed [31:0] product_high;

    logic               zero_s5;
    logic signed [6:0]  y_integer_s5;
    logic signed [27:0] c0_s5;
    logic signed [32:0] product_low_s5;
    logic signed [31:0] product_high_s5;

    logic signed [39:0] product;
    logic signed [28:0] total;
    logic               round_up;
    logic [20:0]        g_rounded;
    logic [20:0]        g_mantissa;
    logic signed [6:0]  g_exponent;
    logic [21:0]        plus_one;
    logic [20:0]        plus_g;
    logic [20:0]        sum_mantissa;
    logic [5:0]         sum_exponent;

    // Form log2(u) and split (2 - q) log2(u) in two partial products
    assign log2_u = signed'({4'b0, exponent_s2, log2_s2}) - param_tsigma;
    assign part_low = log2_u * signed'({1'b0, param_power[7:0]});
    assign part_high = log2_u * signed'({1'b0, param_power[16:8]});

    always_ff @(posedge clk) begin
        zero_s3 <= zero_s2;
        part_low_s3 <= part_low;
        part_high_s3 <= part_high;
    end

    // Sum the partial products into y and start the exp2 quadratic
    assign power_product = part_low_s3 + (47'(part_high_s3) <<< 8);
    assign y = power_product[42:16];
    assign {c2, c1, c0} = exp2_coefficients(y[19:15]);
    assign c2_offset = c2 * signed'({1'b0, y[14:0]});

    always_ff @(posedge clk) begin
        zero_s4 <= zero_s3;
        y_integer_s4 <= y[26:20];
        offset_s4 <= y[14:0];
        c0_s4 <= c0;
        c1_s4 <= c1;
        c2_offset_s4 <= c2_offset;
    end

    // Split the second product of the quadratic
    assign inner = c1_s4 + (c2_offset_s4 >>> 15);
    assign product_low = inner * signed'({1'b0, offset_s4[7:0]});
    assign product_high = inner * signed'({1'b0, offset_s4[14:8]});

    always_ff @(posedge clk) begin
        zero_s5 <= zero_s4;
        y_integer_s5 <= y_integer_s4;
        c0_s5 <= c0_s4;
        product_low_s5 <= product_low;
        product_high_s5 <= product_high;
    end

    // Finish the quadratic and round half to even
    assign product = product_low_s5 + (40'(product_high_s5) <<< 8);
    assign total = c0_s5 + (product >>> 15);
    assign round_up = total[5] & ((|total[4:0]) | total[6]);
    assign g_rounded = total[26:6] + 21'(round_up);

    // Force g to 1 for a zero difference; the q below 2 case is handled after the add
    assign g_mantissa = zero_s5 ? 21'h100000 : g_rounded;
    assign g_exponent = zero_s5 ? 7'sd0 : y_integer_s5;

    // Add one, aligned to the larger operand, truncating the smaller
    assign plus_one = 22'(g_mantissa) + 22'(21'h100000 >> g_exponent[5:0]);
    assign plus_g = 21'h100000 + (g_mantissa >> 6'(-g_exponent));

    always_comb begin
        if (zero_s5 && !param_quadratic) begin
            sum_mantissa = 21'h100000;
            sum_exponent = 6'd0;
        end else if (g_exponent[6]) begin
            sum_mantissa = plus_g;
            sum_exponent = 6'd0;
        end else if (plus_one[21]) begin
            sum_mantissa = plus_one[21:1];
            sum_exponent = g_exponent[5:0] + 6'd1;
        end else begin
            sum_mantissa = plus_one[20:0];
            sum_exponent = g_exponent[5:0];
        end
    end

    always_ff @(posedge clk) begin
        fraction_s6 <= sum_mantissa[19:0];
        exponent_s6 <= sum_exponent;
    end

endmodule
