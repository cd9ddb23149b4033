// Lane reciprocal of one plus g

module snowcap_lane_recip
    import snowcap_lane_rom_pkg::*;
(
    input  logic              clk,
    input  logic              zero_s12,
    input  logic signed [6:0] g_exponent_s12,
    input  logic [5:0]        g_shift_s12,
    input  logic [20:0]       g_mantissa_s12,
    input  logic [20:0]       unit_s12,
    input  logic              param_quadratic,
    output logic [20:0]       recip_s17,
    output logic [5:0]        exponent_s17
);

    // Tabulate the coefficients per segment, one flat word each for Icarus
    function automatic logic [64*64-1:0] coefficient_words();
        for (int segment = 0; segment < 64; segment++)
            coefficient_words[64 * segment +: 64] = recip_coefficients(6'(segment));
    endfunction

    // Tabulate 3 c2 and 3 c1 per segment
    // The radix-4 rows select 3 c2 and 3 c1 from these tables, so no row needs an adder behind the ROM.
    function automatic logic [64*16-1:0] c2_triples();
        logic [63:0] coefficients;
        for (int segment = 0; segment < 64; segment++) begin
            coefficients = recip_coefficients(6'(segment));
            c2_triples[16 * segment +: 16] = 16'(coefficients[62:49]) * 16'd3;
        end
    endfunction

    function automatic logic [64*23-1:0] c1_triples();
        logic [63:0] coefficients;
        for (int segment = 0; segment < 64; segment++) begin
            coefficients = recip_coefficients(6'(segment));
            c1_triples[23 * segment +: 23] = 23'(signed'(coefficients[48:28])) * 23'sd3;
        end
    endfunction

    localparam logic [64*64-1:0] COEFFICIENT = coefficient_words();
    localparam logic [64*16-1:0] C2_TRIPLE = c2_triples();
    localparam logic [64*23-1:0] C1_TRIPLE = c1_triples();

    // Add three rows into two, modulo 2^41
    function automatic logic [40:0] carry_save_sum(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
        carry_save_sum = a ^ b ^ c;
    endfunction

    function automatic logic [40:0] carry_save_carry(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
        carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [21:0]        plus_one;
    logic [19:0]        plus_g;
    logic               force_one;
    logic [19:0]        sum_mantissa;
    logic [5:0]         sum_exponent;

    logic [5:0]         exponent_s13;
    (* keep *)
    logic [5:0]         segment_s13;
    logic [13:0]        offset_s13;

    logic signed [14:0] c2;
    logic signed [20:0] c1;
    logic signed [27:0] c0;
    logic [15:0]        c2_triple;
    logic [40:0]        c2_row [6];
    logic [40:0]        c2_level1 [4];
    logic [40:0]        c2_level2 [2];

    logic [5:0]         exponent_s14;
    logic [13:0]        offset_s14;
    logic [15:0]        offset_triple_s14;
    logic signed [20:0] c1_s14;
    logic signed [22:0] c1_triple_s14;
    logic signed [27:0] c0_rounded_s14;
    logic [24:0]        c2_sum_s14;
    logic [24:0]        c2_carry_s14;
    logic [24:0]        c2_rest_s14;

    logic [24:0]        c2_offset;
    logic [40:0]        c1_row [8];
    logic [40:0]        c1_level1 [6];
    logic [40:0]        c1_level2 [4];
    logic [40:0]        c1_level3 [3];

    logic [5:0]         exponent_s15;
    logic [13:0]        offset_s15;
    logic [15:0]        offset_triple_s15;
    logic [13:0]        c2_term_s15;
    logic [40:0]        base_sum_s15;
    logic [40:0]        base_carry_s15;

    logic [40:0]        c2_term_row [9];
    logic [40:0]        term_level1 [6];
    logic [40:0]        term_level2 [4];
    logic [40:0]        term_level3 [3];

    logic [5:0]         exponent_s16;
    logic [40:0]        total_sum_s16;
    logic [40:0]        total_carry_s16;

    logic [40:0]        total;

    // Add one, aligned to the larger operand, truncating the smaller
    // A zero difference forces g to 1, and its add runs beside the normal one to keep the force off the carry path.
    assign plus_one = zero_s12 ? 22'(unit_s12) + 22'h100000 : 22'(g_mantissa_s12) + 22'(unit_s12);
    assign plus_g = zero_s12 ? 20'(21'h100000 >> g_shift_s12) : 20'(g_mantissa_s12 >> g_shift_s12);
    assign force_one = zero_s12 && !param_quadratic;

    always_comb begin
        if (force_one) begin
            sum_mantissa = 20'h00000;
            sum_exponent = 6'd0;
        end else if (g_exponent_s12[6]) begin
            sum_mantissa = plus_g;
            sum_exponent = 6'd0;
        end else if (plus_one[21]) begin
            sum_mantissa = plus_one[20:1];
            sum_exponent = g_exponent_s12[5:0] + 6'd1;
        end else begin
            sum_mantissa = plus_one[19:0];
            sum_exponent = g_exponent_s12[5:0];
        end
    end

    // Hold the segment and offset of 1 + g
    always_ff @(posedge clk) begin
        exponent_s13 <= sum_exponent;
        segment_s13 <= sum_mantissa[19:14];
        offset_s13 <= sum_mantissa[13:0];
    end

    // Read the segment of 1 / (1 + g)
    // The read uses the table and a kept segment_s13 because yosys otherwise merges the register into a ROM read
    // port. That moves the ROM into stage 13 and leaves its registers named c0, c1 and c2, without a stage suffix.
    assign {c2, c1, c0} = COEFFICIENT[64 * segment_s13 +: 64];
    assign c2_triple = C2_TRIPLE[16 * segment_s13 +: 16];

    // Form c2 times the top offset bits in radix-4 rows
    // Every reciprocal c2 is positive and below 2^14, so the rows are kept unsigned.
    always_comb begin
        for (int digit = 0; digit < 5; digit++) begin
            case (offset_s13[3 + 2 * digit +: 2])
                2'd0: c2_row[digit] = '0;
                2'd1: c2_row[digit] = 41'(c2[13:0]) << (2 * digit);
                2'd2: c2_row[digit] = 41'(c2[13:0]) << (2 * digit + 1);
                default: c2_row[digit] = 41'(c2_triple) << (2 * digit);
            endcase
        end
        c2_row[5] = offset_s13[13] ? 41'(c2[13:0]) << 10 : '0;
    end

    // Reduce the six rows to three
    assign c2_level1[0] = carry_save_sum(c2_row[0], c2_row[1], c2_row[2]);
    assign c2_level1[1] = carry_save_carry(c2_row[0], c2_row[1], c2_row[2]);
    assign c2_level1[2] = carry_save_sum(c2_row[3], c2_row[4], c2_row[5]);
    assign c2_level1[3] = carry_save_carry(c2_row[3], c2_row[4], c2_row[5]);
    assign c2_level2[0] = carry_save_sum(c2_level1[0], c2_level1[1], c2_level1[2]);
    assign c2_level2[1] = carry_save_carry(c2_level1[0], c2_level1[1], c2_level1[2]);

    // Hold the coefficients and the c2 rows
    // c0 carries half an output step (2^19 of the sum), so the last stage rounds without an increment.
    always_ff @(posedge clk) begin
        exponent_s14 <= exponent_s13;
        offset_s14 <= offset_s13;
        offset_triple_s14 <= 16'(offset_s13) * 16'd3;
        c1_s14 <= c1;
        c1_triple_s14 <= C1_TRIPLE[23 * segment_s13 +: 23];
        c0_rounded_s14 <= c0 + 28'sd32;
        c2_sum_s14 <= c2_level2[0][24:0];
        c2_carry_s14 <= c2_level2[1][24:0];
        c2_rest_s14 <= c2_level1[3][24:0];
    end

    // Resolve the c2 product and keep its top 14 bits
    assign c2_offset = c2_sum_s14 + c2_carry_s14 + c2_rest_s14;

    // Form c0 + c1 times the offset in radix-4 rows
    always_comb begin
        for (int digit = 0; digit < 7; digit++) begin
            case (offset_s14[2 * digit +: 2])
                2'd0: c1_row[digit] = '0;
                2'd1: c1_row[digit] = 41'(c1_s14) << (2 * digit);
                2'd2: c1_row[digit] = 41'(c1_s14) << (2 * digit + 1);
                default: c1_row[digit] = 41'(c1_triple_s14) << (2 * digit);
            endcase
        end
        c1_row[7] = 41'(c0_rounded_s14) << 14;
    end

    // Reduce the eight rows to two
    // The base rows stay in carry-save form and join the c2 term rows in the next stage.
    assign c1_level1[0] = carry_save_sum(c1_row[0], c1_row[1], c1_row[2]);
    assign c1_level1[1] = carry_save_carry(c1_row[0], c1_row[1], c1_row[2]);
    assign c1_level1[2] = carry_save_sum(c1_row[3], c1_row[4], c1_row[5]);
    assign c1_level1[3] = carry_save_carry(c1_row[3], c1_row[4], c1_row[5]);
    assign c1_level1[4] = c1_row[6];
    assign c1_level1[5] = c1_row[7];
    assign c1_level2[0] = carry_save_sum(c1_level1[0], c1_level1[1], c1_level1[2]);
    assign c1_level2[1] = carry_save_carry(c1_level1[0], c1_level1[1], c1_level1[2]);
    assign c1_level2[2] = carry_save_sum(c1_level1[3], c1_level1[4], c1_level1[5]);
    assign c1_level2[3] = carry_save_carry(c1_level1[3], c1_level1[4], c1_level1[5]);
    assign c1_level3[0] = carry_save_sum(c1_level2[0], c1_level2[1], c1_level2[2]);
    assign c1_level3[1] = carry_save_carry(c1_level2[0], c1_level2[1], c1_level2[2]);
    assign c1_level3[2] = c1_level2[3];

    always_ff @(posedge clk) begin
        exponent_s15 <= exponent_s14;
        offset_s15 <= offset_s14;
        offset_triple_s15 <= offset_triple_s14;
        c2_term_s15 <= c2_offset[24:11];
        base_sum_s15 <= carry_save_sum(c1_level3[0], c1_level3[1], c1_level3[2]);
        base_carry_s15 <= carry_save_carry(c1_level3[0], c1_level3[1], c1_level3[2]);
    end

    // Form the c2 term times the offset in radix-4 rows, beside the two base rows
    always_comb begin
        for (int digit = 0; digit < 7; digit++) begin
            case (c2_term_s15[2 * digit +: 2])
                2'd0: c2_term_row[digit] = '0;
                2'd1: c2_term_row[digit] = 41'(offset_s15) << (2 * digit);
                2'd2: c2_term_row[digit] = 41'(offset_s15) << (2 * digit + 1);
                default: c2_term_row[digit] = 41'(offset_triple_s15) << (2 * digit);
            endcase
        end
        c2_term_row[7] = base_sum_s15;
        c2_term_row[8] = base_carry_s15;
    end

    // Reduce the nine rows to two
    always_comb begin
        for (int group = 0; group < 3; group++) begin
            term_level1[2 * group] = carry_save_sum(c2_term_row[3 * group], c2_term_row[3 * group + 1],
                                                    c2_term_row[3 * group + 2]);
            term_level1[2 * group + 1] = carry_save_carry(c2_term_row[3 * group], c2_term_row[3 * group + 1],
                                                          c2_term_row[3 * group + 2]);
        end
    end

    assign term_level2[0] = carry_save_sum(term_level1[0], term_level1[1], term_level1[2]);
    assign term_level2[1] = carry_save_carry(term_level1[0], term_level1[1], term_level1[2]);
    assign term_level2[2] = carry_save_sum(term_level1[3], term_level1[4], term_level1[5]);
    assign term_level2[3] = carry_save_carry(term_level1[3], term_level1[4], term_level1[5]);
    assign term_level3[0] = carry_save_sum(term_level2[0], term_level2[1], term_level2[2]);
    assign term_level3[1] = carry_save_carry(term_level2[0], term_level2[1], term_level2[2]);
    assign term_level3[2] = term_level2[3];

    always_ff @(posedge clk) begin
        exponent_s16 <= exponent_s15;
        total_sum_s16 <= carry_save_sum(term_level3[0], term_level3[1], term_level3[2]);
        total_carry_s16 <= carry_save_carry(term_level3[0], term_level3[1], term_level3[2]);
    end

    // Finish the quadratic and round half to even
    // The half step is already in the sum, so a tie shows as zero in bits 19 to 14 and clears the result's LSB.
    assign total = total_sum_s16 + total_carry_s16;

    always_ff @(posedge clk) begin
        recip_s17 <= {total[40:21], total[20] & (|total[19:14])};
        exponent_s17 <= exponent_s16;
    end

endmodule
