#!/usr/bin/env python3
"""Charge-spreading engine reference model."""

import argparse
import random
import sys

TILES = 8
BEATS = 4096
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3
DEFAULT_CHECK_FRACTIONS = [0, 1, 2, 1024, 2047, 2048, 2049, 3072, 4094, 4095]


def round_nearest_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def spline_weights(u):
    v = 4096 - u
    denominator = 3 << 21
    return (
        round_nearest_even(v ** 3, denominator),
        round_nearest_even((1 << 38) - 3 * (1 << 13) * u * u + 3 * u ** 3, denominator),
        round_nearest_even((1 << 38) - 3 * (1 << 13) * v * v + 3 * v ** 3, denominator),
        round_nearest_even(u ** 3, denominator),
    )


def rne16(value):
    return round_nearest_even(value, 1 << 16)


def signed16(value):
    return value - (1 << 16) if value & 0x8000 else value


class Particle:
    def __init__(self, word):
        self.word = word
        self.x = word & 0xFFFF
        self.y = (word >> 16) & 0xFFFF
        self.z = (word >> 32) & 0xFFFF
        self.charge = signed16((word >> 48) & 0xFFFF)
        self.tile = (word >> 64) & 0x7
        self.last = (word >> 67) & 0x1

    def in_range(self):
        return (self.x >> 12) <= 12 and (self.y >> 12) <= 12 and (self.z >> 12) <= 4


def particle_word(x, y, z, charge, tile, last=0):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | (charge & 0xFFFF) << 48 | \
        (tile & 7) << 64 | (last & 1) << 67


class Grid:
    """Accumulators of all tiles, indexed [tile][x][y][z]."""

    def __init__(self):
        self.values = [[[[0] * 8 for _ in range(16)] for _ in range(16)] for _ in range(TILES)]
        self.particles = 0
        self.dropped = 0
        self.frames = 0

    def spread(self, particle, tile_enable=0xFF):
        self.particles += 1
        if not particle.in_range() or not (tile_enable >> particle.tile) & 1:
            self.dropped += 1
            return
        weights_x = spline_weights(particle.x & 0xFFF)
        weights_y = spline_weights(particle.y & 0xFFF)
        weights_z = spline_weights(particle.z & 0xFFF)
        base_x = particle.x >> 12
        base_y = particle.y >> 12
        base_z = particle.z >> 12
        tile = self.values[particle.tile]
        for dz in range(4):
            for dy in range(4):
                for dx in range(4):
                    weight = rne16(rne16(weights_x[dx] * weights_y[dy]) * weights_z[dz])
                    column = tile[base_x + dx][base_y + dy]
                    column[base_z + dz] = (column[base_z + dz] + weight * particle.charge) & MASK32

    def beat(self, k):
        """Return the four 32-bit words of drain beat k (bits 31:0 first) and zero them."""
        tile = k // 512
        word = (k % 512) // 4
        residue = k % 4
        x = 4 * (word % 4) + residue
        y = 2 * ((word // 4) % 8)
        z = 2 * (word // 32)
        values = self.values[tile][x]
        words = [values[y][z], values[y][z + 1], values[y + 1][z], values[y + 1][z + 1]]
        values[y][z] = values[y][z + 1] = values[y + 1][z] = values[y + 1][z + 1] = 0
        return words

    def drain(self):
        self.frames += 1
        return [self.beat(k) for k in range(BEATS)]


def beat_value(words):
    return words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96


def digest(beats):
    value = FNV_OFFSET
    for words in beats:
        for word in words:
            value = ((value ^ word) * FNV_PRIME) & MASK64
    return value


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words.append(int(text.split()[0], 16))
    return words


def frames_of(words):
    frame = []
    for word in words:
        frame.append(Particle(word))
        if frame[-1].last:
            yield frame
            frame = []
    if frame:
        yield frame


def run_frames(words, tile_enable):
    grid = Grid()
    for number, frame in enumerate(frames_of(words)):
        for particle in frame:
            grid.spread(particle, tile_enable)
        beats = grid.drain() if frame[-1].last else None
        yield number, frame, grid, beats


def command_weights(arguments):
    fractions = arguments.fractions or DEFAULT_CHECK_FRACTIONS
    print("u W0 W1 W2 W3 sum")
    for u in fractions:
        weights = spline_weights(u)
        print(u, *weights, sum(weights))


def command_drain(arguments):
    tile_enable = int(arguments.tile_enable, 16)
    for number, frame, grid, beats in run_frames(read_case(arguments.case), tile_enable):
        if beats is None:
            print(f"frame {number} particles {len(frame)} has no last, not drained")
            continue
        if arguments.digest:
            print(f"frame {number} particles {grid.particles} dropped {grid.dropped} "
                  f"digest {digest(beats):016x}")
            continue
        for k, words in enumerate(beats):
            print(f"{k} {beat_value(words):032x} {int(k == BEATS - 1)}")


def workload_words(seed):
    generator = random.Random(seed)
    words = []
    for bin_number in range(16):
        for _ in range(128):
            words.append(particle_word(
                generator.randrange(13 << 12),
                generator.randrange(13 << 12),
                generator.randrange(5 << 12),
                generator.randrange(-32768, 32768),
                bin_number % TILES))
    words[-1] |= 1 << 67
    return words


def command_generate(arguments):
    words = workload_words(arguments.seed)
    beats = Grid()
    for word in words:
        beats.spread(Particle(word))
    value = digest(beats.drain())
    with open(arguments.output, "w") as handle:
        handle.write(f"// Generated by model/cse_model.py generate --seed {arguments.seed}\n")
        handle.write("// 16 bins of 128 particles in tile rotation, one 72-bit particle word a line\n")
        handle.write(f"// digest {value:016x}\n")
        for word in words:
            handle.write(f"{word:018x}\n")
    print(f"wrote {len(words)} particles to {arguments.output}, digest {value:016x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    weights = commands.add_parser("weights", help="print spline weights for fractions u")
    weights.add_argument("fractions", nargs="*", type=int)
    weights.set_defaults(function=command_weights)

    drain = commands.add_parser("drain", help="print the drain beats of each frame of a case file")
    drain.add_argument("case")
    drain.add_argument("--tile-enable", default="ff")
    drain.add_argument("--digest", action="store_true", help="print one digest line a frame")
    drain.set_defaults(function=command_drain)

    generate = commands.add_parser("generate", help="write the workload case file")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("-o", "--output", default="tests/cases/workload.hex")
    generate.set_defaults(function=command_generate)

    arguments = parser.parse_args()
    arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
