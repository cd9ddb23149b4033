#!/usr/bin/env python3
# Lane unit bench vector generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lane

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "tests" / "cases" / "lane" / "lane_vectors.hex"

SAMPLE = 0
LOAD = 1
RESET = 2
END = 15
LARGEST = 0xFFFF


def record(kind, gap=0, first=0, last=0, diff=0, weight=0, words=(0, 0, 0)):
    # Pack one record as 37 hex digits: kind, gap, flags, diff, weight and three 32-bit words
    flags = (first << 1) | last
    fields = f"{kind:01x}{gap:02x}{flags:01x}{diff & 0x1FFFF:05x}{weight:04x}"
    return fields + "".join(f"{word & 0xFFFFFFFF:08x}" for word in words)


def influence_product(diff, weight, registers):
    # Take the influence product and its shift from the model's own shift step
    calls = []
    shift_right = lane._shift_right

    def record_call(value, amount):
        calls.append((value, amount))
        return shift_right(value, amount)

    lane._shift_right = record_call
    try:
        lane.lane_terms(diff, weight, registers)
    finally:
        lane._shift_right = shift_right
    if len(calls) != 3:
        raise RuntimeError(f"lane_terms shifted {len(calls)} products, expected 3")
    return calls[1]


def ends_in_ones(diff, weight, registers):
    # A shift of 46 bits or more clears the term whatever the correction
    product, shift = influence_product(diff, weight, registers)
    return diff < 0 and shift < 46 and (product + 1) % (1 << shift) == 0


def normalized_weight(weight, scale):
    weight_scale = weight * scale
    leading = min(40 - weight_scale.bit_length(), 39)
    return ((weight_scale << leading) >> 16) & 0xFFFFFF, leading


def ones_weights(diff, registers):
    """Weights for which the influence product of a negative difference ends in ones down to its shift.

    Only these products show a negated sum that adds 1 in place of 2, because the sum then borrows from the kept bits.
    """
    _, _, scale = lane.decode_registers(registers)
    if diff >= 0 or scale == 0:
        return []
    magnitude = min(abs(diff), 0xFFFF)
    mantissa = (magnitude << min(16 - magnitude.bit_length(), 15)) & 0xFFFF

    def band_factor(weight):
        return (mantissa * normalized_weight(weight, scale)[0]) >> 16

    # Recover the h factor from one product
    reference = 0xFFFF
    reference_leading = normalized_weight(reference, scale)[1]
    product, reference_shift = influence_product(diff, reference, registers)
    factor = band_factor(reference)
    h_factor = product // factor
    if h_factor * factor != product:
        raise RuntimeError(f"influence product {product} of diff {diff} is not a multiple of {factor}")
    if h_factor % 2 == 0:
        return []

    # Solve each band of weights that share a leading-zero count
    found = []
    for leading in range(40):
        low = max(1, -(-(1 << (39 - leading)) // scale))
        high = min(0xFFFF, -(-(1 << (40 - leading)) // scale) - 1)
        shift = reference_shift - reference_leading + leading
        if low > high or shift >= 46:
            continue
        modulus = 1 << shift
        target = -pow(h_factor, -1, modulus) % modulus
        wanted = band_factor(low) + (target - band_factor(low)) % modulus
        while wanted <= band_factor(high):
            first, last = low, high
            while first < last:
                middle = (first + last) // 2
                if band_factor(middle) < wanted:
                    first = middle + 1
                else:
                    last = middle
            while first <= high and band_factor(first) == wanted:
                found.append(first)
                first += 1
            wanted += modulus

    # Confirm every weight on the model
    found.sort()
    for weight in found:
        if not ends_in_ones(diff, weight, registers):
            raise RuntimeError(f"diff {diff} weight {weight:#06x} does not give a product ending in ones")
    return found


def parameter_sets(generator):
    # Named sets first, then random ones with junk in the unused register bits
    sets = []
    for q in (1.0, 1.5, 1.99, 2.0):
        sets.append((f"q={q} sigma=1 T=1", lane.encode_registers(q, 1.0, 1.0)))
    sets.append(("q=1.2 sigma=0.05 T=0.1", lane.encode_registers(1.2, 0.05, 0.1)))
    sets.append(("q=1.0 sigma=0.3 T=0.02 shift=5", lane.encode_registers(1.0, 0.3, 0.02, 5)))
    sets.append(("q=1.99 sigma=4 T=8 shift=12", lane.encode_registers(1.99, 4.0, 8.0, 12)))
    sets.append(("q field above 2.0", lane.Registers(0x0003FFFF, 0x00A00000, 0x00FFFFFF)))
    sets.append(("q field below 1.0", lane.Registers(0x00008000, 0x01F00000, 0x00001234)))
    sets.append(("TSIGMA at its bottom", lane.Registers(0x00018000, 0x02000000, 0x00800000)))
    sets.append(("TSIGMA at its top", lane.Registers(0x0001C000, 0x01FFFFFF, 0x00FFFFFF)))
    for index in range(4):
        q = generator.uniform(1.0, 2.0)
        sigma = 2.0 ** generator.uniform(-6, 3)
        t_factor = 2.0 ** generator.uniform(-6, 4)
        shift = 0
        while (2.0 ** (shift + 1)) / (2.0 * sigma * sigma) < 256 and shift < 40:
            shift += 1
        registers = lane.encode_registers(q, sigma, t_factor, shift)
        junk = generator.getrandbits(6) << 26
        registers = lane.Registers(registers.q | (generator.getrandbits(14) << 18),
                                   registers.tsigma & 0x3FFFFFF | junk,
                                   registers.scale | (generator.getrandbits(8) << 24))
        sets.append((f"random set {index} q={q:.4f}", registers))
    return sets


def ones_sets():
    # Large scales and T sigma keep the output shift short, so that few low bits must be ones. q = 2.0 is left out
    # because h is then exactly 1 and no product is odd.
    return (
        ("q=1.0 sigma=4 T=8 shift=12", lane.encode_registers(1.0, 4.0, 8.0, 12)),
        ("q=1.3 sigma=2.1 T=16 shift=11", lane.encode_registers(1.3, 2.1, 16.0, 11)),
        ("q=1.7 sigma=0.75 T=32 shift=7", lane.encode_registers(1.7, 0.75, 32.0, 7)),
        ("q=1.99 sigma=1 T=1 shift=8", lane.encode_registers(1.99, 1.0, 1.0, 8)),
    )


def ones_samples(generator, registers, count):
    # Draw negative differences until enough of them have a weight that sets the low product bits
    samples = []
    for _ in range(200 * count):
        if generator.random() < 0.5:
            diff = -generator.randint(1, 65536)
        else:
            diff = -int(2.0 ** generator.uniform(8, 16))
        found = ones_weights(diff, registers)
        if found and all(diff != chosen for chosen, _ in samples):
            samples.append((diff, generator.choice(found)))
        if len(samples) == count:
            return samples
    raise RuntimeError(f"only {len(samples)} of {count} differences found with a product ending in ones")


def differences(generator, count):
    # Edge values, then uniform and log-uniform differences
    values = [0, 0, 1, -1, 2, -2, LARGEST, -LARGEST, -65536, 0x8000, -0x8000, 0x7FFF]
    while len(values) < count:
        if generator.random() < 0.5:
            values.append(generator.randint(-65536, LARGEST))
        else:
            values.append(generator.choice((1, -1)) * int(2.0 ** generator.uniform(0, 16)))
    return values


def weights(generator, count):
    # Masked, full-scale and random weights
    values = []
    for _ in range(count):
        pick = generator.random()
        if pick < 0.1:
            values.append(0)
        elif pick < 0.15:
            values.append(0xFFFF)
        elif pick < 0.2:
            values.append(generator.randint(1, 15))
        else:
            values.append(generator.randint(0, 0xFFFF))
    return values


def gaps(generator, count):
    # Mostly back-to-back, with short and long gaps
    values = []
    for _ in range(count):
        pick = generator.random()
        if pick < 0.6:
            values.append(0)
        elif pick < 0.9:
            values.append(generator.randint(1, 3))
        else:
            values.append(generator.randint(4, 40))
    return values


def main():
    parser = argparse.ArgumentParser(description="Write the lane unit bench vectors")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--samples", type=int, default=400, help="samples for each parameter set")
    parser.add_argument("--ones", type=int, default=12, help="samples for each set with the product ending in ones")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    lines = [f"// Generated by model/gen_lane_vectors.py --seed {arguments.seed} --samples {arguments.samples} "
             f"--ones {arguments.ones}. Do not edit."]
    total = 0

    # Negative differences whose influence product ends in ones. They come first, because the reset at the end
    # drops the samples still in flight.
    ones_generator = random.Random(arguments.seed + 1)
    for name, registers in ones_sets():
        lines.append(f"// {name}, influence products ending in ones")
        lines.append(record(LOAD, words=registers))
        samples = ones_samples(ones_generator, registers, arguments.ones)
        for diff, weight in samples:
            terms = lane.lane_terms(diff, weight, registers)
            lines.append(record(SAMPLE, ones_generator.choice((0, 0, 1)), ones_generator.getrandbits(1),
                                ones_generator.getrandbits(1), diff, weight, terms))
            total += 1
        print(f"{name}: {len(samples)} samples with the influence product ending in ones")

    for name, registers in parameter_sets(generator):
        lines.append(f"// {name}")
        lines.append(record(LOAD, words=registers))
        for diff, weight, gap in zip(differences(generator, arguments.samples),
                                     weights(generator, arguments.samples),
                                     gaps(generator, arguments.samples)):
            potential, influence, curvature = lane.lane_terms(diff, weight, registers)
            lines.append(record(SAMPLE, gap, generator.getrandbits(1), generator.getrandbits(1), diff, weight,
                                (potential, influence, curvature)))
            total += 1
        print(f"{name}: {arguments.samples} samples")

    # Reset with samples in flight, then run on the reset values of the parameters
    registers = lane.DEFAULT_REGISTERS
    for diff in (100, -200, 300):
        lines.append(record(SAMPLE, 0, 0, 0, diff, 0x4000, lane.lane_terms(diff, 0x4000, registers)))
    lines.append("// reset in flight, then the parameter reset values")
    lines.append(record(RESET))
    for diff, weight, gap in zip(differences(generator, 50), weights(generator, 50), gaps(generator, 50)):
        lines.append(record(SAMPLE, gap, generator.getrandbits(1), generator.getrandbits(1), diff, weight,
                            lane.lane_terms(diff, weight, registers)))
        total += 1
    lines.append(record(END))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {total} samples to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
