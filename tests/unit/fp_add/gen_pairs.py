#!/usr/bin/env python3
# FP64 adder operand pairs

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]

MASK64 = (1 << 64) - 1
SIGN_BIT = 1 << 63
FRACTION_MASK = (1 << 52) - 1
EXPONENT_MAX = 0x7FF

SPECIAL_VALUES = (
    0x0000000000000000,
    0x7FF0000000000000,
    0x7FF8000000000000,
    0x7FEFFFFFFFFFFFFF,
    0x0010000000000000,
    0x000FFFFFFFFFFFFF,
    0x0000000000000001,
    0x3FF0000000000000,
)


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | (fraction & FRACTION_MASK)


def random_bits(rng):
    return rng.getrandbits(64), rng.getrandbits(64)


def random_finite(rng):
    return pack(rng.getrandbits(1), rng.randrange(0, EXPONENT_MAX), rng.getrandbits(52))


def special_operand(rng):
    kind = rng.randrange(4)
    sign = rng.getrandbits(1)
    if kind == 0:
        return rng.choice(SPECIAL_VALUES) | (sign << 63)
    if kind == 1:
        return pack(sign, EXPONENT_MAX, (1 << 51) | rng.getrandbits(51))
    if kind == 2:
        return pack(sign, EXPONENT_MAX, rng.randrange(1, 1 << 51))
    return pack(sign, EXPONENT_MAX, 0)


def specials(rng):
    first = special_operand(rng)
    if rng.random() < 0.5:
        second = special_operand(rng)
    else:
        second = random_finite(rng)
    if rng.getrandbits(1):
        return first, second
    return second, first


def cancellation(rng):
    # Share the top bits of the fraction with an opposite sign and a close exponent
    exponent = rng.randrange(0, EXPONENT_MAX)
    first = pack(rng.getrandbits(1), exponent, rng.getrandbits(52))
    common_bits = rng.randrange(0, 53)
    keep = FRACTION_MASK ^ ((1 << (52 - common_bits)) - 1)
    fraction = (first & keep) | (rng.getrandbits(52) & ~keep)
    other = min(max(exponent + rng.choice((-1, 0, 0, 1)), 0), EXPONENT_MAX - 1)
    sign = (first >> 63) ^ (1 if rng.random() < 0.9 else 0)
    return first, pack(sign, other, fraction)


def subnormals(rng):
    first = pack(rng.getrandbits(1), 0, rng.getrandbits(rng.randrange(1, 53)))
    if rng.getrandbits(1):
        second = pack(rng.getrandbits(1), 0, rng.getrandbits(52))
    else:
        second = pack(rng.getrandbits(1), rng.randrange(1, 60), rng.getrandbits(52))
    return first, second


def near_overflow(rng):
    sign = rng.getrandbits(1)
    first = pack(sign, rng.randrange(2038, EXPONENT_MAX), rng.choice((FRACTION_MASK, rng.getrandbits(52))))
    other_sign = sign if rng.random() < 0.8 else sign ^ 1
    second = pack(other_sign, rng.randrange(1990, EXPONENT_MAX), rng.choice((FRACTION_MASK, rng.getrandbits(52))))
    return first, second


def exponent_sweep(rng):
    # Cover every alignment distance up to saturation
    exponent = rng.randrange(0, EXPONENT_MAX)
    distance = rng.randrange(0, 72)
    other = min(max(exponent - distance, 0), EXPONENT_MAX - 1)
    first = pack(rng.getrandbits(1), exponent, rng.getrandbits(52))
    second = pack(rng.getrandbits(1), other, rng.getrandbits(52))
    return first, second


def ties(rng):
    # Shift out exactly half of the last place, or one bit beside it
    exponent = rng.randrange(60, EXPONENT_MAX - 1)
    distance = rng.randrange(1, 56)
    low = 1 << (distance - 1)
    low += rng.choice((0, 0, 1, -1)) if distance > 1 else 0
    fraction = (rng.getrandbits(52) & ~((1 << distance) - 1)) | low
    first = pack(rng.getrandbits(1), exponent, rng.getrandbits(52))
    second = pack(rng.getrandbits(1), exponent - distance, fraction)
    return first, second


def identity(rng):
    # Add -0.0, the value of an empty accumulator or a masked element
    generator = rng.choice((random_bits, specials, subnormals, cancellation))
    value = generator(rng)[0]
    if rng.getrandbits(1):
        return value, SIGN_BIT
    return SIGN_BIT, value


GENERATORS = (
    (random_bits, 25),
    (cancellation, 20),
    (specials, 10),
    (subnormals, 10),
    (near_overflow, 8),
    (exponent_sweep, 12),
    (ties, 10),
    (identity, 5),
)


def write_pairs(path, count, seed, add):
    rng = random.Random(seed)
    generators = [generator for generator, _ in GENERATORS]
    weights = [weight for _, weight in GENERATORS]
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as output:
        for index in range(count):
            generator = rng.choices(generators, weights)[0]
            first, second = generator(rng)
            flags_in = rng.randrange(8) if rng.random() < 0.1 else 0
            value, flags = add(first & MASK64, second & MASK64)
            output.write(f"{first & MASK64:016x} {second & MASK64:016x} {flags_in:x} {value:016x} {flags | flags_in:x}\n")
            if (index + 1) % 200000 == 0:
                print(f"gen_pairs: {index + 1} of {count} pairs written", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write operand pairs and expected sums for the FP64 adder test.")
    parser.add_argument("--count", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, default=REPOSITORY / "build" / "fp_add" / "pairs.txt")
    args = parser.parse_args()

    sys.path.insert(0, str(REPOSITORY / "model"))
    import vru_model

    print(f"gen_pairs: writing {args.count} pairs to {args.output}", flush=True)
    write_pairs(args.output, args.count, args.seed, vru_model.fp_add)


if __name__ == "__main__":
    main()
