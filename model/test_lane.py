#!/usr/bin/env python3
# Lane model tests

import math
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lane

# Error bounds, in LSBs of the sum format: a truncation LSB plus a relative part
ABSOLUTE_BOUND = 1.0
RELATIVE_BOUND = 2.0 ** -17
TABLE_BOUND = 0.8

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL: {message}")


def table_errors():
    # Compare every input code of each table with the function, in output LSBs
    cases = (
        (lane.LOG2_ROM, lane._log2_function),
        (lane.EXP2_ROM, lane._exp2_function),
        (lane.RECIP_ROM, lane._recip_function),
    )
    for rom, function in cases:
        bits = rom.segment_bits + rom.offset_bits
        worst = 0.0
        for code in range(1 << bits):
            exact = function(code / (1 << bits)) * lane.ONE
            worst = max(worst, abs(lane.evaluate_rom(rom, code) - exact))
        print(f"{rom.name} table: {1 << rom.segment_bits} segments, worst error {worst:.3f} LSB of 2^-20")
        check(worst <= TABLE_BOUND, f"{rom.name} table error {worst:.3f} LSB exceeds {TABLE_BOUND}")


def parameter_grid(generator):
    # q from 1.0 to 2.0 in steps of 0.05 and at 1.99, with several sigma and T
    q_values = [1.0 + step / 20 for step in range(21)] + [1.99]
    scales = ((1.0, 1.0), (0.05, 0.1), (0.3, 0.02), (4.0, 8.0), (0.01, 1.0))
    grid = []
    for q in q_values:
        for sigma, t_factor in scales:
            grid.append((q, sigma, t_factor))
    for _ in range(20):
        grid.append((generator.uniform(1.0, 2.0), 2.0 ** generator.uniform(-6, 3), 2.0 ** generator.uniform(-6, 4)))
    return grid


def output_shift(sigma):
    # Pick the largest shift that keeps SCALE below 256
    shift = 0
    while (2.0 ** shift) / (2.0 * sigma * sigma) >= 256.0:
        shift -= 1
    while (2.0 ** (shift + 1)) / (2.0 * sigma * sigma) < 256.0:
        shift += 1
    return shift


def differences(generator, count):
    values = [1, -1, 2, 3, 0xFFFF, -0xFFFF, 0x8000, -0x7FFF]
    while len(values) < count:
        if generator.random() < 0.5:
            values.append(generator.randint(-0xFFFF, 0xFFFF) or 1)
        else:
            values.append(generator.choice((1, -1)) * int(2.0 ** generator.uniform(0, 16)))
    return values


def error_sweep(generator):
    # Error against double precision over q, the full difference range and random weights
    names = ("potential", "influence", "curvature")
    worst_excess = [0.0, 0.0, 0.0]
    worst_absolute = [0.0, 0.0, 0.0]
    squares = [0.0, 0.0, 0.0]
    relative_total = [0.0, 0.0, 0.0]
    relative_count = [0, 0, 0]
    count = 0
    grid = parameter_grid(generator)
    for index, (q, sigma, t_factor) in enumerate(grid):
        registers = lane.encode_registers(q, sigma, t_factor, output_shift(sigma))
        for diff in differences(generator, 400):
            weight = generator.randint(1, 0xFFFF)
            model = lane.lane_terms(diff, weight, registers)
            reference = lane.reference_terms(diff, weight, registers)
            for term in range(3):
                error = abs(model[term] - reference[term])
                bound = ABSOLUTE_BOUND + RELATIVE_BOUND * abs(reference[term])
                if error > bound:
                    check(False, f"{names[term]} q={q:.4f} sigma={sigma:.4g} T={t_factor:.4g} d={diff} w={weight}: "
                                 f"{model[term]} against {reference[term]:.3f}")
                worst_absolute[term] = max(worst_absolute[term], error)
                excess = max(0.0, error - ABSOLUTE_BOUND) / max(abs(reference[term]), 1.0)
                worst_excess[term] = max(worst_excess[term], excess)
                squares[term] += error * error
                if abs(reference[term]) >= 2.0 ** 16:
                    relative_total[term] += error / abs(reference[term])
                    relative_count[term] += 1
            count += 1
        if (index + 1) % 25 == 0:
            print(f"error sweep: {index + 1} of {len(grid)} parameter sets")
    print(f"error sweep: {count} samples over {len(grid)} parameter sets")
    for term in range(3):
        rms = math.sqrt(squares[term] / count)
        mean_relative = relative_total[term] / max(relative_count[term], 1)
        print(f"  {names[term]}: worst {worst_absolute[term]:.2f} LSB, rms {rms:.2f} LSB, "
              f"worst beyond 1 LSB {worst_excess[term] * 2 ** 20:.2f} x 2^-20 of the value, "
              f"mean relative {mean_relative * 2 ** 20:.2f} x 2^-20 for values of 2^16 LSB and more")


def zero_difference():
    # A zero difference gives g = 0 below q = 2 and g = 1 at q = 2
    for q in (1.0, 1.5, 1.99, 2.0):
        registers = lane.encode_registers(q, 1.0, 1.0)
        potential, influence, curvature = lane.lane_terms(0, 0xFFFF, registers)
        factor = 0.5 if q == 2.0 else 1.0
        expected = 0.5 * (0xFFFF / 65536.0) * factor * (1 << lane.CURVATURE_FRACTION)
        print(f"d = 0 at q = {q}: curvature {curvature}, expected {expected:.2f}")
        check(potential == 0 and influence == 0, f"d = 0 at q = {q} gives potential {potential}, influence {influence}")
        check(abs(curvature - expected) <= ABSOLUTE_BOUND, f"d = 0 at q = {q} gives curvature {curvature}")


def largest_differences():
    # The extremes of the difference, and the code -65536 that saturates to -65535
    for q in (1.0, 1.5, 1.99, 2.0):
        registers = lane.encode_registers(q, 1.0, 1.0)
        for diff in (0xFFFF, -0xFFFF):
            model = lane.lane_terms(diff, 0xFFFF, registers)
            reference = lane.reference_terms(diff, 0xFFFF, registers)
            print(f"d = {diff} at q = {q}: {model}")
            for term in range(3):
                check(abs(model[term] - reference[term]) <= ABSOLUTE_BOUND + RELATIVE_BOUND * abs(reference[term]),
                      f"d = {diff} at q = {q}: term {term} is {model[term]}, reference {reference[term]:.3f}")
        check(lane.lane_terms(-0x10000, 0xFFFF, registers) == lane.lane_terms(-0xFFFF, 0xFFFF, registers),
              f"d = -65536 does not saturate at q = {q}")


def masked_and_ranges(generator):
    # A zero weight adds exactly zero, and no term reaches 2^26
    limit = 1 << 26
    registers = lane.Registers(0x00010000, 0x02000000, 0x00FFFFFF)
    for diff in differences(generator, 200):
        check(lane.lane_terms(diff, 0, registers) == (0, 0, 0), f"weight 0 at d = {diff} is not zero")
    largest = [0, 0, 0]
    for q_field in (0x10000, 0x18000, 0x1FFFF, 0x20000):
        for t_value in (0x02000000, 0x00000000, 0x01FFFFFF):
            registers = lane.Registers(q_field, t_value, 0x00FFFFFF)
            for diff in (1, -1, 0, 0xFFFF, -0xFFFF, 0x100, -0x3000):
                terms = lane.lane_terms(diff, 0xFFFF, registers)
                for term in range(3):
                    largest[term] = max(largest[term], abs(terms[term]))
    print(f"largest terms at full scale: {largest}, limit {limit}")
    check(max(largest) < limit, "a term reaches 2^26, so 26 terms could overflow 32 bits")


def register_encoding():
    # Encoding and decoding agree with the formulas
    registers = lane.encode_registers(1.5, 0.25, 2.0, 3)
    a, t, s = lane.decode_registers(registers)
    check(a == 0x8000, f"2 - q for q = 1.5 decodes as {a:#x}")
    check(t == round(math.log2(0.5 * 4096) * (1 << 20)), f"TSIGMA for T sigma = 0.5 decodes as {t}")
    check(s == round(8.0 / (2 * 0.0625) * 65536), f"SCALE decodes as {s}")
    check(lane.decode_registers(lane.DEFAULT_REGISTERS) == (0, 12 << 20, 0x8000), "reset values decode wrongly")
    print(f"register encoding: Q {registers.q:#010x} TSIGMA {registers.tsigma:#010x} SCALE {registers.scale:#010x}")


def rom_package():
    # The committed ROM package matches the model's tables
    script = Path(__file__).resolve().parent / "gen_rom.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    print(result.stdout.strip())
    check(result.returncode == 0, "rtl/snowcap_lane_rom_pkg.sv is stale")


def main():
    generator = random.Random(7)
    print("register encoding")
    register_encoding()
    print("ROM package")
    rom_package()
    print("table errors")
    table_errors()
    print("zero difference")
    zero_difference()
    print("largest differences")
    largest_differences()
    print("masked neighbours and term range")
    masked_and_ranges(generator)
    print("error against double precision")
    error_sweep(generator)
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("all lane model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
