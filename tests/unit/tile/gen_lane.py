#!/usr/bin/env python3
# Tile unit bench cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from vru_model import ACCUMULATORS, NEGATIVE_ZERO, fp_add, reduce_command  # noqa: E402

LANES = 16
MAX_BEATS = 40
MAX_LENGTH = 511

# Encodings that reach the special cases
SPECIAL_VALUES = (
    0x0000000000000000,
    0x8000000000000000,
    0x7FF0000000000000,
    0xFFF0000000000000,
    0x7FF8000000000000,
    0xFFF8000000000001,
    0x7FF0000000000001,
    0xFFF4000000000ABC,
    0x7FEFFFFFFFFFFFFF,
    0xFFEFFFFFFFFFFFFF,
    0x0010000000000000,
    0x0000000000000001,
    0x800FFFFFFFFFFFFF,
)


def random_value(rng, profile):
    sign = rng.getrandbits(1) << 63
    fraction = rng.getrandbits(52)

    # Draw the exponent field from the profile
    if profile == "moderate":
        field = 1023 + rng.randint(-20, 20)
    elif profile == "cancel":
        field = 1023 + rng.randint(-1, 1)
        fraction = (0xFFFF << 36) | rng.getrandbits(rng.choice((4, 20, 36)))
    elif profile == "wide":
        field = rng.randint(1, 2046)
    elif profile == "huge":
        field = rng.randint(2040, 2046)
        sign = 0
    else:
        field = rng.randint(0, 2)

    # Mix in a special encoding now and then
    if rng.random() < 0.02:
        return rng.choice(SPECIAL_VALUES)
    return sign | (field << 52) | fraction


def garbage_value(rng):
    if rng.random() < 0.5:
        return rng.choice(SPECIAL_VALUES)
    return rng.getrandbits(64)


def lane_sum(beats):
    flags = 0

    # Accumulate beat b into accumulator b mod 4
    accumulators = [NEGATIVE_ZERO] * ACCUMULATORS
    for beat, (active, data) in enumerate(beats):
        slot = beat % ACCUMULATORS
        element = data if active else NEGATIVE_ZERO
        accumulators[slot], add_flags = fp_add(accumulators[slot], element)
        flags |= add_flags

    # Fold the pairs, then the pair sums
    low, low_flags = fp_add(accumulators[0], accumulators[1])
    high, high_flags = fp_add(accumulators[2], accumulators[3])
    value, sum_flags = fp_add(low, high)
    flags |= low_flags | high_flags | sum_flags

    # Check against the model's whole command: lane 0 alone active, a scalar of -0.0
    length = LANES * (len(beats) - 1) + 1 if beats else 0
    if length <= MAX_LENGTH:
        model_beats = [(active, [data] + [NEGATIVE_ZERO] * (LANES - 1)) for active, data in beats]
        if reduce_command(length, NEGATIVE_ZERO, model_beats) != (value, flags):
            raise RuntimeError(f"lane order differs from the model for {len(beats)} beats")
    return value, flags


def node_sum(a, b, flags):
    value, add_flags = fp_add(a, b)
    return value, flags | add_flags


def make_beats(rng, length, profile, active_rate):
    beats = []
    for _ in range(length):
        active = int(rng.random() < active_rate)
        data = random_value(rng, profile) if active else garbage_value(rng)
        beats.append((active, data))
    return beats


def write_cases(path, seed, reductions, nodes, lane_function=lane_sum, node_function=node_sum):
    rng = random.Random(seed)
    profiles = ("moderate", "moderate", "cancel", "wide", "huge", "tiny")
    lines = []

    # Cover every length once, then draw lengths at random
    lengths = list(range(MAX_BEATS + 1))
    lengths += [rng.randint(0, MAX_BEATS) for _ in range(reductions - len(lengths))]
    for index, length in enumerate(lengths):
        profile = rng.choice(profiles)
        active_rate = rng.choice((1.0, 0.9, 0.5, 0.1))
        beats = make_beats(rng, length, profile, active_rate)

        # Abandon some reductions with a reset
        abort = index > MAX_BEATS and rng.random() < 0.05
        lines.append(f"{'abort' if abort else 'reduction'} {length}")
        for active, data in beats:
            lines.append(f"beat {active} {data:016x}")
        if not abort:
            value, flags = lane_function(beats)
            lines.append(f"expect {value:016x} {flags:x}")

    # Add node operands
    for _ in range(nodes):
        profile = rng.choice(profiles)
        a = random_value(rng, profile)
        b = random_value(rng, profile)
        if rng.random() < 0.3:
            b = (a ^ (1 << 63)) + rng.randint(-3, 3) & ((1 << 64) - 1)
        flags = rng.getrandbits(3) if rng.random() < 0.3 else 0
        value, sum_flags = node_function(a, b, flags)
        lines.append(f"node {a:016x} {b:016x} {flags:x} {value:016x} {sum_flags:x}")

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return len(lengths)


def main():
    parser = argparse.ArgumentParser(description="Write the lane and node cases of the tile unit bench.")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "tile_unit" / "tile_cases.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reductions", type=int, default=1500)
    parser.add_argument("--nodes", type=int, default=3000)
    arguments = parser.parse_args()

    count = write_cases(arguments.output, arguments.seed, arguments.reductions, arguments.nodes)
    print(f"gen_lane: {count} reductions and {arguments.nodes} node adds in {arguments.output}")


if __name__ == "__main__":
    main()
