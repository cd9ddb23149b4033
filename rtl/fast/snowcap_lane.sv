// Potential lane

module snowcap_lane
    import snowcap_lane_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_last,
    input  logic signed [16:0] in_diff,
    input  logic [15:0]        weight,
    input  logic               param_load,
    input  logic [31:0]        param_q,
    input  logic [31:0]        param_tsigma,
    input  logic [31:0]        param_scale,
    output logic               out_valid,
    output logic               out_first,
    output logic               out_last,
    output logic signed [31:0] out_potential,
    output logic signed [31:0] out_influence,
    output logic signed [31:0] out_curvature
);

    logic [LANE_STAGES:1] valid;
    logic [LANE_STAGES:1] first;
    logic [LANE_STAGES:1] last;

    logic [Q_BITS-1:0]  q_field;
    logic [16:0]        power_next;
    logic [16:0]        param_power;
    logic               param_quadratic;
    logic signed [25:0] param_log_tsigma;
    logic [23:0]        param_factor;

    logic params_clk;
    logic log2_clk;
    logic exp2_clk;
    logic recip_clk;
    logic curvature_clk;
    logic weight_clk;
    logic products_clk;

    logic               sign_s6;
    logic               zero_s6;
    logic [3:0]         exponent_s6;
    logic [15:0]        mantissa_s6;
    logic signed [27:0] log2_u_s6;
    logic               zero_s12;
    logic signed [6:0]  g_exponent_s12;
    logic [5:0]         g_shift_s12;
    logic [20:0]        g_mantissa_s12;
    logic [20:0]        unit_s12;
    logic [20:0]        recip_s17;
    logic [5:0]         exponent_s17;
    logic [20:0]        factor_s22;
    logic [20:0]        recip_s22;
    logic [5:0]         exponent_s22;
    logic               sign_s22;
    logic [3:0]         difference_exponent_s22;
    logic [5:0]         leading_s22;
    logic [23:0]        weight_s22;
    logic [23:0]        square_s22;
    logic [23:0]        linear_s22;

    // Control pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            first <= '0;
            last <= '0;
        end else begin
            valid <= {valid[LANE_STAGES-1:1], in_valid};
            first <= {first[LANE_STAGES-1:1], in_first};
            last <= {last[LANE_STAGES-1:1], in_last};
        end
    end

    assign out_valid = valid[LANE_STAGES];
    assign out_first = first[LANE_STAGES];
    assign out_last = last[LANE_STAGES];

    // Clamp q to 1.0 to 2.0 and keep 2 - q
    assign q_field = param_q[Q_BITS-1:0];

    always_comb begin
        if (q_field[17])
            power_next = 17'd0;
        else if (!q_field[16])
            power_next = 17'h10000;
        else
            power_next = 17'(18'h20000 - q_field);
    end

    // Lane copies of the parameter registers
    snowcap_clock_gate u_params_gate (
        .clk       (clk),
        .enable    (param_load),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (params_clk)
    );

    always_ff @(posedge params_clk) begin
        if (rst) begin
            param_power <= 17'd0;
            param_quadratic <= 1'b1;
            param_log_tsigma <= TSIGMA_RESET[TSIGMA_BITS-1:0];
            param_factor <= SCALE_RESET[SCALE_BITS-1:0];
        end else begin
            param_power <= power_next;
            param_quadratic <= q_field[17];
            param_log_tsigma <= param_tsigma[TSIGMA_BITS-1:0];
            param_factor <= param_scale[SCALE_BITS-1:0];
        end
    end

    // Normalize and log2
    snowcap_clock_gate u_log2_gate (
        .clk       (clk),
        .enable    (in_valid | (|valid[5:1])),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (log2_clk)
    );

    snowcap_lane_log2 u_log2 (
        .clk          (log2_clk),
        .diff         (in_diff),
        .param_tsigma (param_log_tsigma),
        .sign_s6      (sign_s6),
        .zero_s6      (zero_s6),
        .exponent_s6  (exponent_s6),
        .mantissa_s6  (mantissa_s6),
        .log2_u_s6    (log2_u_s6)
    );

    // Power of u
    snowcap_clock_gate u_exp2_gate (
        .clk       (clk),
        .enable    (|valid[11:6]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (exp2_clk)
    );

    snowcap_lane_exp2 u_exp2 (
        .clk            (exp2_clk),
        .zero_s6        (zero_s6),
        .log2_u_s6      (log2_u_s6),
        .param_power    (param_power),
        .zero_s12       (zero_s12),
        .g_exponent_s12 (g_exponent_s12),
        .g_shift_s12    (g_shift_s12),
        .g_mantissa_s12 (g_mantissa_s12),
        .unit_s12       (unit_s12)
    );

    // Reciprocal of one plus g
    snowcap_clock_gate u_recip_gate (
        .clk       (clk),
        .enable    (|valid[16:12]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (recip_clk)
    );

    snowcap_lane_recip u_recip (
        .clk             (recip_clk),
        .zero_s12        (zero_s12),
        .g_exponent_s12  (g_exponent_s12),
        .g_shift_s12     (g_shift_s12),
        .g_mantissa_s12  (g_mantissa_s12),
        .unit_s12        (unit_s12),
        .param_quadratic (param_quadratic),
        .recip_s17       (recip_s17),
        .exponent_s17    (exponent_s17)
    );

    // Curvature factor
    snowcap_clock_gate u_curvature_gate (
        .clk       (clk),
        .enable    (|valid[21:17]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (curvature_clk)
    );

    snowcap_lane_curvature u_curvature (
        .clk          (curvature_clk),
        .recip_s17    (recip_s17),
        .exponent_s17 (exponent_s17),
        .param_power  (param_power),
        .factor_s22   (factor_s22),
        .recip_s22    (recip_s22),
        .exponent_s22 (exponent_s22)
    );

    // Weight and difference factors
    snowcap_clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (|valid[21:6]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    snowcap_lane_weight u_weight (
        .clk          (weight_clk),
        .sign_s6      (sign_s6),
        .exponent_s6  (exponent_s6),
        .mantissa_s6  (mantissa_s6),
        .weight       (weight),
        .param_scale  (param_factor),
        .sign_s22     (sign_s22),
        .exponent_s22 (difference_exponent_s22),
        .leading_s22  (leading_s22),
        .weight_s22   (weight_s22),
        .square_s22   (square_s22),
        .linear_s22   (linear_s22)
    );

    // Output products
    snowcap_clock_gate u_products_gate (
        .clk       (clk),
        .enable    (|valid[24:22]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (products_clk)
    );

    snowcap_lane_products u_products (
        .clk                     (products_clk),
        .factor_s22              (factor_s22),
        .recip_s22               (recip_s22),
        .exponent_s22            (exponent_s22),
        .sign_s22                (sign_s22),
        .difference_exponent_s22 (difference_exponent_s22),
        .leading_s22             (leading_s22),
        .weight_s22              (weight_s22),
        .square_s22              (square_s22),
        .linear_s22              (linear_s22),
        .potential_s25           (out_potential),
        .influence_s25           (out_influence),
        .curvature_s25           (out_curvature)
    );

endmodule
