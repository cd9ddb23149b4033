// Lane curvature factor

module snowcap_lane_curvature (
    input  logic        clk,
    input  logic [20:0] recip_s17,
    input  logic [5:0]  exponent_s17,
    input  logic [16:0] param_power,
    output logic [20:0] factor_s22,
    output logic [20:0] recip_s22,
    output logic [5:0]  exponent_s22
);

    localparam int SCALED_ROWS = 19;
    localparam int FACTOR_ROWS = 21;

    logic [20:0] fixed_s18;
    logic [20:0] recip_s18;
    logic [5:0]  exponent_s18;

    logic [16:0] power_inverted;
    logic [37:0] scaled_rows [3 * SCALED_ROWS - 4];

    logic [37:0] scaled_sum_s19;
    logic [37:0] scaled_carry_s19;
    logic [20:0] recip_s19;
    logic [5:0]  exponent_s19;

    logic [37:0] inner_full;

    logic [20:0] inner_s20;
    logic [20:0] recip_s20;
    logic [5:0]  exponent_s20;

    logic [40:0] factor_rows [3 * FACTOR_ROWS - 4];

    logic [40:0] factor_sum_s21;
    logic [40:0] factor_carry_s21;
    logic [20:0] recip_s21;
    logic [5:0]  exponent_s21;

    logic [40:0] factor_full;

    // Scale r into fixed point
    always_ff @(posedge clk) begin
        fixed_s18 <= recip_s17 >> exponent_s17;
        recip_s18 <= recip_s17;
        exponent_s18 <= exponent_s17;
    end

    // Reduce (1 - q/2) r and q/2 to sum and carry
    // q/2 is 2^17 - param_power in units of 2^-17, so it enters as the inverted parameter plus one, above the 17 bits
    // that are dropped later, and no subtractor sits in front of the tree. Rows are compressed three to two in the
    // order they are made, which gives the shallowest tree (six levels here, seven for the factor).
    assign power_inverted = ~param_power;

    always_comb begin
        for (int row = 0; row < 17; row++)
            scaled_rows[row] = param_power[row] ? 38'(fixed_s18) << row : 38'd0;
        scaled_rows[17] = 38'(power_inverted) << 20;
        scaled_rows[18] = 38'd1 << 20;
        for (int step = 0; step < SCALED_ROWS - 2; step++) begin
            scaled_rows[SCALED_ROWS + 2 * step] = scaled_rows[3 * step] ^ scaled_rows[3 * step + 1]
                                                ^ scaled_rows[3 * step + 2];
            scaled_rows[SCALED_ROWS + 2 * step + 1] = ((scaled_rows[3 * step] & scaled_rows[3 * step + 1])
                                                    | (scaled_rows[3 * step] & scaled_rows[3 * step + 2])
                                                    | (scaled_rows[3 * step + 1] & scaled_rows[3 * step + 2])) << 1;
        end
    end

    always_ff @(posedge clk) begin
        scaled_sum_s19 <= scaled_rows[3 * SCALED_ROWS - 6];
        scaled_carry_s19 <= scaled_rows[3 * SCALED_ROWS - 5];
        recip_s19 <= recip_s18;
        exponent_s19 <= exponent_s18;
    end

    // Add sum and carry into q/2 + (1 - q/2) r
    assign inner_full = scaled_sum_s19 + scaled_carry_s19;

    always_ff @(posedge clk) begin
        inner_s20 <= inner_full[37:17];
        recip_s20 <= recip_s19;
        exponent_s20 <= exponent_s19;
    end

    // Reduce h = r (q/2 + (1 - q/2) r) to sum and carry
    always_comb begin
        for (int row = 0; row < FACTOR_ROWS; row++)
            factor_rows[row] = inner_s20[row] ? 41'(recip_s20) << row : 41'd0;
        for (int step = 0; step < FACTOR_ROWS - 2; step++) begin
            factor_rows[FACTOR_ROWS + 2 * step] = factor_rows[3 * step] ^ factor_rows[3 * step + 1]
                                                ^ factor_rows[3 * step + 2];
            factor_rows[FACTOR_ROWS + 2 * step + 1] = ((factor_rows[3 * step] & factor_rows[3 * step + 1])
                                                    | (factor_rows[3 * step] & factor_rows[3 * step + 2])
                                                    | (factor_rows[3 * step + 1] & factor_rows[3 * step + 2])) << 1;
        end
    end

    always_ff @(posedge clk) begin
        factor_sum_s21 <= factor_rows[3 * FACTOR_ROWS - 6];
        factor_carry_s21 <= factor_rows[3 * FACTOR_ROWS - 5];
        recip_s21 <= recip_s20;
        exponent_s21 <= exponent_s20;
    end

    // Add sum and carry into h
    assign factor_full = factor_sum_s21 + factor_carry_s21;

    always_ff @(posedge clk) begin
        factor_s22 <= factor_full[40:20];
        recip_s22 <= recip_s21;
        exponent_s22 <= exponent_s21;
    end

endmodule
