// Potential lane constants

package snowcap_lane_pkg;

    // Latency and weight timing
    localparam int LANE_STAGES = 25;
    localparam int LANE_WEIGHT_DELAY = 15;

    // Port widths
    localparam int DIFF_BITS = 17;
    localparam int WEIGHT_BITS = 16;
    localparam int PARAM_BITS = 32;
    localparam int SUM_BITS = 32;

    // Fraction bits of the three sums
    localparam int POTENTIAL_FRACTION = 10;
    localparam int INFLUENCE_FRACTION = 13;
    localparam int CURVATURE_FRACTION = 18;

    // Parameter fields and their reset values
    localparam int Q_BITS = 18;
    localparam int TSIGMA_BITS = 26;
    localparam int SCALE_BITS = 24;
    localparam logic [31:0] Q_RESET = 32'h0002_0000;
    localparam logic [31:0] TSIGMA_RESET = 32'h00c0_0000;
    localparam logic [31:0] SCALE_RESET = 32'h0000_8000;

endpackage
