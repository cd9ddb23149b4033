Lane arithmetic
===============

Each potential lane takes one neighbour difference and its weight and returns three terms, which the accumulator
adds without further scaling. For p = 2, a difference d, u = \|d\| / (T sigma) and g = u^(2-q), the terms are

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - potential
     - w d^2 / (2 sigma^2) / (1 + g)
   * - influence
     - w (d / sigma^2) (1 + q g / 2) / (1 + g)^2
   * - curvature
     - w (1 / (2 sigma^2)) (1 + q g / 2) / (1 + g)^2

The lane forms r = 1 / (1 + g) and h = r (q/2 + (1 - q/2) r), which equals (1 + q g / 2) / (1 + g)^2 and keeps
every intermediate between 0 and 1. With s = 1 / (2 sigma^2), the terms are then w s d^2 r, 2 w s d h and w s h.

The reference model, ``model/lane.py``, defines the arithmetic to the bit. Its function
``lane_terms(diff, weight, registers)`` returns the three terms as integers in the sum formats below, and the RTL must
match it for every input. This page describes the same computation.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Voxel
     - 16-bit signed Q4.12
     - -8 to 8 - 2^-12
   * - Difference ``in_diff`` (neighbour minus centre)
     - 17-bit signed, LSB 2^-12
     - -65535 to 65535 LSB
   * - Weight ``weight``
     - 16-bit unsigned Q0.16
     - 0 to 1 - 2^-16
   * - Potential term and sum
     - 32-bit signed, LSB 2^-10
     - term below 2^26 LSB
   * - Influence term and sum
     - 32-bit signed, LSB 2^-13
     - term magnitude below 2^26 LSB
   * - Curvature term and sum
     - 32-bit signed, LSB 2^-18
     - term below 2^26 LSB

The code -65536 cannot arise as a difference of two voxels. The lane treats it as -65535.

A weight of 0 gives three terms of exactly 0 whatever the difference, so you mask a neighbour by giving it weight 0.

Parameter registers
-------------------

Software computes the three register values from q, sigma and T, and ``encode_registers(q, sigma, t_factor,
output_shift)`` in the model does the same. Bits above each field are ignored.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Value written
     - Reset value
   * - ``Q``
     - bits 17:0, unsigned Q2.16
     - round(q 2^16)
     - 0x0002_0000 (q = 2.0)
   * - ``TSIGMA``
     - bits 25:0, signed Q6.20
     - round(2^20 log2(T sigma 2^12)), that is log2 of T sigma in difference LSBs
     - 0x00C0_0000 (T sigma = 1.0)
   * - ``SCALE``
     - bits 23:0, unsigned Q8.16
     - round(2^16 2^k / (2 sigma^2)) for an output scale 2^k that you choose
     - 0x0000_8000 (sigma = 1.0, k = 0)

The lane clamps q to 1.0 to 2.0 when it loads ``Q``: a field at or above 0x2_0000 acts as q = 2.0, and a field below
0x1_0000 acts as q = 1.0. It keeps a = 2 - q as a 17-bit Q1.16 value, so the exponent 2 - q and the factors q/2 = 1 - a/2
and 1 - q/2 = a/2 are exact. Any ``TSIGMA`` value is valid, and log2(T sigma) in voxel units runs from -44 to 20.

The sums carry the factor 2^k of ``SCALE``. With k = 0 they are the real values. Because the sum formats have fixed
binary points, you get the finest resolution by choosing k so that ``SCALE`` lies between 128 and 256 (0x80_0000 to
0xFF_FFFF), and you then divide the three sums by 2^k. Every ``SCALE`` value is safe from overflow.

Each lane holds its own copy of the three fields. The copies load in the cycle in which ``param_load`` is high, which
happens only while the pipeline is empty, and a core reset returns them to the reset values above.

Datapath
--------

Every product is truncated toward minus infinity to the width given (two's complement, low bits dropped), and every
polynomial output is rounded half to even. Mantissas carry 20 fraction bits, written Q1.20.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - Normalize
     - m = \|d\| (saturated to 65535). With z leading zeros of m in 16 bits (15 for m = 0), X = m shifted left by z
       (Q1.15, 16 bits) and n = 15 - z. The zero flag is m = 0.
   * - log2
     - L = log2(X / 2^15) from the log2 table, Q0.20, 20 bits.
   * - log2(u)
     - U = n 2^20 + L - TSIGMA, signed Q7.20, 28 bits.
   * - Power
     - y = floor(a U / 2^16), signed Q7.20, 27 bits. y_i = floor(y / 2^20) (7 bits signed) and the fraction y_f has 20
       bits.
   * - exp2
     - G = 2^(y_f) from the exp2 table, Q1.20 in [1, 2), so g = G 2^(y_i).
   * - Zero difference
     - For m = 0, G = 1 and y_i = 0 (g = 1). If in addition q is below 2, the next step gives 1 + g = 1 (g = 0).
   * - One plus g
     - For y_i of 0 or more, S = G + floor(2^20 / 2^(y_i)). If S reaches 2^21, M = floor(S / 2) and e = y_i + 1, else
       M = S and e = y_i. For y_i below 0, M = 2^20 + floor(G / 2^(-y_i)) and e = 0. Then 1 + g = (M / 2^20) 2^e with
       M in Q1.20 and e from 0 to 48.
   * - Reciprocal
     - R = 2^20 / M from the reciprocal table, Q1.20 in (0.5, 1], so r = R 2^-e. The fixed-point copy is
       F = floor(R / 2^e), Q1.20.
   * - Curvature factor
     - I = 2^20 - 8 a + floor(a F / 2^17), Q1.20, for q/2 + (1 - q/2) r. H = floor(R I / 2^20), Q1.20, so h = H 2^-e.
   * - Weight
     - P = w s as a 40-bit product of the two raw fields. With k leading zeros of P in 40 bits (39 for P of 0 or 1),
       W = floor(P 2^k / 2^16), 24 bits.
   * - Difference factors
     - X2 = floor(X^2 / 2^8) (24 bits), B = floor(X2 W / 2^24) and E = floor(X W / 2^16) (24 bits each).
   * - Potential
     - floor(B R / 2^(48 + k + e - 2n))
   * - Influence
     - floor(E H / 2^(33 + k + e - n)), negated when d is negative
   * - Curvature
     - floor(W H / 2^(18 + k + e))

A shift of 45 or more gives 0, because each of the three products is below 2^45.

Polynomial tables
-----------------

Each table splits its input into a segment index (the top bits) and an offset t inside the segment. With the three
coefficients c0, c1 and c2 of the segment, held as signed integers in units of 2^-26, the table computes

* c = floor(c2 t' / 2^b), where t' is the top b bits of the offset,
* v = floor((c0 2^o + (c1 + c) t) / 2^o), where o is the number of offset bits,
* the output, v rounded half to even to 20 fraction bits (6 bits dropped).

.. list-table::
   :header-rows: 1

   * - Table
     - Function on [0, 1)
     - Input bits
     - Segments
     - Offset bits o
     - c2 offset bits b
     - c0, c1, c2 bits
   * - log2
     - log2(1 + x)
     - 15
     - 64
     - 9
     - 9
     - 27, 22, 15
   * - exp2
     - 2^x
     - 20
     - 32
     - 15
     - 12
     - 28, 23, 16
   * - reciprocal
     - 1 / (1 + x)
     - 20
     - 64
     - 14
     - 11
     - 28, 21, 15

The coefficients are fitted by least squares in double precision over every input code of the segment, in the local
variable t / 2^o, and each is then rounded to the nearest integer. In segment 0 of every table, c0 is held at the exact
function value at 0 and only c1 and c2 are fitted. Exactly 1.0 therefore maps to 1.0 in the exp2 and reciprocal tables,
so q = 2 gives g = 1 and r = 1/2 exactly, whatever the difference. ``model/gen_rom.py`` writes the tables into
``rtl/snowcap_lane_rom_pkg.sv``, and ``model/test_lane.py`` fails when that file differs from the model.

Over every input code, each table output is within 0.8 LSB of 2^-20 of the function (log2 0.59, exp2 0.76, reciprocal
0.70, rounding included).

Zero difference
---------------

No finite log2 code stands for d = 0, and the most negative code would give g(0) = 2^((2-q) y) far from 0 as q nears 2.
The zero flag is therefore set in the normalize step and forces g directly: g = 0 for q below 2 and g = 1 at q = 2. At
d = 0 the potential and influence are 0 and the curvature is w s for q below 2 and w s / 2 at q = 2.

Range of the sums
-----------------

Each term is below 2^26 LSB in magnitude for every input and every register value:

* the products B R, E H and W H are below 2^24 2^20 = 2^44, because B, E and W are 24-bit values and R and H are at most
  2^20 (H because R and I are at most 2^20);
* the shifts are at least 18, because n is at most 15 and k and e are never negative.

The sum of 26 terms is then below 26 x 2^26, about 1.74 x 10^9, which is less than 2^31, so no sum of the 26 weighted
terms can overflow 32 bits. The bound needs no limit on the parameters beyond their register fields: ``SCALE`` below 256,
weights below 1 and q clamped to 1.0 to 2.0. In real units the largest terms are a potential of 2^16, an influence of
2^13 and a curvature of 2^8 (times 2^-k).

Accuracy
--------

``model/test_lane.py`` compares the model with a double-precision evaluation of the same terms, using the values that
the registers hold (so the rounding of q, T sigma and s when they are encoded is not counted). The sweep covers q from
1.0 to 2.0 in steps of 0.05 and 1.99, five sigma and T pairs and 20 random parameter sets, each with 400 differences over
the full range (uniform and log-uniform) and random weights, 52,000 samples in all.

.. list-table::
   :header-rows: 1

   * - Term
     - Largest error beyond 1 LSB, relative to the term
     - Mean relative error, terms of 2^16 LSB and more
     - RMS error
   * - potential
     - 1.3 x 2^-20
     - 1.5 x 2^-20
     - 1.3 LSB
   * - influence
     - 5.4 x 2^-20
     - 2.5 x 2^-20
     - 3.8 LSB
   * - curvature
     - 5.1 x 2^-20
     - 1.7 x 2^-20
     - 11.9 LSB

The test fails when any term is further than 1 LSB + 2^-17 of its value from double precision, which is the error that
the lane guarantees. The 1 LSB is the final truncation. The relative part comes mainly from the 2^-20 steps of y, G, R and
H. The test also checks d = 0 at q = 1.0, 1.5, 1.99 and 2.0, the differences of largest magnitude, weight 0 and the
2^26 term bound.

Pipeline
--------

The lane is a fixed pipeline with no stalls. ``snowcap_lane_pkg`` gives its timing to the units around it.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``LANE_STAGES``
     - 20
     - Cycles from ``in_valid`` to ``out_valid`` for the same difference
   * - ``LANE_WEIGHT_DELAY``
     - 12
     - The weight for a difference is presented this many cycles after its ``in_valid`` cycle

``in_first`` and ``in_last`` travel with ``in_valid`` and come out with ``out_valid``. Outputs are registered, and they
hold undefined values in cycles without ``out_valid``. Only the valid, first and last flops and the parameter copies are
reset. Each stage group has its own clock gate, enabled by the valid bits of the stages that it loads.

The stages are cut by logic delay, so most of them hold one multiplier. A multiplier that does not fit one stage is split
into two or three partial products, which the next stage adds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Magnitude, zero flag, leading-zero count and normalize shift
   * - 2
     - log2 segment read and c2 product
   * - 3
     - log2 c1 product
   * - 4
     - log2 quadratic in one sum
   * - 5
     - Rounding and log2(u)
   * - 6
     - Two partial products of (2 - q) log2(u)
   * - 7
     - Sum into y and exp2 segment read
   * - 8
     - exp2 c2 product
   * - 9
     - exp2 quadratic as five partial sums
   * - 10
     - Sum and rounding of G. Exponent and alignment of one plus g.
   * - 11
     - One plus g and reciprocal segment read
   * - 12
     - Reciprocal c2 product
   * - 13
     - Reciprocal quadratic as five partial sums. The weight enters: three partial products of w s and two of X^2.
   * - 14
     - Sum and rounding of R. Sums of w s and X^2.
   * - 15
     - Fixed-point r and partial products of a F. Leading zeros and normalize shift of w s.
   * - 16
     - I. Three partial products each of B and E.
   * - 17
     - Partial products of R I. Sums of B and E.
   * - 18
     - Sum into H
   * - 19
     - Three partial products of each term and the output shifts
   * - 20
     - Sums and shifts, with the influence negated inside its sum

Verification
------------

Run the model test from the repository root. It prints its progress and exits non-zero on any failure::

    python3 model/test_lane.py

The lane unit bench drives the vectors in ``tests/cases/lane/lane_vectors.hex``, which ``model/gen_lane_vectors.py``
writes from the model. They cover random differences over the full range, d = 0, the largest differences, q = 1.0, 1.5,
1.99 and 2.0, register fields outside their range with junk in the unused bits, weight 0, back-to-back samples and gaps,
a reset with samples in flight, the reset values of the parameters, and negative differences whose influence product
ends in ones down to the output shift, where the negation's correction term decides the result. The bench checks every term, the first and last
flags and the exact latency, and ends with the line ``N passed, N failed``::

    python3 model/gen_lane_vectors.py
    verilator --binary --timing -Wno-fatal --top-module snowcap_lane_tb -Mdir build/lane/verilator \
        rtl/snowcap_lane_rom_pkg.sv rtl/snowcap_lane_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/snowcap_clock_gate.sv \
        rtl/snowcap_lane_log2.sv rtl/snowcap_lane_exp2.sv rtl/snowcap_lane_recip.sv rtl/snowcap_lane_curvature.sv \
        rtl/snowcap_lane_weight.sv rtl/snowcap_lane_products.sv rtl/snowcap_lane.sv tests/lane/snowcap_lane_tb.sv
    build/lane/verilator/Vsnowcap_lane_tb

Note that Verilator 5 evaluates a product of two variables of 16 bits or fewer in a signed C++ ``int``, which overflows
for two full 16-bit operands. The RTL keeps the squared mantissa inside a 21-bit word for this reason. Keep the same
pattern in new RTL that squares or multiplies two full 16-bit values.
