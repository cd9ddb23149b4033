# Potential lane model

import math
from typing import NamedTuple

# Sum formats: fraction bits of each 32-bit signed sum
POTENTIAL_FRACTION = 10
INFLUENCE_FRACTION = 13
CURVATURE_FRACTION = 18

# Register fields
Q_FRACTION = 16
TSIGMA_FRACTION = 20
TSIGMA_BITS = 26
SCALE_FRACTION = 16
SCALE_BITS = 24
WEIGHT_FRACTION = 16
VOXEL_FRACTION = 12

# Internal widths
MANTISSA_FRACTION = 20
ONE = 1 << MANTISSA_FRACTION
GUARD_BITS = 6
PRODUCT_SHIFT_LIMIT = 45


class PolynomialRom(NamedTuple):
    """Piecewise-quadratic table: segment_bits select a segment, offset_bits index inside it.

    The c2 product uses only the top square_bits of the offset.
    """
    name: str
    segment_bits: int
    offset_bits: int
    square_bits: int
    c0_bits: int
    c1_bits: int
    c2_bits: int
    coefficients: tuple


class Registers(NamedTuple):
    """Raw 32-bit values of the Q, TSIGMA and SCALE registers."""
    q: int
    tsigma: int
    scale: int


DEFAULT_REGISTERS = Registers(q=0x00020000, tsigma=0x00C00000, scale=0x00008000)


def _solve3(matrix, vector):
    # Solve a 3x3 system by Gaussian elimination with partial pivoting
    rows = [list(matrix[i]) + [vector[i]] for i in range(3)]
    for col in range(3):
        pivot = max(range(col, 3), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(col + 1, 3):
            factor = rows[r][col] / rows[col][col]
            for k in range(col, 4):
                rows[r][k] -= factor * rows[col][k]
    result = [0.0, 0.0, 0.0]
    for col in (2, 1, 0):
        total = rows[col][3] - sum(rows[col][k] * result[k] for k in range(col + 1, 3))
        result[col] = total / rows[col][col]
    return result


def _fit_segment(function, start, width, points, fixed_c0):
    # Least-squares quadratic in z = offset / points over every input code of the segment
    sums = [0.0] * 5
    moments = [0.0] * 3
    for t in range(points):
        z = t / points
        value = function(start + width * z)
        if fixed_c0 is not None:
            value -= fixed_c0
        powers = (1.0, z, z * z, z ** 3, z ** 4)
        for k in range(5):
            sums[k] += powers[k]
        for k in range(3):
            moments[k] += powers[k] * value
    if fixed_c0 is None:
        matrix = [[sums[i + j] for j in range(3)] for i in range(3)]
        return _solve3(matrix, moments)
    determinant = sums[2] * sums[4] - sums[3] * sums[3]
    c1 = (moments[1] * sums[4] - moments[2] * sums[3]) / determinant
    c2 = (sums[2] * moments[2] - sums[3] * moments[1]) / determinant
    return [fixed_c0, c1, c2]


def _signed_bits(value):
    return (value if value >= 0 else ~value).bit_length() + 1


def build_rom(name, function, segment_bits, offset_bits, square_bits, c0_bits, c1_bits, c2_bits):
    """Fit and quantize one table. Segment 0 keeps c0 at the exact function value at 0."""
    scale = 1 << (MANTISSA_FRACTION + GUARD_BITS)
    segments = 1 << segment_bits
    points = 1 << offset_bits
    coefficients = []
    for segment in range(segments):
        fixed = function(0.0) if segment == 0 else None
        c0, c1, c2 = _fit_segment(function, segment / segments, 1.0 / segments, points, fixed)
        quantized = tuple(round(c * scale) for c in (c0, c1, c2))
        for value, bits in zip(quantized, (c0_bits, c1_bits, c2_bits)):
            if _signed_bits(value) > bits:
                raise ValueError(f"{name} segment {segment}: coefficient {value} needs more than {bits} bits")
        coefficients.append(quantized)
    return PolynomialRom(name, segment_bits, offset_bits, square_bits, c0_bits, c1_bits, c2_bits,
                         tuple(coefficients))


def _log2_function(f):
    return math.log2(1.0 + f)


def _exp2_function(f):
    return 2.0 ** f


def _recip_function(f):
    return 1.0 / (1.0 + f)


LOG2_ROM = build_rom("log2", _log2_function, 6, 9, 9, 27, 22, 15)
EXP2_ROM = build_rom("exp2", _exp2_function, 5, 15, 12, 28, 23, 16)
RECIP_ROM = build_rom("recip", _recip_function, 6, 14, 11, 28, 21, 15)


def round_half_even(value, bits):
    """Drop the low bits of a non-negative integer, rounding half to even."""
    if bits == 0:
        return value
    quotient = value >> bits
    remainder = value & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def evaluate_rom(rom, code):
    """Evaluate a table at an input code of segment_bits + offset_bits bits, result in Q1.20."""
    segment = code >> rom.offset_bits
    offset = code & ((1 << rom.offset_bits) - 1)
    c0, c1, c2 = rom.coefficients[segment]
    dropped = rom.offset_bits - rom.square_bits
    inner = c1 + ((c2 * (offset >> dropped)) >> rom.square_bits)
    total = c0 + ((inner * offset) >> rom.offset_bits)
    return round_half_even(total, GUARD_BITS)


def decode_registers(registers):
    """Lane copies of the registers: (a, t, s) with a = 2 - q in Q1.16 after clamping."""
    q_field = registers.q & 0x3FFFF
    if q_field >= 2 << Q_FRACTION:
        a = 0
    elif q_field < 1 << Q_FRACTION:
        a = 1 << Q_FRACTION
    else:
        a = (2 << Q_FRACTION) - q_field
    t = registers.tsigma & ((1 << TSIGMA_BITS) - 1)
    if t >> (TSIGMA_BITS - 1):
        t -= 1 << TSIGMA_BITS
    s = registers.scale & ((1 << SCALE_BITS) - 1)
    return a, t, s


def encode_registers(q, sigma, t_factor, output_shift=0):
    """Register values for q, sigma and T. The sums come out scaled by 2 ** output_shift."""
    if not 1.0 <= q <= 2.0:
        raise ValueError("q must lie in 1.0 to 2.0")
    q_field = round(q * (1 << Q_FRACTION))
    t_value = round(math.log2(t_factor * sigma * (1 << VOXEL_FRACTION)) * (1 << TSIGMA_FRACTION))
    if not -(1 << (TSIGMA_BITS - 1)) <= t_value < 1 << (TSIGMA_BITS - 1):
        raise ValueError("T sigma is outside the TSIGMA range")
    s_value = round((2.0 ** output_shift) / (2.0 * sigma * sigma) * (1 << SCALE_FRACTION))
    if s_value >= 1 << SCALE_BITS:
        raise ValueError("1 / (2 sigma^2) scaled by the output shift must be below 256")
    return Registers(q=q_field, tsigma=t_value & 0xFFFFFFFF, scale=s_value)


def _leading_zeros(value, width):
    return width - value.bit_length()


def _shift_right(value, amount):
    return 0 if amount >= PRODUCT_SHIFT_LIMIT else value >> amount


def lane_terms(diff, weight, registers=DEFAULT_REGISTERS):
    """Bit-exact lane terms (potential, influence, curvature) in the 32-bit sum formats.

    diff is the signed neighbour-minus-centre difference in Q4.12 LSBs (-65536 to 65535),
    weight the unsigned Q0.16 neighbour weight, registers the raw Q, TSIGMA and SCALE values.
    """
    a, t, s = decode_registers(registers)

    # Normalize the magnitude
    magnitude = min(abs(diff), 0xFFFF)
    zero = magnitude == 0
    leading = min(_leading_zeros(magnitude, 16), 15)
    mantissa = (magnitude << leading) & 0xFFFF
    exponent = 15 - leading

    # Form y = (2 - q) log2(u)
    log2_fraction = evaluate_rom(LOG2_ROM, mantissa & 0x7FFF)
    log2_u = (exponent << MANTISSA_FRACTION) + log2_fraction - t
    y = (a * log2_u) >> Q_FRACTION
    y_integer = y >> MANTISSA_FRACTION
    y_fraction = y & (ONE - 1)

    # Form g = 2^y
    g_mantissa = evaluate_rom(EXP2_ROM, y_fraction)
    g_exponent = y_integer
    if zero:
        g_mantissa = ONE
        g_exponent = 0

    # Add one to g
    if zero and a != 0:
        sum_mantissa = ONE
        sum_exponent = 0
    elif g_exponent >= 0:
        aligned_one = ONE >> g_exponent if g_exponent <= MANTISSA_FRACTION else 0
        total = g_mantissa + aligned_one
        if total >= 2 * ONE:
            sum_mantissa = total >> 1
            sum_exponent = g_exponent + 1
        else:
            sum_mantissa = total
            sum_exponent = g_exponent
    else:
        shift = -g_exponent
        aligned_g = g_mantissa >> shift if shift <= MANTISSA_FRACTION else 0
        sum_mantissa = ONE + aligned_g
        sum_exponent = 0

    # Form r = 1 / (1 + g) as recip * 2^-sum_exponent
    recip = evaluate_rom(RECIP_ROM, sum_mantissa - ONE)
    r_fixed = recip >> sum_exponent if sum_exponent <= MANTISSA_FRACTION else 0

    # Form h = r (q/2 + (1 - q/2) r)
    inner = ONE - (a << 3) + ((a * r_fixed) >> 17)
    h_mantissa = (recip * inner) >> MANTISSA_FRACTION

    # Normalize the weight times scale
    weight_scale = weight * s
    weight_leading = min(_leading_zeros(weight_scale, 40), 39)
    weight_mantissa = ((weight_scale << weight_leading) >> 16) & 0xFFFFFF

    # Form the difference products
    square = (mantissa * mantissa) >> 8
    potential_factor = (square * weight_mantissa) >> 24
    influence_factor = (mantissa * weight_mantissa) >> 16

    # Scale the three terms into the sum formats
    potential = _shift_right(potential_factor * recip, 48 + weight_leading + sum_exponent - 2 * exponent)
    influence = _shift_right(influence_factor * h_mantissa, 33 + weight_leading + sum_exponent - exponent)
    curvature = _shift_right(weight_mantissa * h_mantissa, 18 + weight_leading + sum_exponent)
    if diff < 0:
        influence = -influence
    return potential, influence, curvature


def reference_terms(diff, weight, registers=DEFAULT_REGISTERS):
    """Double-precision terms from the decoded registers, in LSBs of the sum formats."""
    a, t, s = decode_registers(registers)
    q = 2.0 - a / (1 << Q_FRACTION)
    d = diff / (1 << VOXEL_FRACTION)
    w = weight / (1 << WEIGHT_FRACTION)
    scale = s / (1 << SCALE_FRACTION)
    t_sigma = 2.0 ** (t / (1 << TSIGMA_FRACTION) - VOXEL_FRACTION)
    if diff == 0:
        g = 1.0 if a == 0 else 0.0
    else:
        g = (abs(d) / t_sigma) ** (2.0 - q)
    r = 1.0 / (1.0 + g)
    h = r * (r + 0.5 * q * (1.0 - r))
    potential = d * d * scale * w * r
    influence = 2.0 * d * scale * w * h
    curvature = scale * w * h
    return (potential * (1 << POTENTIAL_FRACTION),
            influence * (1 << INFLUENCE_FRACTION),
            curvature * (1 << CURVATURE_FRACTION))
