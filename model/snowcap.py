# SNOWCAP-MRF top-level model

import argparse
import sys
from typing import NamedTuple

import lane

SIDE = 32
SLICE_WORDS = 256
MAX_DEPTH = 512
STREAM_MODULO = 4096
TAG_MODULO = 256
WEIGHT_SETS = 18
WORDS_PER_SET = 7
WEIGHT_WORDS = 128
NEIGHBOURS = tuple((dz, dy, dx)
                   for dz in (-1, 0, 1)
                   for dy in (-1, 0, 1)
                   for dx in (-1, 0, 1)
                   if (dz, dy, dx) != (0, 0, 0))

# Register addresses
CONTROL = 0x00
STATUS = 0x01
LAST_Z = 0x02
Q = 0x03
TSIGMA = 0x04
SCALE = 0x05
WADDR = 0x10
WDATA_LO = 0x11
WDATA_HI = 0x12
CFG_STATUS = 0x13

CORE_REGISTERS = (CONTROL, STATUS, LAST_Z, Q, TSIGMA, SCALE)
CFG_REGISTERS = (WADDR, WDATA_LO, WDATA_HI, CFG_STATUS)

# Bits that read back, and reset values
REGISTER_MASK = {
    CONTROL: 0x1,
    STATUS: 0x3,
    LAST_Z: 0x1FF,
    Q: (1 << 18) - 1,
    TSIGMA: (1 << lane.TSIGMA_BITS) - 1,
    SCALE: (1 << lane.SCALE_BITS) - 1,
    WADDR: 0x7F,
    WDATA_LO: 0xFFFFFFFF,
    WDATA_HI: 0xFFFFFFFF,
    CFG_STATUS: 0x1,
}
RESET_VALUE = {
    CONTROL: 0,
    STATUS: 0x1,
    LAST_Z: MAX_DEPTH - 1,
    Q: lane.DEFAULT_REGISTERS.q,
    TSIGMA: lane.DEFAULT_REGISTERS.tsigma,
    SCALE: lane.DEFAULT_REGISTERS.scale,
    WADDR: 0,
    WDATA_LO: 0,
    WDATA_HI: 0,
    CFG_STATUS: 1,
}

# Voxel data patterns, selected by the top four bits of a slice key
PATTERN_SCALED = 0
PATTERN_FULL = 1
PATTERN_EXTREME = 2
PATTERN_FLAT = 3
PATTERN_SMALL = 4

MASK32 = 0xFFFFFFFF


class Result(NamedTuple):
    tag: int
    potential: int
    influence: int
    curvature: int

    def word(self):
        """104-bit result row: tag, potential, influence, curvature."""
        return ((self.tag << 96)
                | ((self.potential & MASK32) << 64)
                | ((self.influence & MASK32) << 32)
                | (self.curvature & MASK32))


def mix(key, x, y, z):
    """32-bit hash of a slice key and a voxel position, computed the same way by the testbench."""
    h = ((key * 0x9E3779B1) ^ ((z << 10) | (y << 5) | x)) & MASK32
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK32
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK32
    h ^= h >> 16
    return h


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def voxel_value(key, x, y, z):
    """Signed Q4.12 voxel of the slice with this key."""
    pattern = (key >> 12) & 0xF
    h = mix(key, x, y, z)
    if pattern == PATTERN_SCALED:
        return signed16(h) >> ((h >> 16) & 0xF)
    if pattern == PATTERN_FULL:
        return signed16(h)
    if pattern == PATTERN_EXTREME:
        return 0x7FFF if (x + y + z) & 1 else -0x8000
    if pattern == PATTERN_FLAT:
        return signed16((key & 0xFFF) << 4)
    if pattern == PATTERN_SMALL:
        return (h & 0x1F) - 16
    raise ValueError(f"unknown voxel pattern {pattern}")


def slice_words(key, z):
    """The 256 beats of one slice as the DMA sends them."""
    words = []
    for word in range(SLICE_WORDS):
        y = word // 8
        x0 = 4 * (word % 8)
        value = 0
        for k in range(4):
            value |= (voxel_value(key, x0 + k, y, z) & 0xFFFF) << (16 * k)
        words.append(value)
    return words


def pack_index(weight_set, x, y, z):
    return ((weight_set & 0x1F) << 19) | ((z & 0x1FF) << 10) | ((y & 0x1F) << 5) | (x & 0x1F)


def unpack_index(index):
    return (index >> 19) & 0x1F, index & 0x1F, (index >> 5) & 0x1F, (index >> 10) & 0x1FF


def colour(x, y, z):
    return (x + y + z) & 1


def set_words(weights):
    """The seven table words of one set of 26 weights."""
    if len(weights) != len(NEIGHBOURS):
        raise ValueError("a weight set holds 26 weights")
    words = [0] * WORDS_PER_SET
    for n, weight in enumerate(weights):
        if not 0 <= weight <= 0xFFFF:
            raise ValueError(f"weight {weight} is outside 16 bits")
        words[n // 4] |= weight << (16 * (n % 4))
    return words


def check_sum(value, name):
    if not -(1 << 31) <= value < (1 << 31):
        raise OverflowError(f"{name} sum {value} does not fit 32 bits")
    return value


class Slice(NamedTuple):
    key: int
    z: int


class Block:
    """State of the block as seen at its ports. Timing is left to the testbench."""

    def __init__(self):
        self.weights = [None] * WEIGHT_WORDS
        self.cfg = {}
        self.reset_cfg()
        self.reset_core()

    # Resets
    def reset_core(self):
        self.core = {address: RESET_VALUE[address] for address in CORE_REGISTERS}
        self.stream = []
        self.last_colour = None
        self.base = 0
        self.depth = None
        self.last_z_in_pass = None
        self.accepted = 0
        self.cfg[CFG_STATUS] = 1

    def reset_cfg(self):
        for address in CFG_REGISTERS:
            self.cfg[address] = RESET_VALUE[address]

    # Configuration port
    def write(self, address, value):
        value &= MASK32
        if address == CONTROL:
            self.core[CONTROL] = value & REGISTER_MASK[CONTROL]
        elif address == STATUS:
            if value & 0x2:
                self.core[STATUS] &= ~0x2
        elif address in (LAST_Z, Q, TSIGMA, SCALE):
            self.core[address] = value & REGISTER_MASK[address]
        elif address in (WADDR, WDATA_LO):
            self.cfg[address] = value & REGISTER_MASK[address]
        elif address == WDATA_HI:
            self.cfg[WDATA_HI] = value
            self.weights[self.cfg[WADDR]] = (value << 32) | self.cfg[WDATA_LO]
            self.cfg[WADDR] = (self.cfg[WADDR] + 1) % WEIGHT_WORDS
        elif address == CFG_STATUS:
            if value & 0x1:
                self.cfg[CFG_STATUS] = 0

    def read(self, address):
        if address in self.core:
            return self.core[address]
        if address in self.cfg:
            return self.cfg[address]
        return 0

    def load_set(self, weight_set, weights):
        """Register writes that load one weight set, applied to the model."""
        writes = [(WADDR, WORDS_PER_SET * weight_set)]
        for word in set_words(weights):
            writes.append((WDATA_LO, word & MASK32))
            writes.append((WDATA_HI, word >> 32))
        for address, value in writes:
            self.write(address, value)
        return writes

    def registers(self):
        return lane.Registers(q=self.core[Q], tsigma=self.core[TSIGMA], scale=self.core[SCALE])

    # Slice stream
    def add_slice(self, key, z):
        """Append the next slice of the DMA stream, returning its stream position since the core reset."""
        self.stream.append(Slice(key, z))
        return len(self.stream) - 1

    def weight(self, weight_set, neighbour):
        if weight_set >= WEIGHT_SETS:
            return 0
        word = self.weights[WORDS_PER_SET * weight_set + neighbour // 4]
        if word is None:
            raise ValueError(f"set {weight_set} is used before it is loaded")
        return (word >> (16 * (neighbour % 4))) & 0xFFFF

    # Voxel issue
    def locate(self, index):
        """Stream position of an index, as if it were accepted next: (position, depth, new pass)."""
        _, x, y, z = unpack_index(index)
        new_pass = self.last_colour is None or colour(x, y, z) != self.last_colour
        if self.last_colour is None:
            base, depth = 0, self.core[LAST_Z] + 1
        elif new_pass:
            base, depth = self.base + self.depth, self.core[LAST_Z] + 1
        else:
            base, depth = self.base, self.depth
        return base + z, depth, new_pass

    def needs(self, index):
        """Highest stream position that must be resident before the index can be accepted."""
        position, depth, _ = self.locate(index)
        _, _, _, z = unpack_index(index)
        return position if z == depth - 1 else position + 1

    def accept(self, index):
        weight_set, x, y, z = unpack_index(index)
        position, depth, new_pass = self.locate(index)
        if z >= depth:
            raise ValueError(f"z = {z} is beyond the latched depth {depth}")
        if not new_pass and z < self.last_z_in_pass:
            raise ValueError(f"z steps back from {self.last_z_in_pass} to {z} within a pass")
        if new_pass and self.last_colour is not None:
            self.base += self.depth
        if new_pass:
            self.depth = depth
        self.last_colour = colour(x, y, z)
        self.last_z_in_pass = z

        tag = self.accepted % TAG_MODULO
        self.accepted += 1
        if weight_set >= WEIGHT_SETS:
            self.core[STATUS] |= 0x2
            return Result(tag, 0, 0, 0), position

        centre = self.voxel(position, x, y, z)
        registers = self.registers()
        sums = [0, 0, 0]
        for n, (dz, dy, dx) in enumerate(NEIGHBOURS):
            nx, ny, nz = x + dx, y + dy, z + dz
            if not (0 <= nx < SIDE and 0 <= ny < SIDE and 0 <= nz < depth):
                continue
            diff = self.voxel(position + dz, nx, ny, nz) - centre
            terms = lane.lane_terms(diff, self.weight(weight_set, n), registers)
            for k in range(3):
                sums[k] += terms[k]
        potential = check_sum(sums[0], "potential")
        influence = check_sum(sums[1], "influence")
        curvature = check_sum(sums[2], "curvature")
        return Result(tag, potential, influence, curvature), position

    def voxel(self, position, x, y, z):
        if position >= len(self.stream):
            raise ValueError(f"stream position {position} has not been sent")
        entry = self.stream[position]
        if entry.z != z:
            raise ValueError(f"stream position {position} holds z = {entry.z}, not {z}")
        return voxel_value(entry.key, x, y, z)


# Self-check
def self_check(verbose=True):
    failures = []

    def expect(condition, message):
        if verbose:
            print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Neighbour order and weight layout
    expect(NEIGHBOURS[0] == (-1, -1, -1) and NEIGHBOURS[12] == (0, 0, -1) and NEIGHBOURS[13] == (0, 0, 1),
           "neighbour order is raster (dz, dy, dx) without the centre")
    words = set_words(list(range(1, 27)))
    expect(words[0] == 0x0004000300020001 and words[6] == 0x1A0019, "weight n sits in word n / 4 at bits 16 (n mod 4)")

    # Beat layout
    beats = slice_words(0x1234, 5)
    expect(signed16(beats[9] >> 16) == voxel_value(0x1234, 5, 1, 5), "beat 9 carries y = 1, x = 5 in bits 31:16")

    # Passes at DEPTH = 1: every colour change starts a pass, so S steps by one
    block = Block()
    block.write(LAST_Z, 0)
    block.load_set(0, [0x4000] * 26)
    positions = []
    for pass_number in range(3):
        block.add_slice(pass_number, 0)
    for pass_number in range(3):
        _, position = block.accept(pack_index(0, pass_number % 2, 0, 0))
        positions.append(position)
    expect(positions == [0, 1, 2], "DEPTH = 1 passes step the stream by one slice")

    # Latched depth: LAST_Z written within a pass applies from the next pass
    block = Block()
    block.write(LAST_Z, 2)
    block.load_set(0, [0x4000] * 26)
    for z in range(3):
        block.add_slice(1, z)
    block.accept(pack_index(0, 0, 0, 0))
    block.write(LAST_Z, 4)
    _, position = block.accept(pack_index(0, 0, 0, 2))
    expect(position == 2, "LAST_Z written in a pass leaves the latched depth alone")
    for z in range(5):
        block.add_slice(2, z)
    _, position = block.accept(pack_index(0, 1, 0, 4))
    expect(position == 7 and block.depth == 5, "the next pass latches the new depth")

    # Skipped slices keep stream numbers
    block = Block()
    block.write(LAST_Z, 9)
    block.load_set(0, [0x4000] * 26)
    for z in range(10):
        block.add_slice(3, z)
    _, first = block.accept(pack_index(0, 0, 0, 1))
    _, second = block.accept(pack_index(0, 0, 0, 9))
    expect((first, second) == (1, 9), "a jump from z = 1 to z = 9 reads stream positions 1 and 9")

    # Masked neighbours and reserved sets
    block = Block()
    block.write(LAST_Z, 0)
    block.load_set(0, [0xFFFF] * 26)
    block.add_slice(PATTERN_EXTREME << 12, 0)
    result, _ = block.accept(pack_index(0, 0, 0, 0))
    corner = sum(lane.lane_terms(voxel_value(PATTERN_EXTREME << 12, dx, dy, 0) - voxel_value(PATTERN_EXTREME << 12, 0, 0, 0),
                                 0xFFFF)[0]
                 for dy in (0, 1) for dx in (0, 1) if (dx, dy) != (0, 0))
    expect(result.potential == corner, "a corner voxel at DEPTH = 1 sums exactly its three in-plane neighbours")
    result, _ = block.accept(pack_index(18, 1, 0, 0))
    expect(result[1:] == (0, 0, 0) and block.read(STATUS) & 0x2, "a reserved set gives zero sums and SET_ERROR")
    block.write(STATUS, 0x2)
    expect(block.read(STATUS) & 0x2 == 0, "STATUS.SET_ERROR clears on a write of one")

    # Sums against double precision
    block = Block()
    block.write(LAST_Z, 2)
    registers = lane.encode_registers(1.4, 0.5, 1.5)
    block.write(Q, registers.q)
    block.write(TSIGMA, registers.tsigma)
    block.write(SCALE, registers.scale)
    block.load_set(1, [0x8000 + 997 * n for n in range(26)])
    for z in range(3):
        block.add_slice(PATTERN_SCALED << 12 | 7, z)
    worst = 0.0
    for y in range(0, 32, 5):
        for x in range(y % 2, 32, 6):
            index = pack_index(1, x, y, 1)
            if colour(x, y, 1) != 1:
                continue
            result, position = block.accept(index)
            reference = [0.0, 0.0, 0.0]
            centre = block.voxel(position, x, y, 1)
            for n, (dz, dy, dx) in enumerate(NEIGHBOURS):
                if 0 <= x + dx < SIDE and 0 <= y + dy < SIDE:
                    diff = block.voxel(position + dz, x + dx, y + dy, 1 + dz) - centre
                    terms = lane.reference_terms(diff, block.weight(1, n), block.registers())
                    reference = [a + b for a, b in zip(reference, terms)]
            for got, want in zip(result[1:], reference):
                worst = max(worst, abs(got - want) / max(abs(want), 2.0 ** 12))
    expect(worst < 0.02, f"sums lie within 2% of double precision (worst {worst:.4f})")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="SNOWCAP-MRF top-level model")
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("check", help="run the model's own checks")
    voxel = sub.add_parser("voxel", help="sums for voxels in issue order, every pass streaming the same volume")
    voxel.add_argument("--key", type=lambda s: int(s, 0), default=0x0001, help="slice key of the volume")
    voxel.add_argument("--last-z", type=int, default=3)
    voxel.add_argument("--q", type=float, default=2.0)
    voxel.add_argument("--sigma", type=float, default=1.0)
    voxel.add_argument("--t", type=float, default=1.0)
    voxel.add_argument("--weight", type=lambda s: int(s, 0), default=0x4000, help="every weight of set 0")
    voxel.add_argument("voxels", nargs="+", help="x,y,z[,set] of voxels in issue order")
    args = parser.parse_args(argv)

    if args.command == "check":
        failures = self_check()
        print("model check " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    block = Block()
    block.write(LAST_Z, args.last_z)
    for address, value in zip((Q, TSIGMA, SCALE), lane.encode_registers(args.q, args.sigma, args.t)):
        block.write(address, value)
    block.load_set(0, [args.weight] * 26)
    for text in args.voxels:
        fields = [int(field, 0) for field in text.split(",")]
        x, y, z = fields[:3]
        weight_set = fields[3] if len(fields) > 3 else 0
        index = pack_index(weight_set, x, y, z)

        # Stream every pass with the same key, as far as the voxel needs
        while len(block.stream) <= block.needs(index):
            block.add_slice(args.key, len(block.stream) % (args.last_z + 1))
        result, position = block.accept(index)
        print(f"voxel ({x},{y},{z}) set {weight_set} S {position} tag {result.tag} "
              f"potential {result.potential} influence {result.influence} curvature {result.curvature}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
